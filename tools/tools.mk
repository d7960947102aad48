SYNTH_EXE := gatesyn
PNR_EXE := laypnr
EQUIV_EXE := eqcheck

# Versions enter every stage's input stamp, so a new tool reruns the stages it runs.
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1; $(PNR_EXE) --version 2>&1)

SYNTH_EFFORT ?= medium
SYNTH_GATE_MIN_BITS ?= 4
SYNTH_GATE_MAX_BITS ?= 32
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
    sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_* \
    sg13g2_dlh* sg13g2_dll*
SYNTH_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# $(call synth_run,OUT,TOP,FILE_LIST,SDC,TAPS,BLACK_BOXES)
define synth_run
	rm -rf $(1)/stages $(1)/hints
	SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_FILE_LIST=$(3) SYNTH_SDC=$(4) SYNTH_TAPS=$(5) SYNTH_BLACKBOX="$(6)" \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(SYNTH_GATE_MAX_BITS) SYNTH_GATE_EXCEPT="$(SYNTH_GATE_EXCEPT)" \
	$(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(1)/synth.log
endef

# $(call synth_units_run,OUT,TOP,FILE_LIST,SDC,TAPS): as synth_run, with every module kept
define synth_units_run
	SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_FILE_LIST=$(3) SYNTH_SDC=$(4) SYNTH_TAPS=$(5) SYNTH_BLACKBOX= \
	SYNTH_KEEP_HIERARCHY=1 SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(SYNTH_GATE_MAX_BITS) SYNTH_GATE_EXCEPT="$(SYNTH_GATE_EXCEPT)" \
	$(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(1)/synth.log
endef

# $(call pnr_run,SCRIPT,OUT,ENVIRONMENT)
define pnr_run
	$(3) $(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2)/$(basename $(notdir $(1))).log 2>&1 \
	    || { grep -v '^read ' $(2)/$(basename $(notdir $(1))).log | tail -20; exit 1; }
endef

# Equivalence of the synthesized netlist with the RTL, from the stages that synthesis kept
EQUIV_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach ram,$(SYNTH_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(ram)_typ_1p20V_25C.lib)

tools_empty :=
tools_space := $(tools_empty) $(tools_empty)
tools_comma := ,
EQUIV_LIB_LIST := $(subst $(tools_space),$(tools_comma) ,$(patsubst %,'%',$(strip $(EQUIV_LIBS))))

# Outputs that the layout adds, such as the scan chain ends, are taken off the reference and
# off a copy of the netlist, where they stay as wires.
# $(call equiv_run,FOLDER,TOP,FILE_LIST,TAPS,NETLIST,STAGES,JOB,REMOVED_OUTPUTS)
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTH_EXE) ref --top $(2) -G TAPS=$(4) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(8)) \
	    -f $(3) -o $(1)/inputs/ref.v --findings $(1)/findings.txt > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	$(if $(8),sed -E $(foreach port,$(8),-e '/^ +$(port),$$/d' -e 's/^ *output (\[[0-9]+:[0-9]+\] )?$(port);/ wire \1$(port);/'),cat) \
	    $(5) > $(1)/inputs/net.v
	cp -r $(6) $(1)/inputs/stages
	sed -e 's|@TOP@|$(2)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" tools/eqcheck/$(7).yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    echo "equivalence exit $$status after $$SECONDS s" | tee -a equiv.log; exit $$status; }
endef

# BACK END
# $(call pnr_run_until,SCRIPT,OUT,ENVIRONMENT,SECONDS): as pnr_run, but long steps stop at the
# deadline with what they have, and the run then ends with exit code 5.
define pnr_run_until
	$(3) $(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) -deadline $(4) $(1) > $(2)/$(basename $(notdir $(1))).log 2>&1 \
	    || { grep -v '^read ' $(2)/$(basename $(notdir $(1))).log | tail -20; exit 1; }
endef

