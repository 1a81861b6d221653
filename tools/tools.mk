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

# Equivalence of release 1.5's RTL (EQUIV_RELEASE) with release 1.4's, in two steps. The pair step proves release
# 1.5 equal to the RTL of EQUIV_STORE register by register, with every clock gate taken as the enable of its
# registers. Release 1.6 changes two register groups of the AHB-Lite crossing by design: the checker pairs them
# by behaviour alone and stops at the port that they change, so it proves no later RTL than release 1.5's.
# The store step proves the RTL of EQUIV_STORE equal to EQUIV_BASE from reset at the ports and the macros' pins,
# because the store's group copies have no partner in the base. Each side is written as a reference and as
# generic gates, and each reference is proved against its gates first.
EQUIV_BASE ?= 6b7537c
EQUIV_STORE ?= 786f716
EQUIV_BASE_DIR ?= $(BUILD)/equiv/base
EQUIV_RELEASE ?= 3b42318
EQUIV_BASE_RTL ?=
EQUIV_STORE_RTL ?=
EQUIV_STORE_WALL ?= 1200
EQUIV_BASE_POINTS := tools/equiv_base_points.txt
equiv_base_job = sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|" -e 's|,\]|]|' -e "s|@THREADS@|$(THREADS)|"
# one job of the folder, by name, and its report judged against the listed points in one of the checker's modes
equiv_base_run = cd $$(realpath $(EQUIV_BASE_DIR)) && { eqcheck --config $(1).yaml > $(1).out 2>&1; echo $$? > $(1).status; \
  grep -h "Verdict" $(1).out || tail -20 $(1).out; }
equiv_base_judge = python3 tools/equiv_points.py $(2) $(EQUIV_BASE_DIR)/$(1).json $$(cat $(EQUIV_BASE_DIR)/$(1).status) \
  $(EQUIV_BASE_POINTS) > $(EQUIV_BASE_DIR)/$(1).rpt; status=$$?; cat $(EQUIV_BASE_DIR)/$(1).rpt; exit $$status

.PHONY: equiv-base equiv-base-sides equiv-base-pair equiv-base-store equiv-base-bad equiv-base-store-bad

equiv-base: equiv-base-pair equiv-base-store

equiv-base-sides:
	rm -rf $(EQUIV_BASE_DIR)
	mkdir -p $(EQUIV_BASE_DIR)/in
	git archive $(EQUIV_BASE) rtl | tar -x -C $(EQUIV_BASE_DIR) --transform 's|^rtl|base|'
	$(if $(EQUIV_STORE_RTL),cp -r $(EQUIV_STORE_RTL) $(EQUIV_BASE_DIR)/store,\
	  git archive $(EQUIV_STORE) rtl | tar -x -C $(EQUIV_BASE_DIR) --transform 's|^rtl|store|')
	$(if $(EQUIV_BASE_RTL),,git archive $(EQUIV_RELEASE) rtl | tar -x -C $(EQUIV_BASE_DIR) --transform 's|^rtl|release|')
	for side in base store rtl; do \
	  folder=$$(if [ $$side = rtl ]; then echo $(or $(EQUIV_BASE_RTL),$(EQUIV_BASE_DIR)/release); \
	    else echo $(EQUIV_BASE_DIR)/$$side; fi); \
	  sources="$$folder/evb_pkg.sv $$(ls $$folder/*.sv | grep -v /evb_pkg.sv$$)"; \
	  gatesyn ref --top evb $(addprefix --lib ,$(SLOW_LIBERTY)) --findings $(EQUIV_BASE_DIR)/in/$$side.findings \
	    -o $(EQUIV_BASE_DIR)/in/$$side.v $$sources 2> $(EQUIV_BASE_DIR)/$$side.ref.log \
	    || { tail -20 $(EQUIV_BASE_DIR)/$$side.ref.log; exit 1; }; \
	  THREADS=$(THREADS) gatesyn tools/rtl_gates.tcl $(EQUIV_BASE_DIR)/in/$$side.gates.v $$sources \
	    2> $(EQUIV_BASE_DIR)/$$side.gates.log || { tail -20 $(EQUIV_BASE_DIR)/$$side.gates.log; exit 1; }; \
	  golden_x=free; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_BASE_DIR)/in/$$side.findings; then golden_x=dont_care; fi; \
	  $(equiv_base_job) -e "s|@SIDE@|$$side|g" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck_gates.yaml \
	    > $(EQUIV_BASE_DIR)/$$side.yaml || exit 1; \
	done
	cd $$(realpath $(EQUIV_BASE_DIR)) && for side in base store rtl; do \
	  eqcheck --config $$side.yaml > $$side.out 2>&1; \
	  status=$$?; grep -h "Verdict" $$side.out || tail -20 $$side.out; \
	  [ $$status -eq 0 ] || { echo "the reference of $$side and its gates differ"; exit 1; }; \
	done

