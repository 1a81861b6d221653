# own checks on netlists and layouts

CHECKS_DIR := $(BUILD)/checks

# The routed netlist and database take over from the stitched and placed ones once the back end writes them.
CHECK_NETLIST ?= $(firstword $(wildcard $(PNR_DIR)/final.v) $(PNR_DIR)/7_scan_stitch.v)
CHECK_NETLIST_DB ?= $(if $(filter %/final.v,$(CHECK_NETLIST)),$(PNR_DIR)/final.odb,$(PNR_DIR)/7_scan_stitch.odb)
CHECK_LAYOUT_DB ?= $(firstword $(wildcard $(PNR_DIR)/final.odb) $(PNR_DIR)/9_detail_place.odb)
SCAN_CHAIN_REPORT ?= $(PNR_DIR)/reports/scan_chains.rpt

# a whole sign-off run, for its power figure and current files
SIGNOFF_RUN ?= $(BUILD)/signoff/evb
CURRENT_DEF ?= $(PNR_DIR)/final.def
CURRENT_SCALE := 1.25
CURRENT_SHARE := 0.70
# the configuration that gives the supply taps
GRID_TAPS_CONFIG := signoff/evb-block.toml

check_sram_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
check_cell_dir := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
check_macro_models := $(check_sram_dir)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,512x64 256x48 256x64 256x16,$(check_sram_dir)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
check_netlist_models := +define+FUNCTIONAL +incdir+tb $(check_cell_dir)/sg13g2_udp.v $(check_cell_dir)/sg13g2_stdcell.v \
  $(check_macro_models)
check_rtl_models := +define+FUNCTIONAL +incdir+tb $(RTL_PACKAGE) $(RTL_UNITS) $(check_macro_models) tb/models/sg13g2_slgcp_1.v
check_stuck_models := $(subst $(check_sram_dir)/RM_IHPSG13_1P_512x64_c2_bm_bist.v,\
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist_stuck.v,$(check_netlist_models))
check_rtl_stuck_models := $(subst $(check_sram_dir)/RM_IHPSG13_1P_512x64_c2_bm_bist.v,\
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist_stuck.v,$(check_rtl_models))

check_bench_includes := tb/evb_harness.svh tb/evb_clocks.svh tb/evb_ahb_access.svh

check_sim_tools = $(if $(SIM),,$(error SIM is not set: tools/tools.mk names the simulator))

# list file, then its entries
check_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# log, then the patterns that a failing run must show
check_shows = for pattern in $(2); do grep -q -- "$$pattern" $(1) || \
  { tail -n 20 $(1); echo "$(1) does not show $$pattern"; exit 1; }; done

# the stitched netlist is written with its database
$(PNR_DIR)/7_scan_stitch.v: $(PNR_DIR)/7_scan_stitch.odb ;

.PHONY: checks check-cases check-scan check-scan-bad check-reset check-reset-rtl check-reset-netlist check-reset-bad
.PHONY: check-mbist check-mbist-bad check-mbist-status check-clock check-clock-bad check-power check-power-bad
.PHONY: check-current check-current-good check-current-bad check-spare-reach check-spare-reach-bad
.PHONY: check-assertions-bad

checks: equiv-base check-scan check-reset check-mbist check-mbist-status check-clock check-power check-current check-spare-reach
check-cases: check-assertions-bad equiv-base-bad equiv-base-store-bad check-scan-bad check-reset-bad check-mbist-bad check-clock-bad \
  check-power-bad check-current-good check-current-bad check-spare-reach-bad

# scan shift through every chain
scan_dir := $(CHECKS_DIR)/scan
scan_lengths = $(shell awk '/^[0-9]+ +[0-9]+ /{printf "+chain_length_%d=%d ", $$1, $$2}' $(SCAN_CHAIN_REPORT))

# positions of the registers without a reset in each chain, traced in the layout of the netlist
scan_unreset := $(scan_dir)/unreset.txt

$(scan_unreset): $(CHECK_NETLIST_DB) scripts/scan_unreset.tcl scripts/scan_chains.tcl
	$(pnr_tools)
	@mkdir -p $(@D)
	@SCAN_DB=$< SCAN_UNRESET=$@ $(PNR) scripts/scan_unreset.tcl > $(scan_dir)/unreset.log 2>&1 || \
	  { tail -n 20 $(scan_dir)/unreset.log; exit 1; }