# GDS merge by KLayout with the flow platform's scripts. KLayout takes the LEF paths of its
# technology file from the DEF's folder, so the file is made there.
GDS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_RAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS := $(GDS_PLATFORM)/lef/sg13g2_tech.lef $(GDS_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(foreach ram,$(SYNTH_MACROS),$(GDS_RAMS)/lef/$(ram).lef)
GDS_CELLS := $(GDS_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach ram,$(SYNTH_MACROS),$(GDS_RAMS)/gds/$(ram).gds)
# The SRAMs' layouts leave some cells of their bit-cell kit empty.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# $(call gds_merge,DEF,TOP,GDS)
define gds_merge
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(GDS_PLATFORM)/sg13g2.lyt \
	    --output $(dir $(1))$(2).lyt --lef-files $(GDS_LEFS) --reference-dir $(dir $(1)) \
	    --map-files $(GDS_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(2) -rd in_def=$(1) \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(3) -rd tech_file=$(dir $(1))$(2).lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(dir $(3))gds.log 2>&1 \
	    || { tail -20 $(dir $(3))gds.log; exit 1; }
endef

# VIEWS
# Timing sessions for the hand-off views, their check and flat timing, with a given number of
# threads so that corners can run side by side.
# $(call timing_run,SCRIPT,LOG,ENVIRONMENT,THREADS)
define timing_run
	$(3) $(PNR_EXE) -exit -no_splash -threads $(4) $(1) > $(2) 2>&1 || { grep -v '^read ' $(2) | tail -20; exit 1; }
endef

# The check runs one session each for the netlist and the model at every corner, three at a time.
# $(call check_views_run,ARGUMENTS)
define check_views_run
	python3 scripts/check_views.py --timer "$(PNR_EXE) -exit -no_splash -threads 1" --jobs 3 $(1)
endef

# Synthesis of a small patch onto the given cells alone, as the spares offer them
PATCH_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# $(call patch_synth_run,OUT,TOP,FILES,CELLS)
define patch_synth_run
	@mkdir -p $(1)
	python3 -c 'import re, sys; cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", open(sys.argv[1]).read(), re.M); \
	    print("\n".join(c for c in cells if c not in sys.argv[2:]))' $(PATCH_LIB) $(4) > $(1)/dont_use.txt
	$(SYNTH_EXE) --top $(2) --lib $(PATCH_LIB) $$(sed 's/^/--dont-use /' $(1)/dont_use.txt) --same-polarity \
	    -o $(1)/$(2).v $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(1)/synth.log
endef

# Equivalence of two gate-level netlists, the golden one a synthesized netlist. The SRAMs are
# boxes as the RTL's reference gives them; outputs that the layout adds are taken off both.
tools_close := )
# $(call equiv_ports_off,PORTS): sed options that turn these outputs into wires
equiv_ports_off = $(foreach port,$(1),-e 's/, *$(port)\$(tools_close);/$(tools_close);/' -e '/^ +$(port),$$/d' \
    -e 's/^ *output (\[[0-9]+:[0-9]+\] )?$(port);/ wire \1$(port);/')
# $(call equiv_netlists_run,FOLDER,TOP,FILE_LIST,TAPS,GOLDEN,CANDIDATE,JOB,REMOVED_OUTPUTS)
define equiv_netlists_run
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(SYNTH_EXE) ref --top $(2) -G TAPS=$(4) $(addprefix --lib ,$(EQUIV_LIBS)) -f $(3) -o $(1)/ref.v \
	    --findings $(1)/findings.txt > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(1)/ref.v.boxes $(1)/inputs/
	sed -E $(call equiv_ports_off,$(8)) $(5) > $(1)/inputs/golden.v
	sed -E $(call equiv_ports_off,$(8)) $(6) > $(1)/inputs/net.v
	sed -e 's|@TOP@|$(2)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" tools/eqcheck/$(7).yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    echo "equivalence exit $$status after $$SECONDS s" | tee -a equiv.log; exit $$status; }
endef