# step 1: the store commit against this checkout, register by register
equiv-base-pair: equiv-base-sides
	@$(equiv_base_job) -e "s|@GOLDEN@|store|g" -e "s|@CANDIDATE@|rtl|g" -e "s|@JOB@|pair|g" tools/eqcheck_base.yaml \
	  > $(EQUIV_BASE_DIR)/pair.yaml
	$(call equiv_base_run,pair)
	$(call equiv_base_judge,pair,pair)

# step 2: the base against the store commit from reset, after the pairing has named the registers it leaves out
equiv-base-store: equiv-base-sides
	@$(equiv_base_job) -e "s|@GOLDEN@|base|g" -e "s|@CANDIDATE@|store|g" -e "s|@JOB@|unpaired|g" tools/eqcheck_base.yaml \
	  > $(EQUIV_BASE_DIR)/unpaired.yaml
	@$(equiv_base_job) -e "s|@WALL@|$(EQUIV_STORE_WALL)|" tools/eqcheck_store.yaml > $(EQUIV_BASE_DIR)/store_reset.yaml
	$(call equiv_base_run,unpaired)
	$(call equiv_base_judge,unpaired,unpaired)
	$(call equiv_base_run,store_reset)
	$(call equiv_base_judge,store_reset,reset)

# late events of link 0 dropped in the control block, which the pair step must name
equiv-base-bad: tests/cases/equiv_base_bad.patch
	rm -rf $(BUILD)/equiv/base-bad $(BUILD)/equiv/base-bad-rtl
	mkdir -p $(BUILD)/equiv/base-bad-rtl
	git archive $(EQUIV_RELEASE) rtl | tar -x -C $(BUILD)/equiv/base-bad-rtl --strip-components=1
	patch -s -p1 -d $(BUILD)/equiv/base-bad-rtl < $<
	if $(MAKE) --no-print-directory equiv-base-pair EQUIV_BASE_DIR=$(BUILD)/equiv/base-bad \
	  EQUIV_BASE_RTL=$(BUILD)/equiv/base-bad-rtl; then \
	  echo "the comparison with the store commit passed the dropped event"; exit 1; fi
	grep -qx 'differs: u_control.arrived_late\[0\]:data' $(BUILD)/equiv/base-bad/pair.rpt
	@echo "the comparison with the store commit rejects the dropped event as expected"

# the event output's valid set from reset on the store side, which the comparison from reset must name
# The pairing job sees this fault within a frame and stops the store step before its comparison from reset,
# so that comparison is run here on its own once the step has failed.
equiv-base-store-bad: EQUIV_BASE_DIR = $(BUILD)/equiv/base-store-bad
equiv-base-store-bad: EQUIV_STORE_RTL = $(BUILD)/equiv/base-store-bad-rtl
equiv-base-store-bad: tests/cases/equiv_base_store_bad.patch
	rm -rf $(EQUIV_BASE_DIR) $(EQUIV_STORE_RTL)
	mkdir -p $(EQUIV_STORE_RTL)
	git archive $(EQUIV_STORE) rtl | tar -x -C $(EQUIV_STORE_RTL) --strip-components=1
	patch -s -p1 -d $(EQUIV_STORE_RTL) < $<
	if $(MAKE) --no-print-directory equiv-base-store EQUIV_BASE_DIR=$(EQUIV_BASE_DIR) \
	  EQUIV_STORE_RTL=$(EQUIV_STORE_RTL); then \
	  echo "the store step passed the output valid from reset"; exit 1; fi
	$(call equiv_base_run,store_reset)
	if ( $(call equiv_base_judge,store_reset,reset) ); then \
	  echo "the comparison from reset passed the output valid from reset"; exit 1; fi
	grep -qx 'differs: out_valid' $(EQUIV_BASE_DIR)/store_reset.rpt
	@echo "the comparison from reset rejects the output valid from reset as expected"