check-scan: $(CHECK_NETLIST) $(SCAN_CHAIN_REPORT) $(scan_unreset)
	$(check_sim_tools)
	@echo "check: scan shift on $(CHECK_NETLIST)"
	@grep "has no reset" $(scan_dir)/unreset.log | sed 's/^/      /'
	@$(call check_list,$(scan_dir)/files.f,$(check_netlist_models) $(CHECK_NETLIST) tb/evb_scan_tb.sv $(scan_lengths) \
	  $(strip $(file < $(scan_unreset))))
	@$(call sim_run,$(scan_dir)/files.f,evb_scan_tb,$(scan_dir)/sim.log,$(SIM_NETLIST_FLAGS)) || \
	  { tail -n 30 $(scan_dir)/sim.log; exit 1; }
	@grep -E '^chain|^scan shift' $(scan_dir)/sim.log
	@grep -q '^scan shift: all 16 chains pass' $(scan_dir)/sim.log

# Chain 7 bypasses its first flop, and chains 3 and 4 swap outputs, which keeps their lengths.
check-scan-bad: $(CHECK_NETLIST) $(SCAN_CHAIN_REPORT) $(scan_unreset)
	$(check_sim_tools)
	@mkdir -p $(scan_dir)/bad
	tclsh scripts/break_chains.tcl $(CHECK_NETLIST) $(scan_dir)/bad/evb.v
	@$(call check_list,$(scan_dir)/bad/files.f,$(check_netlist_models) $(scan_dir)/bad/evb.v tb/evb_scan_tb.sv \
	  $(scan_lengths) $(strip $(file < $(scan_unreset))))
	@if $(call sim_run,$(scan_dir)/bad/files.f,evb_scan_tb,$(scan_dir)/bad/sim.log,$(SIM_NETLIST_FLAGS)); then \
	  echo "scan shift passed the broken chains"; exit 1; fi
	@grep -E '^chain' $(scan_dir)/bad/sim.log
	@$(call check_shows,$(scan_dir)/bad/sim.log,'chain  3 .* faults' 'chain  4 .* faults' 'chain  7 .* faults')
	@test "$$(grep -c '^chain.* faults$$' $(scan_dir)/bad/sim.log)" = 3 || { echo "other chains failed too"; exit 1; }
	@echo "scan shift rejects the broken chains as expected"

# four-state reset check on the RTL and on a netlist
reset_dir := $(CHECKS_DIR)/reset

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl: $(RTL_PACKAGE) $(RTL_UNITS)
	$(check_sim_tools)
	@echo "check: four-state reset on the RTL"
	@$(call check_list,$(reset_dir)/rtl.f,$(check_rtl_models) tb/evb_reset_tb.sv)
	@$(call sim_run,$(reset_dir)/rtl.f,evb_reset_tb,$(reset_dir)/rtl.log) || { tail -n 30 $(reset_dir)/rtl.log; exit 1; }
	@grep '^reset check: no control output unknown' $(reset_dir)/rtl.log

check-reset-netlist: $(CHECK_NETLIST)
	$(check_sim_tools)
	@echo "check: four-state reset on $(CHECK_NETLIST)"
	@$(call check_list,$(reset_dir)/netlist.f,$(check_netlist_models) $(CHECK_NETLIST) tb/evb_reset_tb.sv)
	@$(call sim_run,$(reset_dir)/netlist.f,evb_reset_tb,$(reset_dir)/netlist.log,$(SIM_NETLIST_FLAGS)) || \
	  { tail -n 30 $(reset_dir)/netlist.log; exit 1; }
	@grep '^reset check: no control output unknown' $(reset_dir)/netlist.log

# The patch takes the reset off mbist_done in a copy of the RTL.
check-reset-bad: $(RTL_PACKAGE) $(RTL_UNITS) tests/cases/reset_bad.patch
	$(check_sim_tools)
	@rm -rf $(reset_dir)/bad
	@mkdir -p $(reset_dir)/bad
	@cp -r $(dir $(RTL_PACKAGE)) $(reset_dir)/bad/rtl
	patch -s -p1 -d $(reset_dir)/bad/rtl < tests/cases/reset_bad.patch
	@$(call check_list,$(reset_dir)/bad/rtl.f,$(subst $(dir $(RTL_PACKAGE)),$(reset_dir)/bad/rtl/,$(check_rtl_models)) \
	  tb/evb_reset_tb.sv)
	@if $(call sim_run,$(reset_dir)/bad/rtl.f,evb_reset_tb,$(reset_dir)/bad/rtl.log); then \
	  echo "the reset check passed RTL without the reset of mbist_done"; exit 1; fi
	@grep -E '^(ERROR|reset check)' $(reset_dir)/bad/rtl.log
	@$(call check_shows,$(reset_dir)/bad/rtl.log,'mbist_done is unknown during reset')
	@echo "the reset check rejects the missing reset as expected"

