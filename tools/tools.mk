SYNTH_EXE := gatesyn
PNR_EXE := laypnr
EQUIV_EXE := eqcheck

# Versions enter every stage's input stamp, so a new tool reruns the stages it runs.
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1; $(PNR_EXE) --version 2>&1)

SYNTH_EFFORT ?= medium
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
    sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_* \
    sg13g2_dlh* sg13g2_dll*
SYNTH_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# $(call synth_run,OUT,TOP,FILE_LIST,SDC,TAPS)
define synth_run
	rm -rf $(1)/stages
	SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_FILE_LIST=$(3) SYNTH_SDC=$(4) SYNTH_TAPS=$(5) \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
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

# $(call equiv_run,OUT,TOP,FILE_LIST,TAPS)
define equiv_run
	rm -rf $(1)/equiv && mkdir -p $(1)/equiv/inputs
	$(SYNTH_EXE) ref --top $(2) -G TAPS=$(4) $(addprefix --lib ,$(EQUIV_LIBS)) -f $(3) -o $(1)/equiv/inputs/ref.v \
	    --findings $(1)/equiv/findings.txt > $(1)/equiv/ref.log 2>&1
	cp $(1)/$(2).v $(1)/equiv/inputs/net.v
	cp -r $(1)/stages $(1)/equiv/inputs/stages
	sed -e 's|@TOP@|$(2)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" tools/eqcheck/stap.yaml > $(1)/equiv/job.yaml
	cd $$(realpath $(1)/equiv) && { $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    echo "equivalence exit $$status" | tee -a equiv.log; exit $$status; }
endef
