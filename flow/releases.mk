# RELEASE TREES
# A release is rebuilt by the make files of its own commit, in a detached worktree under
# build/releases with its build folder beside it, so the mainline's build is never read or written.
RELEASES_BUILD := build/releases
RELEASE_1_1_COMMIT := 6045cc08b26595a5b9811a61c7d5322ee540b811
RELEASE_1_2_COMMIT := 3dc50849d06d92d9a839e9d3d88cbf216e427749
RELEASE_2_0_COMMIT := ace1080f7f72fc67ecfe56d74913c332fe40b606
RELEASE_1_1_TREE := $(RELEASES_BUILD)/1.1/src
RELEASE_1_2_TREE := $(RELEASES_BUILD)/1.2/src
RELEASE_2_0_TREE := $(RELEASES_BUILD)/2.0/src

.PHONY: release-1.1-rebuild release-1.2-rebuild release-2.0-rebuild signoff-1.1 signoff-1.2 signoff-2.0 \
    release-1.1 release-1.2 release-2.0

# A tree at another commit or with local changes is made anew. Its build folder is kept, since
# the stages' input stamps rerun whatever differs; remove build/releases/N to start from nothing.
# $(call release_tree,FOLDER,COMMIT)
define release_tree
	if [ "$$(git -C $(1)/src rev-parse HEAD 2>/dev/null)" = $(2) ] && [ -z "$$(git -C $(1)/src status --porcelain)" ]; then \
	    echo "$(1)/src is at $(2)"; \
	else \
	    git worktree remove --force $(1)/src 2>/dev/null || rm -rf $(1)/src; \
	    git worktree prune; \
	    git worktree add --detach $(1)/src $(2); \
	fi
	mkdir -p $(1)/build
	ln -sfn ../build $(1)/src/build
endef

# REBUILDS
release-1.1-rebuild:
	$(call release_tree,$(RELEASES_BUILD)/1.1,$(RELEASE_1_1_COMMIT))
	cd $(RELEASE_1_1_TREE) && $(MAKE) gds
	cd $(RELEASE_1_1_TREE) && sha256sum --check $(CURDIR)/releases/release_1_1_final_def.sha256

# Release 1.2's eco-base checks the rebuilt release 1.1 database against that tree's own copy
# of the checksum before the ECO is applied.
release-1.2-rebuild:
	$(call release_tree,$(RELEASES_BUILD)/1.2,$(RELEASE_1_2_COMMIT))
	cd $(RELEASE_1_2_TREE) && $(MAKE) eco-base
	cd $(RELEASE_1_2_TREE) && $(MAKE) eco-gds
	cd $(RELEASE_1_2_TREE) && sha256sum --check $(CURDIR)/releases/release_1_2_final_def.sha256

# Release 2.0's routed macro and pair, the start of release 2.1's ECO.
release-2.0-rebuild:
	$(call release_tree,$(RELEASES_BUILD)/2.0,$(RELEASE_2_0_COMMIT))
	cd $(RELEASE_2_0_TREE) && $(MAKE) gds views
	cd $(RELEASE_2_0_TREE) && $(MAKE) pair-gds
	cd $(RELEASE_2_0_TREE) && sha256sum --check $(CURDIR)/releases/release_2_0_final_def.sha256

# SIGN-OFF AND RELEASE RUNS
# Sign-off's lock check finds no copy of the specification's lock beside a release tree and
# reports the lock as not applicable, so these runs do not compare the tree's locked files.
signoff-1.1: release-1.1-rebuild
	cd $(RELEASE_1_1_TREE) && $(MAKE) signoff

signoff-1.2: release-1.2-rebuild
	cd $(RELEASE_1_2_TREE) && $(MAKE) signoff

signoff-2.0: release-2.0-rebuild
	cd $(RELEASE_2_0_TREE) && $(MAKE) signoff

release-1.1: release-1.1-rebuild
	cd $(RELEASE_1_1_TREE) && $(MAKE) release

release-1.2: release-1.2-rebuild
	cd $(RELEASE_1_2_TREE) && $(MAKE) release

release-2.0: release-2.0-rebuild
	cd $(RELEASE_2_0_TREE) && $(MAKE) release