# gate-level self-test, and the same with a stuck cell in bank 5
check_tag = $(basename $(notdir $(CHECK_NETLIST)))
mbist_dir = $(CHECKS_DIR)/mbist/$(check_tag)

$(mbist_dir)/pass.log: $(CHECK_NETLIST) tb/evb_mbist_tb.sv $(check_bench_includes)
	$(check_sim_tools)
	@echo "check: gate-level MBIST on $(CHECK_NETLIST)"
	@$(call check_list,$(mbist_dir)/pass.f,$(check_netlist_models) $(CHECK_NETLIST) tb/evb_mbist_tb.sv)
	@$(call sim_run,$(mbist_dir)/pass.f,evb_mbist_tb,$@.tmp,$(SIM_NETLIST_FLAGS)) || { tail -n 30 $@.tmp; exit 1; }
	@mv $@.tmp $@

check-mbist: $(mbist_dir)/pass.log
	@grep -E '^(window|mbist|MBIST)' $<
	@grep -q '^mbist: self-test passes' $<

check-mbist-bad: $(CHECK_NETLIST) tb/evb_mbist_tb.sv tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist_stuck.v
	$(check_sim_tools)
	@$(call check_list,$(mbist_dir)/stuck.f,$(check_stuck_models) $(CHECK_NETLIST) tb/evb_mbist_tb.sv)
	@if $(call sim_run,$(mbist_dir)/stuck.f,evb_mbist_tb,$(mbist_dir)/stuck.log,$(SIM_NETLIST_FLAGS) \
	    '+stuck_macro=u_bank[5]'); then echo "MBIST passed a stuck cell in bank 5"; exit 1; fi
	@grep -E '(stuck at|^mbist|^MBIST)' $(mbist_dir)/stuck.log
	@$(call check_shows,$(mbist_dir)/stuck.log,'mbist_fail 1' 'MBIST_STATUS 00030020. failing macros: u_bank\[5\]$$')
	@echo "MBIST names the stuck bank as expected"

# MBIST_STATUS over a stopped test, a three-cycle mbist_en pulse and a whole test, on the RTL with bit 5 of word 17
# in bank 1 stuck at 0
mbist_status_dir = $(CHECKS_DIR)/mbist/rtl

check-mbist-status: $(RTL_PACKAGE) $(RTL_UNITS) tb/evb_mbist_status_tb.sv tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist_stuck.v
	$(check_sim_tools)
	@echo "check: MBIST status on the RTL with a stuck cell in bank 1"
	@$(call check_list,$(mbist_status_dir)/files.f,$(check_rtl_stuck_models) tb/evb_mbist_status_tb.sv)
	@$(call sim_run,$(mbist_status_dir)/files.f,evb_mbist_status_tb,$(mbist_status_dir)/sim.log,\
	  '+stuck_macro=u_bank[1]' +stuck_address=17 +stuck_bit=5 +stuck_value=0) || \
	  { tail -n 30 $(mbist_status_dir)/sim.log; exit 1; }
	@grep -E '(stuck at|reads|mbist)' $(mbist_status_dir)/sim.log
	@grep -q '^mbist status: stop, pulse and stuck cell read as specified' $(mbist_status_dir)/sim.log

# MBIST power of every macro's window against the workload's
power_dir = $(CHECKS_DIR)/power/$(check_tag)
power_macros := 0 1 2 3 4 5 6 7 8 9 10 11

# Each run starts its activity at the window's opening in the passing run and ends where the window closes.
$(power_dir)/macro_%.saif: $(mbist_dir)/pass.log
	$(check_sim_tools)
	@mkdir -p $(@D)
	@start=$$(awk '$$1 == "window" && $$2 == "$*" {print $$4}' $<); test -n "$$start" || \
	  { echo "no window for macro $* in $<"; exit 1; }; \
	$(call sim_run,$(mbist_dir)/pass.f,evb_mbist_tb,$(power_dir)/macro_$*.log,$(SIM_NETLIST_FLAGS) +power_macro=$* \
	  $(call sim_activity,$@,evb_mbist_tb.dut,$$start)) || { tail -n 20 $(power_dir)/macro_$*.log; exit 1; }

# The workload's activity on a netlist, with the file list and log beside the SAIF. A run that fails removes its
# SAIF, so that make does not take it for done.
check_workload_bench := tb/evb_ref_pkg.sv tb/evb_stim_pkg.sv tb/evb_tb.sv

