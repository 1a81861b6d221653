KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,512x64 256x64 256x48 256x16,$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# layout stages and pictures
PNR := laypnr -exit
OPENROAD := openroad -exit
# The older extraction engine reads like the sign-off, so the flow's extraction sources it as its hook. The
# fill-capacitance comparison runs both engines.
PNR_OLD_EXTRACTION := tools/old_extraction.tcl
PNR_EXTRACTION_HOOK := $(PNR_OLD_EXTRACTION)
# options of the register tree's builder
PNR_CLOCK_TREE_HOOK := tools/clock_tree.tcl
# hold repair of the timing ECO on the routed database
PNR_ECO_HOLD_HOOK := tools/eco_hold.tcl

# synthesis
$(SYNTH_NETLIST): $(SYNTH_STAMP) $(if $(VARIANT),$(SYNTH_PACKAGE))
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) THREADS=$(THREADS) \
	  gatesyn tools/synth.tcl $(SYNTH_SOURCES) 2> $(SYNTH_DIR)/synth.log || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001\|SDC-002" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/evb.synth.rpt

# The checker refuses a path through a link and inputs beside its job, so it runs in the real folder
# with its inputs one level down. An x or an undriven net in the reference needs golden_x dont_care.
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top evb $(addprefix --lib ,$(SLOW_LIBERTY)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES) 2> $(EQUIV_DIR)/ref.log \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/remove_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(EQUIV_REMOVED_PORTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|" -e 's|,\]|]|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status

# simulation
# Netlists run on the kit's cell models with specify blocks off, so every cell is zero-delay.
SIM := poppy sim --threads $(THREADS) --build-threads $(THREADS)
SIM_NETLIST_FLAGS := -nospecify
# file list, top, log, further arguments
sim_run = $(SIM) -f $(1) --top $(2) $(4) > $(3) 2>&1
# SAIF of one scope's nets from a start time in simulator ticks (ps here) to the end of the run
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
