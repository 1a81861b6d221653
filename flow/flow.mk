PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/evb.synth.v
PNR_SDC ?= constraints/evb_flow.sdc
PNR_MODES ?= func shift mbist
PNR_THREADS ?= 8

pnr_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the sign-off reads the platform's technology and cell views, so layout uses the same ones
pnr_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
pnr_macros = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
pnr_macro_lefs = $(foreach macro,$(pnr_macros),$(pnr_kit)/sg13g2_sram/lef/$(macro).lef)
# The sign-off times with the platform's cell views, which differ from the kit's in revision.
pnr_slow_libs = $(pnr_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(pnr_macros),$(pnr_kit)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

pnr_env = RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_DIR)/reports NUM_CORES=$(PNR_THREADS) \
  TECH_LEF=$(pnr_platform)/lef/sg13g2_tech.lef SC_LEF=$(pnr_platform)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(pnr_macro_lefs)" LIB_FILES="$(pnr_slow_libs)" \
  SYNTH_NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) CLOCK_TREE_HOOK=$(PNR_CLOCK_TREE_HOOK)

pnr_common = flow/common.tcl flow/settings.tcl flow/parasitics.tcl flow/wire_values.tcl $(wildcard constraints/*.sdc)

# a stage's scripts by content
$(STAMPS)/pnr_%.sha: FORCE
	@scripts/stamp $@ flow/$*.tcl $(pnr_common) $(PNR_CLOCK_TREE_HOOK) PNR_SDC=$(PNR_SDC) PNR_THREADS=$(PNR_THREADS)

# the repair stage places the spare cells first
$(STAMPS)/pnr_repair.sha: FORCE
	@scripts/stamp $@ flow/repair.tcl flow/spare_cells.tcl $(pnr_common) $(PNR_CLOCK_TREE_HOOK) PNR_SDC=$(PNR_SDC) \
	  PNR_THREADS=$(PNR_THREADS)

pnr_tools = $(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))$(if \
  $(FLOW_HOME),,$(error FLOW_HOME is not set: the technology and cell views come from its ihp-sg13g2 platform))
view_tools = $(if $(OPENROAD),,$(error OPENROAD is not set: tools/tools.mk names the layout viewer))

# stage script, log name, extra environment
define pnr_run
$(pnr_tools)
@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
@echo "pnr: $(2)"
@$(pnr_env) $(3) $(PNR) $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 || { tail -n 40 $(PNR_DIR)/logs/$(2).log; exit 1; }
endef

# stages
$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/pnr_floorplan.sha $(PNR_NETLIST)
	$(call pnr_run,flow/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_macros.odb: $(STAMPS)/pnr_macros.sha $(PNR_DIR)/1_floorplan.odb
	$(call pnr_run,flow/macros.tcl,2_macros)

$(PNR_DIR)/3_pins.odb: $(STAMPS)/pnr_pins.sha $(PNR_DIR)/2_macros.odb
	$(call pnr_run,flow/pins.tcl,3_pins)

$(PNR_DIR)/4_scan_swap.odb: $(STAMPS)/pnr_scan_swap.sha $(PNR_DIR)/3_pins.odb
	$(call pnr_run,flow/scan_swap.tcl,4_scan_swap)

$(PNR_DIR)/5_grid.odb: $(STAMPS)/pnr_grid.sha $(PNR_DIR)/4_scan_swap.odb
	$(call pnr_run,flow/grid.tcl,5_grid)

$(PNR_DIR)/6_global_place.odb: $(STAMPS)/pnr_global_place.sha $(PNR_DIR)/5_grid.odb
	$(call pnr_run,flow/global_place.tcl,6_global_place)

$(PNR_DIR)/7_scan_stitch.odb: $(STAMPS)/pnr_scan_stitch.sha $(PNR_DIR)/6_global_place.odb
	$(call pnr_run,flow/scan_stitch.tcl,7_scan_stitch)

$(PNR_DIR)/8_repair.odb: $(STAMPS)/pnr_repair.sha $(PNR_DIR)/7_scan_stitch.odb
	$(call pnr_run,flow/repair.tcl,8_repair)

$(PNR_DIR)/9_detail_place.odb: $(STAMPS)/pnr_detail_place.sha $(PNR_DIR)/8_repair.odb
	$(call pnr_run,flow/detail_place.tcl,9_detail_place)

# timing by mode at the slow corner
$(PNR_DIR)/reports/timing_%.rpt: $(STAMPS)/pnr_report_timing.sha $(PNR_DIR)/9_detail_place.odb
	$(call pnr_run,flow/report_timing.tcl,timing_$*,MODE=$* MODE_SDC=constraints/evb_$*.sdc)

$(PNR_DIR)/evb_placed.png: $(STAMPS)/pnr_picture.sha $(PNR_DIR)/9_detail_place.odb
	$(view_tools)
	@echo "pnr: picture"
	@$(pnr_env) QT_QPA_PLATFORM=offscreen PICTURE=$@ DEF_FILE=$(PNR_DIR)/9_detail_place.def \
	  $(OPENROAD) flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }

# floorplan and scan targets on a placed DEF
check_floorplan = $(pnr_env) DEF_FILE=$(1) FLOW_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl \
  > $(2) 2>&1; status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(2); exit $$status

.PHONY: pnr-floorplan pnr-macros pnr-pins pnr-scan-swap pnr-grid pnr-global-place pnr-scan-stitch
.PHONY: pnr-repair pnr-detail-place pnr-timing pnr-picture pnr-ci pnr-place pnr-clean
.PHONY: check-floorplan check-floorplan-stitched check-floorplan-bad

pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-macros: $(PNR_DIR)/2_macros.odb
pnr-pins: $(PNR_DIR)/3_pins.odb
pnr-scan-swap: $(PNR_DIR)/4_scan_swap.odb
pnr-grid: $(PNR_DIR)/5_grid.odb
pnr-global-place: $(PNR_DIR)/6_global_place.odb
pnr-scan-stitch: $(PNR_DIR)/7_scan_stitch.odb
pnr-repair: $(PNR_DIR)/8_repair.odb
pnr-detail-place: $(PNR_DIR)/9_detail_place.odb
pnr-picture: $(PNR_DIR)/evb_placed.png

pnr-timing: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/reports/timing_$(mode).rpt)
	@grep -h '^mode' $^

# through global placement and scan stitching, as CI runs it
pnr-ci: check-floorplan-stitched

pnr-place: pnr-timing pnr-picture check-floorplan

check-floorplan: $(PNR_DIR)/9_detail_place.odb
	$(view_tools)
	@$(call check_floorplan,$(PNR_DIR)/9_detail_place.def,$(PNR_DIR)/reports/check_floorplan.rpt)

check-floorplan-stitched: $(PNR_DIR)/7_scan_stitch.odb
	$(view_tools)
	@$(call check_floorplan,$(PNR_DIR)/7_scan_stitch.def,$(PNR_DIR)/reports/check_floorplan_stitched.rpt)

# The bad case turns bank 0 upside down, puts a link pin on the west edge and a supply pin on TopMetal2,
# and has no chains. The check must fail, and for those reasons.
check-floorplan-bad:
	$(view_tools)
	@mkdir -p $(PNR_DIR)/reports
	@if $(pnr_env) DEF_FILE=tests/cases/floorplan_bad.def FLOW_SETTINGS=flow/settings.tcl $(OPENROAD) \
	    scripts/check_floorplan.tcl > $(PNR_DIR)/reports/check_floorplan_bad.rpt 2>&1; then \
	  echo "check_floorplan passed tests/cases/floorplan_bad.def"; exit 1; \
	fi
	@for fault in 'u_bank\[0\].* orientation' 'on their edge' 'TopMetal2' 'chains hold'; do \
	  grep -q "^FAIL.*$$fault" $(PNR_DIR)/reports/check_floorplan_bad.rpt || \
	    { grep -E '^(ok|FAIL)' $(PNR_DIR)/reports/check_floorplan_bad.rpt; echo "no failure for $$fault"; exit 1; }; \
	done
	@echo "check_floorplan rejects tests/cases/floorplan_bad.def as expected"

pnr-clean:
	rm -rf $(PNR_DIR)/[0-9]_* $(PNR_DIR)/[0-9][0-9]_* $(PNR_DIR)/final.* $(PNR_DIR)/reports $(PNR_DIR)/logs \
	  $(PNR_DIR)/evb_placed.png $(PNR_DIR)/evb_routed.png $(PNR_DIR)/evb_congestion_*.png

# clock tree to GDS
# Stages after the tree time hold at the fast corner as well, and the final one reads extracted wires.
pnr_fast_libs = $(pnr_platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(pnr_macros),$(pnr_kit)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
# extraction rules of the sign-off, and the router's settings that read like it
pnr_rcx_rules = $(pnr_platform)/IHP_rcx_patterns.rules
route_env = FAST_LIB_FILES="$(pnr_fast_libs)" RCX_RULES=$(pnr_rcx_rules) EXTRACTION_HOOK=$(PNR_EXTRACTION_HOOK) \
  ECO_HOLD_HOOK=$(PNR_ECO_HOLD_HOOK)
route_gds = $(pnr_kit)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(pnr_macros),$(pnr_kit)/sg13g2_sram/gds/$(macro).gds)

PNR_FINAL_STAGE ?= 17_eco
ECO_SPEF_DIR ?=
KLAYOUT ?= klayout -zz

$(STAMPS)/route_%.sha: FORCE
	@scripts/stamp $@ flow/$*.tcl flow/corners.tcl $(pnr_common) $(PNR_EXTRACTION_HOOK) $(PNR_ECO_HOLD_HOOK) \
	  PNR_SDC=$(PNR_SDC) PNR_THREADS=$(PNR_THREADS)

$(PNR_DIR)/10_clock_tree.odb: $(STAMPS)/pnr_clock_tree.sha $(PNR_DIR)/9_detail_place.odb
	$(call pnr_run,flow/clock_tree.tcl,10_clock_tree)

$(PNR_DIR)/11_tree_repair.odb: $(STAMPS)/route_tree_repair.sha $(PNR_DIR)/10_clock_tree.odb
	$(call pnr_run,flow/tree_repair.tcl,11_tree_repair,$(route_env))

$(PNR_DIR)/12_global_route.odb: $(STAMPS)/route_global_route.sha $(PNR_DIR)/11_tree_repair.odb
	$(call pnr_run,flow/global_route.tcl,12_global_route,$(route_env))

$(PNR_DIR)/13_antennas.odb: $(STAMPS)/route_antennas.sha $(PNR_DIR)/12_global_route.odb
	$(call pnr_run,flow/antennas.tcl,13_antennas,$(route_env))

$(PNR_DIR)/14_detail_route.odb: $(STAMPS)/route_detail_route.sha $(PNR_DIR)/13_antennas.odb
	$(call pnr_run,flow/detail_route.tcl,14_detail_route,$(route_env))

$(PNR_DIR)/15_fill.odb: $(STAMPS)/route_fill.sha $(PNR_DIR)/14_detail_route.odb
	$(call pnr_run,flow/fill.tcl,15_fill,$(route_env))

# register skew and sram advance on the filled database, timed on extracted wires
$(PNR_DIR)/16_clock_eco.odb: $(STAMPS)/route_clock_eco.sha $(PNR_DIR)/15_fill.odb
	$(call pnr_run,flow/clock_eco.tcl,16_clock_eco,$(route_env))

# timing ECO after the clock ECO, with the sign-off's parasitics when ECO_SPEF_DIR names their folder
$(STAMPS)/route_eco_inputs.sha: FORCE
	@scripts/stamp $@ ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))

$(PNR_DIR)/17_eco.odb: $(STAMPS)/route_eco.sha $(STAMPS)/route_eco_inputs.sha $(PNR_DIR)/16_clock_eco.odb
	$(call pnr_run,flow/eco.tcl,17_eco,$(route_env) ECO_FROM=16_clock_eco ECO_SPEF_DIR=$(ECO_SPEF_DIR))

# final database, DEF and netlist from the timing ECO, or from an earlier stage given as PNR_FINAL_STAGE
$(STAMPS)/route_final_stage.sha: FORCE
	@scripts/stamp $@ PNR_FINAL_STAGE=$(PNR_FINAL_STAGE)

$(PNR_DIR)/final.def: $(STAMPS)/route_final.sha $(STAMPS)/route_final_stage.sha $(PNR_DIR)/$(PNR_FINAL_STAGE).odb
	$(call pnr_run,flow/final.tcl,final,$(route_env) FINAL_STAGE=$(PNR_FINAL_STAGE))

$(STAMPS)/route_merge_gds.sha: FORCE
	@scripts/stamp $@ flow/merge_gds.py

$(PNR_DIR)/final.unfilled.gds: $(STAMPS)/route_merge_gds.sha $(PNR_DIR)/final.def
	@echo "pnr: final.unfilled.gds"
	@$(KLAYOUT) -r flow/merge_gds.py -rd technology=$(pnr_platform)/sg13g2.lyt -rd def_file=$(PNR_DIR)/final.def \
	  -rd lefs="$(pnr_platform)/lef/sg13g2_tech.lef $(pnr_platform)/lef/sg13g2_stdcell.lef $(pnr_macro_lefs)" \
	  -rd gds="$(route_gds)" -rd output=$@ -rd top=evb > $(PNR_DIR)/logs/merge_gds.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/logs/merge_gds.log; rm -f $@; exit 1; }

# metal and active fill in the top cell, for the kit's density rules
pnr_layer_names = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

$(STAMPS)/route_fill_gds.sha: FORCE
	@scripts/stamp $@ flow/fill.py $(pnr_layer_names) MACROS="$(pnr_macros)"

$(PNR_DIR)/final.gds: $(STAMPS)/route_fill_gds.sha $(PNR_DIR)/final.unfilled.gds
	@echo "pnr: final.gds"
	@$(KLAYOUT) -r flow/fill.py -rd input=$(PNR_DIR)/final.unfilled.gds -rd output=$@ -rd top=evb \
	  -rd layers=$(pnr_layer_names) -rd macros="$(pnr_macros)" > $(PNR_DIR)/logs/fill_gds.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/logs/fill_gds.log; rm -f $@; exit 1; }

# congestion of the first global routes, one picture a layer
CONGESTION_LAYERS ?= TopMetal1 Metal2

$(STAMPS)/route_congestion_picture.sha: FORCE
	@scripts/stamp $@ flow/congestion_picture.tcl

$(PNR_DIR)/evb_congestion_%.png: $(STAMPS)/route_congestion_picture.sha $(PNR_DIR)/12_global_route.odb
	$(view_tools)
	@echo "pnr: congestion picture $*"
	@$(pnr_env) QT_QPA_PLATFORM=offscreen PICTURE=$@ LAYER=$* DEF_FILE=$(PNR_DIR)/12_global_route.def \
	  GCELL_FILE=$(PNR_DIR)/12_global_route.gcells $(OPENROAD) flow/congestion_picture.tcl \
	  > $(PNR_DIR)/logs/congestion_picture_$*.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/logs/congestion_picture_$*.log; exit 1; }

$(STAMPS)/route_final_picture.sha: FORCE
	@scripts/stamp $@ flow/final_picture.tcl

$(PNR_DIR)/evb_routed.png: $(STAMPS)/route_final_picture.sha $(PNR_DIR)/final.def
	$(view_tools)
	@echo "pnr: routed picture"
	@$(pnr_env) QT_QPA_PLATFORM=offscreen PICTURE=$@ DEF_FILE=$(PNR_DIR)/final.def \
	  $(OPENROAD) flow/final_picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/logs/final_picture.log; exit 1; }

.PHONY: pnr-clock-tree pnr-tree-repair pnr-global-route pnr-antennas pnr-detail-route pnr-fill
.PHONY: pnr-final pnr-gds pnr-routed-picture pnr-congestion-picture pnr-route pnr-eco pnr-clock-eco

pnr-clock-tree: $(PNR_DIR)/10_clock_tree.odb
pnr-tree-repair: $(PNR_DIR)/11_tree_repair.odb
pnr-global-route: $(PNR_DIR)/12_global_route.odb
pnr-antennas: $(PNR_DIR)/13_antennas.odb
pnr-detail-route: $(PNR_DIR)/14_detail_route.odb
pnr-fill: $(PNR_DIR)/15_fill.odb
pnr-final: $(PNR_DIR)/final.def
pnr-gds: $(PNR_DIR)/final.gds
pnr-routed-picture: $(PNR_DIR)/evb_routed.png
pnr-congestion-picture: $(foreach layer,$(CONGESTION_LAYERS),$(PNR_DIR)/evb_congestion_$(layer).png)

# through routing to the final views that the sign-off reads
pnr-route: pnr-gds pnr-routed-picture

pnr-clock-eco: $(PNR_DIR)/16_clock_eco.odb
pnr-eco: $(PNR_DIR)/17_eco.odb

# Metal-only trial of one spare cell on a copy of the routed database, in a folder of its own. It is no
# part of the release's layout, so no other target depends on it.
SPARE_TRIAL_DIR ?= build/spare_trial
SPARE_TRIAL_FROM ?= $(PNR_DIR)/final.odb
spare_trial_from := $(SPARE_TRIAL_FROM)

.PHONY: spare-trial
spare-trial: PNR_DIR = $(SPARE_TRIAL_DIR)
spare-trial: PNR_THREADS := $(or $(NUM_CORES),$(PNR_THREADS))
spare-trial:
	@test -f $(spare_trial_from) || { echo "no routed database at $(spare_trial_from)"; exit 1; }
	@mkdir -p $(PNR_DIR)
	@cp $(spare_trial_from) $(PNR_DIR)/start.odb
	$(call pnr_run,flow/spare_trial.tcl,spare_trial,$(route_env))
	@cat $(PNR_DIR)/reports/spare_trial.rpt