# netlist, SAIF
define check_workload
$(check_sim_tools)
@mkdir -p $(dir $(2))
@$(call check_list,$(basename $(2)).f,$(check_netlist_models) $(1) $(check_workload_bench))
@$(call sim_run,$(basename $(2)).f,evb_tb,$(basename $(2)).log,$(SIM_NETLIST_FLAGS) +test=workload \
  $(call sim_activity,$(2),evb_tb.dut,0)) || { rm -f $(2); tail -n 20 $(basename $(2)).log; exit 1; }
@grep -q '^BENCH PASS' $(basename $(2)).log || { rm -f $(2); tail -n 20 $(basename $(2)).log; exit 1; }
endef

$(power_dir)/workload.saif: $(CHECK_NETLIST) $(check_workload_bench)
	$(call check_workload,$(CHECK_NETLIST),$@)

# The workload runs in the functional mode and the macros in the mbist mode. The first run extracts the
# routed wires and the others read its SPEF.
$(power_dir)/power.rpt: $(CHECK_NETLIST_DB) $(power_dir)/workload.saif \
  $(foreach macro,$(power_macros),$(power_dir)/macro_$(macro).saif)
	$(pnr_tools)
	@rm -f $@.tmp $(power_dir)/evb.spef
	@for run in workload $(addprefix macro_,$(power_macros)); do \
	  sdc=constraints/evb_$$([ $$run = workload ] && echo func || echo mbist).sdc; \
	  THREADS=$(THREADS) POWER_DB=$(CHECK_NETLIST_DB) POWER_SDC=$$sdc SAIF_FILE=$(power_dir)/$$run.saif POWER_LABEL=$$run \
	    POWER_SPEF=$(power_dir)/evb.spef POWER_REPORT=$@.tmp RCX_RULES=$(pnr_rcx_rules) $(PNR) scripts/power_report.tcl \
	    > $(power_dir)/$$run.power.log 2>&1 || { tail -n 20 $(power_dir)/$$run.power.log; exit 1; }; \
	done
	@mv $@.tmp $@

check-power: $(power_dir)/power.rpt
	@echo "check: MBIST power per macro on $(CHECK_NETLIST_DB)"
	@tclsh scripts/check_power.tcl $< $(SIGNOFF_RUN)/report.json

# The window of u_bank[6] draws more than the workload.
check-power-bad: tests/cases/power_bad.rpt
	@mkdir -p $(CHECKS_DIR)/power
	@if tclsh scripts/check_power.tcl $< > $(CHECKS_DIR)/power/bad.log; then \
	  cat $(CHECKS_DIR)/power/bad.log; echo "check_power passed $<"; exit 1; fi
	@grep -E '^(FAIL|check_power)' $(CHECKS_DIR)/power/bad.log
	@$(call check_shows,$(CHECKS_DIR)/power/bad.log,'^FAIL  MBIST u_bank\[6\]')
	@test "$$(grep -c '^FAIL' $(CHECKS_DIR)/power/bad.log)" = 1 || { echo "other windows failed too"; exit 1; }
	@echo "check_power rejects $< as expected"

# utilization, skew and insertion delay at the slow corner
clock_dir := $(CHECKS_DIR)/clock

check-clock: $(CHECK_LAYOUT_DB)
	$(pnr_tools)
	@echo "check: clock tree and utilization of $(CHECK_LAYOUT_DB)"
	@mkdir -p $(clock_dir)
	@THREADS=$(THREADS) CLOCK_DB=$(CHECK_LAYOUT_DB) CLOCK_SDC=constraints/evb_func.sdc \
	  CLOCK_REPORT=$(clock_dir)/clock.rpt RCX_RULES=$(pnr_rcx_rules) \
	  EXTRACTION_HOOK=$(PNR_EXTRACTION_HOOK) $(PNR) scripts/clock_report.tcl > $(clock_dir)/clock.log 2>&1 || \
	  { tail -n 20 $(clock_dir)/clock.log; exit 1; }
	@tclsh scripts/check_clock.tcl $(clock_dir)/clock.rpt

# The macros share the registers' arrival and core_clk skew is 260 ps.
check-clock-bad: tests/cases/clock_bad.rpt
	@mkdir -p $(clock_dir)
	@if tclsh scripts/check_clock.tcl $< > $(clock_dir)/bad.log; then \
	  cat $(clock_dir)/bad.log; echo "check_clock passed $<"; exit 1; fi
	@grep -E '^(FAIL|check_clock)' $(clock_dir)/bad.log
	@$(call check_shows,$(clock_dir)/bad.log,'^FAIL  core_clk skew' '^FAIL  u_bank\[1\].u_macro clocked')
	@echo "check_clock rejects $< as expected"

