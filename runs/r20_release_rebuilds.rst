r20: releases 1.1 and 1.2 rebuilt from their own commits
========================================================

The mainline now builds the 165 MHz grade and no longer holds release 1.2's
ECO stages, so each release is rebuilt by the make files of its own commit.
``flow/releases.mk`` (commit 2cd0448) checks out the release commit as a
detached worktree in ``build/releases/N/src``, points that tree's ``build/`` at
``build/releases/N/build``, runs the tree's own targets there and checks the
final DEF against the checksum in ``releases/``. The thread counts are the
ones that each release's make files pin (four, eight for detailed routing),
and the tool versions in the input stamps are those of the release runs.

Both build folders were empty at the start. The 1.2 tree had been checked out
by the same recipe a few minutes before, so its run reused it, and the 1.1
run made its tree afresh. The machine was shared with other runs (load
average 4.6 at the start of the first run, 9.2 at the start of the second).

.. list-table::
   :header-rows: 1

   * - Target
     - Commit
     - Targets run in the tree
     - Time (real, user)
     - Result
   * - ``make release-1.2-rebuild``
     - 3dc5084
     - ``eco-base``, ``eco-gds``
     - 3 min 58 s, 7 min 47 s
     - both checksums match
   * - ``make release-1.1-rebuild``
     - 6045cc0
     - ``gds``
     - 1 min 59 s, 4 min 48 s
     - checksum matches

The checksum lines of the release 1.2 run, the first from the tree's own
``eco-base`` and the second from ``releases/release_1_2_final_def.sha256``::

    build/stap/final/stap.def: OK
    build/stap_eco/final/stap.def: OK

The equivalence run of the two synthesized netlists listed all 80 differing
register points at its first attempt (``equivalence exit 1 after 5 s,
attempt 1``). The release 1.1 run printed::

    build/stap/final/stap.def: OK

The release 1.1 database was therefore built twice, once in each tree, and
both copies have the release's hash (``d80aa998...7959b``). The flow's own
summaries of the rebuilt layouts give the figures of r17 and r18:

.. list-table::
   :header-rows: 1

   * - Figure (flow summary)
     - Release 1.1
     - Release 1.2
   * - Cells
     - 47,214
     - 48,845
   * - Cell area (um2)
     - 782,420
     - 801,983
   * - Setup slack at slow (ns)
     - +0.508
     - +0.488
   * - Hold slack at fast (ns)
     - +0.099
     - +0.099
   * - DRC markers, antenna violations
     - 0, 0
     - 0, 0

Checks of the targets
---------------------

- A second ``make release-1.1-rebuild`` reused the tree, ran no stage and
  printed ``OK`` in 3 s.
- With one newline appended to the 1.1 tree's final DEF, the target stopped
  at the check (``build/stap/final/stap.def: FAILED``, make error 1), since the
  DEF's input stamp had not changed and the stage did not rerun.
- With that DEF removed and the tree moved to the commit before 6045cc0, the
  target made the tree anew at 6045cc0, reran only the finishing stage and
  printed ``OK`` in 25 s.
- ``make -n`` of ``signoff-1.1``, ``signoff-1.2``, ``release-1.1`` and
  ``release-1.2`` shows the rebuild, the checksum and then each tree's own
  ``signoff run`` lines (``signoff/stap.toml`` and ``signoff/stap_pair.toml``
  for 1.1, ``signoff/stap_eco.toml`` and ``signoff/stap_pair_eco.toml`` for
  1.2, with ``--release`` for the release runs). With an empty build folder
  the dry run of the sign-off targets stops in the tree's nested makes, at the
  first file that only a real run makes.

Not run
-------

- The releases' own sign-off and release runs (``make signoff-1.1``,
  ``signoff-1.2``, ``release-1.1``, ``release-1.2``), which take 45 minutes or
  more each. Their last runs are r17 and r18.
- The pair of either release was not rebuilt, and the GDS files were not
  compared, because the stream writer puts time stamps in them.
- In a release tree sign-off's lock check finds no copy of the
  specification's lock and reports the lock as not applicable (``LOCK N/A``,
  nothing compared; ``signoff lock`` in both trees, exit 0). A sign-off run in
  such a tree therefore does not compare its locked files, and counts that
  check as not applicable rather than failed.