# DC current density in straps and vias, from the sign-off's current files
current_dir := $(CHECKS_DIR)/current
current_files = $(wildcard $(SIGNOFF_RUN)/ir/*.current.csv)

# current files, DEF, log
check_current = $(pnr_env) THREADS=$(THREADS) CURRENT_FILES="$(1)" CURRENT_DEF=$(2) POWER_SCALE=$(CURRENT_SCALE) \
  LIMIT_SHARE=$(CURRENT_SHARE) $(PNR) scripts/check_current.tcl > $(3) 2>&1; status=$$?; \
  grep -E '^(ok|FAIL|      |check_current)' $(3) || tail -n 20 $(3); exit $$status

check-current:
	$(pnr_tools)
	@test -n "$(current_files)" || { echo "no current files in $(SIGNOFF_RUN)/ir: only a whole sign-off run of" \
	  "the routed layout writes them"; exit 1; }
	@test -f $(CURRENT_DEF) || { echo "$(CURRENT_DEF) is missing: it is the layout of the current files"; exit 1; }
	@mkdir -p $(current_dir)
	@$(call check_current,$(current_files),$(CURRENT_DEF),$(current_dir)/current.log)

# a small grid by hand, with every segment within its limit and then one Metal5 segment over it
check-current-good: tests/cases/current_grid.def tests/cases/current_good/VDD.current.csv
	$(pnr_tools)
	@mkdir -p $(current_dir)
	@$(call check_current,tests/cases/current_good/VDD.current.csv,$<,$(current_dir)/good.log)

check-current-bad: tests/cases/current_grid.def tests/cases/current_bad/VDD.current.csv
	$(pnr_tools)
	@mkdir -p $(current_dir)
	@if ( $(call check_current,tests/cases/current_bad/VDD.current.csv,$<,$(current_dir)/bad.log) ); then \
	  echo "check_current passed tests/cases/current_bad"; exit 1; fi
	@$(call check_shows,$(current_dir)/bad.log,'^FAIL  Metal5')
	@echo "check_current rejects tests/cases/current_bad as expected"

# every register within the reach of a spare group on the routed layout
reach_dir := $(CHECKS_DIR)/spare_reach
SPARE_REACH_DEF ?= $(PNR_DIR)/final.def

# DEF, log
check_reach = $(pnr_env) FLOW_SETTINGS=flow/settings.tcl REACH_DEF=$(1) $(PNR) scripts/check_spare_reach.tcl > $(2) 2>&1; \
  status=$$?; grep -E '^(ok|FAIL|      |check_spare_reach)' $(2) || tail -n 20 $(2); exit $$status

check-spare-reach: $(SPARE_REACH_DEF)
	$(pnr_tools)
	@echo "check: spare groups within reach of the registers of $(SPARE_REACH_DEF)"
	@mkdir -p $(reach_dir)
	@$(call check_reach,$(SPARE_REACH_DEF),$(reach_dir)/reach.log)

# Two groups and one register of each unit, that of u_control over 400 um from both groups.
check-spare-reach-bad: tests/cases/spare_reach_bad.def
	$(pnr_tools)
	@mkdir -p $(reach_dir)
	@if ( $(call check_reach,$<,$(reach_dir)/bad.log) ) > /dev/null; then \
	  echo "check_spare_reach passed $<"; exit 1; fi
	@grep -E '^(FAIL|check_spare_reach)' $(reach_dir)/bad.log
	@$(call check_shows,$(reach_dir)/bad.log,'^FAIL  u_control  *1 registers' \
	  '^FAIL  every register within 150.0 um .* worst 546.2 um. u_control.state_reg\[0\] to g01$$')
	@test "$$(grep -c '^FAIL' $(reach_dir)/bad.log)" = 2 || { echo "other units failed too"; exit 1; }
	@echo "check_spare_reach rejects $< as expected"

# IR drop and current density of the routed grid at the scaled workload power, fed at the sign-off's taps. The
# load is CURRENT_SCALE times the larger of the router's power and the sign-off's (run r19), so the reports need
# the report of a whole sign-off run of the same layout.
grid_dir := $(PNR_DIR)/power
GRID_DROP_LIMIT_PCT := 2.0
GRID_SIGNOFF_REPORT ?= $(SIGNOFF_RUN)/report.json
SPICE ?= ngspice -b

.PHONY: power-reports

# The sign-off's report is a prerequisite where it exists, so that a new run renews the reports; where it does
# not, signoff_power.tcl stops the target.
$(grid_dir)/power.txt: $(PNR_DIR)/final.def $(power_dir)/workload.saif $(GRID_TAPS_CONFIG) scripts/grid_solve.tcl \
  scripts/grid_common.tcl scripts/power_activity.tcl scripts/signoff_power.tcl $(wildcard $(GRID_SIGNOFF_REPORT))
	$(pnr_tools)
	@mkdir -p $(@D)
	@rm -f $(grid_dir)/signoff_power.txt
	@tclsh scripts/signoff_power.tcl $(GRID_SIGNOFF_REPORT) $(PNR_DIR)/final.def $(grid_dir)/signoff_power.txt
	@$(pnr_env) THREADS=$(THREADS) GRID_DIR=$(grid_dir) GRID_DB=$(PNR_DIR)/final.odb GRID_SDC=constraints/evb_func.sdc \
	  GRID_SPEF=$(PNR_DIR)/parasitics/typ.spef SAIF_FILE=$(power_dir)/workload.saif POWER_SCALE=$(CURRENT_SCALE) \
	  SIGNOFF_POWER=$(grid_dir)/signoff_power.txt SIGNOFF_CONFIG=$(GRID_TAPS_CONFIG) $(PNR) scripts/grid_solve.tcl \
	  > $(grid_dir)/solve.log 2>&1 || { tail -n 20 $(grid_dir)/solve.log; exit 1; }
	@grep '^power: router' $(grid_dir)/solve.log
	@for net in VDD VSS; do \
	  $(SPICE) $(grid_dir)/$$net.sp > $(grid_dir)/$$net.spice.log 2>&1 && test -s $(grid_dir)/$$net.solution || \
	    { tail -n 20 $(grid_dir)/$$net.spice.log; exit 1; }; \
	done

$(grid_dir)/ir.rpt: $(grid_dir)/power.txt scripts/grid_report.tcl
	$(pnr_tools)
	@$(pnr_env) THREADS=$(THREADS) GRID_DIR=$(grid_dir) GRID_DEF=$(PNR_DIR)/final.def LIMIT_SHARE=$(CURRENT_SHARE) \
	  DROP_LIMIT_PCT=$(GRID_DROP_LIMIT_PCT) $(PNR) scripts/grid_report.tcl > $(grid_dir)/report.log 2>&1 || \
	  { tail -n 20 $(grid_dir)/report.log; exit 1; }

# the two engines' power by cell class, where the sign-off run left its per-instance table
$(grid_dir)/classes.rpt: $(grid_dir)/power.txt scripts/power_classes.tcl
	@tclsh scripts/power_classes.tcl $(grid_dir)/instances.tsv $(dir $(GRID_SIGNOFF_REPORT))power > $@.tmp
	@mv $@.tmp $@

power-reports: $(grid_dir)/ir.rpt $(grid_dir)/classes.rpt
	@cat $(grid_dir)/ir.rpt
	@echo
	@cat $(grid_dir)/current.rpt
	@echo
	@cat $(grid_dir)/classes.rpt

# Timing of the routed layout with every wire capacitance raised, as a bound on what the GDS fill
# adds. The fill is not in the extracted wires.
margin_dir := $(PNR_DIR)/reports/wire_margin
WIRE_MARGINS := 1.00 1.10

.PHONY: wire-margin

wire-margin: $(PNR_DIR)/final.odb
	$(pnr_tools)
	@mkdir -p $(margin_dir)
	@for mode in $(PNR_MODES); do for margin in $(WIRE_MARGINS); do \
	  $(pnr_env) $(route_env) SDC_FILE=constraints/evb_$$mode.sdc MODE=$$mode WIRE_MARGIN=$$margin MARGIN_DIR=$(margin_dir) \
	    MARGIN_SPEF=$(PNR_DIR)/parasitics/nominal.spef $(PNR) scripts/wire_margin.tcl \
	    > $(margin_dir)/$$mode-$$margin.log 2>&1 || { tail -n 20 $(margin_dir)/$$mode-$$margin.log; exit 1; }; \
	  grep '^margin' $(margin_dir)/$$mode-$$margin.log || { echo "no result in $$mode-$$margin.log"; exit 1; }; \
	done; done | tee $(margin_dir)/summary.rpt

# The flow's wire values against the sign-off's extraction of a signed-off build: a per-layer fit, and the
# slack of the sign-off's worst endpoints in the flow's timer on the flow's extraction, the sign-off's, and the
# estimates by the platform's, the fitted and the project's table.
WIRE_FIT_BUILD ?=
WIRE_FIT_DIR ?= $(BUILD)/wire_fit

.PHONY: wire-fit

wire-fit:
	$(pnr_tools)
	@test -n "$(WIRE_FIT_BUILD)" || { echo "WIRE_FIT_BUILD must name a build with pnr/ and signoff/evb/"; exit 1; }
	@$(pnr_env) $(route_env) PNR="$(PNR)" scripts/wire_fit/run.sh $(WIRE_FIT_BUILD) $(WIRE_FIT_DIR)

# The fill's capacitance on a routed and signed-off build, measured three ways: the sign-off's extraction with
# the GDS fill grounded, Magic windows for the share that floating fill keeps, and the flow's extraction with the
# fill in its database. Each SPEF is then timed by wire-margin.
FILL_CAP_BUILD ?=
FILL_CAP_DIR ?= $(BUILD)/fill_capacitance
# nets for the Magic windows, by default those of the r18 worst paths
FILL_CAP_NETS ?=

.PHONY: fill-capacitance

fill-capacitance:
	$(pnr_tools)
	$(view_tools)
	@test -n "$(FILL_CAP_BUILD)" || { echo "FILL_CAP_BUILD must name a build with pnr/ and signoff/evb/"; exit 1; }
	PNR="$(PNR)" OPENROAD="$(OPENROAD)" OLD_EXTRACTION=$(PNR_OLD_EXTRACTION) RCX_RULES=$(pnr_rcx_rules) \
	  scripts/fill_cap/run.sh $(FILL_CAP_BUILD) $(FILL_CAP_DIR) $(FILL_CAP_NETS)

# Cell area, clock tree, clock slews, utilization and workload power by cell class of a routed build, which need its
# sign-off run and the workload's activity. The build defaults to this checkout's own.
NETWORK_BUILD ?= $(BUILD)
# the run that made the build, for the report's heading (e.g. r27)
NETWORK_RUN ?=
network_own = $(filter $(BUILD),$(NETWORK_BUILD))
NETWORK_SAIF ?= $(if $(network_own),$(power_dir)/workload.saif,$(NETWORK_BUILD)/checks/power/final/workload.saif)
network_dir := $(CHECKS_DIR)/network
# the whole sign-off run of that build
NETWORK_SIGNOFF ?= $(NETWORK_BUILD)/signoff/evb
network_signoff = $(NETWORK_SIGNOFF)
network_corners := slow_1p08V_125C typ_1p20V_25C
# the kit's views of one corner
network_libs = $(pnr_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(pnr_macros),$(pnr_kit)/sg13g2_sram/lib/$(macro)_$(1).lib)
# power with the cell views that the sign-off's power step reads
network_power_libs = $(pnr_platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(pnr_macros),$(pnr_kit)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
network_env = THREADS=$(THREADS) NETWORK_DIR=$(network_dir) NETWORK_SDC=constraints/evb_func.sdc

.PHONY: network-report

network-report: $(if $(network_own),$(NETWORK_SAIF))
	$(pnr_tools)
	@test -f $(NETWORK_SAIF) || { echo "no workload activity at $(NETWORK_SAIF): name its SAIF with NETWORK_SAIF=file"; \
	  exit 1; }
	@test -f $(network_signoff)/report.json || { echo "no sign-off report at $(network_signoff)/report.json: the" \
	  "power by class needs a whole sign-off run of the layout"; exit 1; }
	@rm -rf $(network_dir)
	@mkdir -p $(network_dir)
	@tclsh scripts/signoff_power.tcl $(network_signoff)/report.json $(NETWORK_BUILD)/pnr/final.def \
	  $(network_dir)/signoff_power.txt
	@$(network_env) NETWORK_DB=$(NETWORK_BUILD)/pnr/final.odb NETWORK_LIBS="$(network_power_libs)" \
	  NETWORK_SPEF=$(network_signoff)/parasitics/typ_1p20V_25C.spef SAIF_FILE=$(NETWORK_SAIF) \
	  SIGNOFF_TABLE=$(network_signoff)/power/instances.tsv $(PNR) scripts/network_classes.tcl \
	  > $(network_dir)/classes.log 2>&1 || { tail -n 20 $(network_dir)/classes.log; exit 1; }
	@for corner in $(network_corners); do \
	  $(network_env) NETWORK_DB=$(NETWORK_BUILD)/pnr/final.odb NETWORK_CORNER=$$corner \
	    NETWORK_LIBS="$(call network_libs,$$corner)" NETWORK_SPEF=$(network_signoff)/parasitics/$$corner.spef \
	    NETWORK_OUTPUT=$(network_dir)/slew_$$corner.txt $(PNR) scripts/network_slew.tcl \
	    > $(network_dir)/slew_$$corner.log 2>&1 || { tail -n 20 $(network_dir)/slew_$$corner.log; exit 1; }; \
	done
	@for stage in 11_tree_repair final; do \
	  NETWORK_DB=$(NETWORK_BUILD)/pnr/$$stage.odb NETWORK_OUTPUT=$(network_dir)/utilization_$$stage.txt \
	    $(PNR) scripts/network_utilization.tcl > $(network_dir)/utilization_$$stage.log 2>&1 || \
	    { tail -n 20 $(network_dir)/utilization_$$stage.log; exit 1; }; \
	done
	@tclsh scripts/network_report.tcl $(network_dir) $(NETWORK_BUILD) "$(NETWORK_RUN)" $(network_dir)/report.txt \
	  $(network_corners)
	@cat $(network_dir)/report.txt

# Each clock gate and hold of the power recovery forced wrong in turn on the RTL, with the assertion beside it that
# must fire: case, file and label.
force_dir := $(CHECKS_DIR)/force
force_cases := group_open:evb_output_store.sv:a_group_load group_open:evb_output_store.sv:a_group_held \
  group_shut:evb_output_store.sv:a_group_word event_open:evb_control.sv:a_event_gate \
  sum_open:evb_control.sv:a_sum_gate directory_bist_open:evb_directory.sv:a_bist_gate \
  completion_bist_open:evb_completion.sv:a_bist_gate bank_test_open:evb_bank_port.sv:a_test_gate

check-assertions-bad:
	$(check_sim_tools)
	@rm -rf $(force_dir)
	@$(call check_list,$(force_dir)/files.f,$(check_rtl_models) tb/evb_ref_pkg.sv tb/evb_stim_pkg.sv tb/evb_tb.sv \
	  tests/force/evb_force_tb.sv)
	@for item in $(force_cases); do \
	  name=$${item%%:*}; rest=$${item#*:}; file=$${rest%%:*}; label=$${rest#*:}; \
	  line=$$(grep -n "^ *$$label :" rtl/$$file | cut -d: -f1); \
	  test -n "$$line" || { echo "no assertion $$label in rtl/$$file"; exit 1; }; \
	  log=$(force_dir)/$$name.log; \
	  if [ ! -f $$log ]; then \
	    if $(call sim_run,$(force_dir)/files.f,evb_force_tb,$$log,+test=workload +force=$$name); then \
	      tail -n 5 $$log; echo "$$name: the run passed with its enable forced wrong"; exit 1; fi; \
	    grep -q "^FORCE $$name$$" $$log || { tail -n 5 $$log; echo "$$name: nothing was forced"; exit 1; }; \
	  fi; \
	  count=$$(grep -c "rtl/$$file:$$line:" $$log); \
	  test "$$count" -gt 0 || { tail -n 5 $$log; echo "$$name: $$label did not fire"; exit 1; }; \
	  echo "$$name: $$label fires $$count times, $$(grep -E '^BENCH (PASS|FAIL)' $$log)"; \
	done

# Clock gates of a routed build at slow: each enable's setup slack, the worst enable path and the register tree's
# leaves behind a gate. The gates that release 1.5 adds are listed by name.
gate_dir := $(CHECKS_DIR)/gates
gate_new := u_output.u_store.g_group* u_control.u_event_gate* u_control.u_sum_gate* u_directory.u_bist_gate* \
  u_completion.u_bist_gate* g_link*.u_bank_port.u_test_gate*

# slow corner, with the platform's cell views as the sign-off reads them
gate_libs = $(pnr_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(pnr_macros),$(pnr_kit)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: gate-report

gate-report: $(PNR_DIR)/final.odb
	$(pnr_tools)
	@mkdir -p $(gate_dir)
	@THREADS=$(THREADS) NETWORK_DB=$(PNR_DIR)/final.odb NETWORK_SPEF=$(PNR_DIR)/parasitics/slow.spef \
	  NETWORK_SDC=constraints/evb_func.sdc NETWORK_LIBS="$(gate_libs)" GATE_REPORT=$(gate_dir)/report.txt \
	  GATE_NEW="$(gate_new)" $(PNR) scripts/gate_report.tcl > $(gate_dir)/report.log 2>&1 || { tail -n 20 $(gate_dir)/report.log; exit 1; }
	@sed -n '/^clock gates/,/^worst enable path/p' $(gate_dir)/report.txt
