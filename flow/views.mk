# hand-off views from the final database
VIEWS_DIR ?= $(PNR_DIR)/views
# the timing models' own work: the models as the writer left them, the measured bounds, constraints by mode
MODELS_DIR ?= $(PNR_DIR)/models
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift mbist
PYTHON_EXE ?= python3

# Each mode's models are written from its constraints without the ports' driving cell, which would
# otherwise be counted into every arc. constraints/evb_views.sdc does that for the functional mode. The
# other modes' files are written into the build, so that the constraints folder, which every layout stage's
# stamp holds, stays as it is. Their content is fixed; the stamp of the models holds the constraints.
views_sdc_func := constraints/evb_views.sdc
views_sdc_shift := $(MODELS_DIR)/evb_views_shift.sdc
views_sdc_mbist := $(MODELS_DIR)/evb_views_mbist.sdc

views_libs_slow = $(pnr_slow_libs)
views_libs_typ = $(pnr_platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(pnr_macros),$(pnr_kit)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
views_libs_fast = $(pnr_fast_libs)

# one timing model for each mode and corner, named by both, e.g. evb_shift_typ.lib
views_model_names := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
model_mode = $(word 1,$(subst _, ,$(1)))
model_corner = $(word 2,$(subst _, ,$(1)))

views_files = evb.gds evb.lef evb.v evb_pg.v $(foreach name,$(views_model_names),evb_$(name).lib) \
  $(foreach corner,$(VIEWS_CORNERS),evb_$(corner).spef) $(foreach mode,$(VIEWS_MODES),evb_$(mode).sdc) \
  evb_spare_cells.csv
views_env = VIEWS_DIR=$(VIEWS_DIR) MODEL_DIR=$(MODELS_DIR)

$(STAMPS)/views_%.sha: FORCE
	@scripts/stamp $@ flow/$*.tcl $(pnr_common) PNR_THREADS=$(PNR_THREADS)

$(STAMPS)/views_timing_model.sha: FORCE
	@scripts/stamp $@ flow/timing_model.tcl flow/async_arcs.py $(pnr_common) PNR_THREADS=$(PNR_THREADS)

$(VIEWS_DIR)/evb.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/evb.lef: $(STAMPS)/views_abstract.sha $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	$(call pnr_run,flow/abstract.tcl,views_abstract,$(views_env))

$(VIEWS_DIR)/evb.v $(VIEWS_DIR)/evb_pg.v: $(VIEWS_DIR)/evb.lef ;

$(MODELS_DIR)/evb_views_%.sdc:
	@mkdir -p $(@D)
	@printf '%s\n' "# Timing models of the block in $* mode, written by flow/views.mk. The top's own cells drive" \
	  "# the ports, and a driving cell here would be counted into every arc of the models, so the ports get none." \
	  "set port_drivers 0" "source constraints/evb_$*.sdc" > $@

# One router session for each mode and corner writes the model and measures the bound that
# constraints/asynchronous.sdc sets on the reset pins and mbist_en, which the writer drops. flow/async_arcs.py
# then puts it into the model: recovery and removal arcs on the reset pins, setup and hold on mbist_en.
$(VIEWS_DIR)/evb_%.lib: $(STAMPS)/views_timing_model.sha $(PNR_DIR)/final.def | $(views_sdc_shift) $(views_sdc_mbist)
	@mkdir -p $(@D) $(MODELS_DIR)
	$(call pnr_run,flow/timing_model.tcl,views_timing_$*,$(views_env) MODE=$(call model_mode,$*) \
	  CORNER=$(call model_corner,$*) VIEWS_SDC=$(views_sdc_$(call model_mode,$*)) \
	  LIB_FILES="$(views_libs_$(call model_corner,$*))")
	@$(PYTHON_EXE) flow/async_arcs.py $(MODELS_DIR)/evb_$*.lib $(MODELS_DIR)/evb_$*.bounds.json $@

# The final stage writes the extracted wires at every corner of the sign-off.
$(VIEWS_DIR)/evb_%.spef: $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/parasitics/$*.spef $@

# Spare cells as placed. Each spare flip-flop also names its nearest register-tree leaf that drives fewer than
# the kit's 8 sinks, and its nearest leaf behind no clock gate, for a change on metal layers alone.
$(VIEWS_DIR)/evb_spare_cells.csv: $(STAMPS)/views_spare_list.sha $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	$(call pnr_run,flow/spare_list.tcl,views_spare_list,$(views_env))

$(VIEWS_DIR)/evb_%.sdc: flow/views_sdc.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	tclsh flow/views_sdc.tcl constraints/evb_$*.sdc $@

# read-back
check_views_dir = $(PNR_DIR)/reports/views
check_views_env = $(pnr_env) $(views_env) FLOW_SETTINGS=flow/settings.tcl
# session, report, further environment: runs one part and leaves its status in the shell's status
check_views_part = $(check_views_env) $(3) $(PNR) $(1) > $(2) 2>&1 || status=1; grep -E '^(FAIL|check_)' $(2);
check_views_run = $(check_views_env) $(3) $(PNR) $(1) > $(2) 2>&1; status=$$?; grep -E '^(ok|FAIL|note|check_)' $(2); \
  exit $$status
views_model_files = $(foreach name,$(views_model_names),$(VIEWS_DIR)/evb_$(name).lib)
# list, layout, placement report, netlist and report of the spare cells' read-back
check_spares = $(PYTHON_EXE) scripts/check_views_spares.py $(1) $(2) $(3) $(4) $(pnr_platform)/lef/sg13g2_stdcell.lef \
  flow/settings.tcl > $(5) 2>&1

.PHONY: views views-check views-check-lef views-check-timing views-check-sdc views-check-gds views-check-spares
.PHONY: views-check-bad views-check-timing-bad

views: $(addprefix $(VIEWS_DIR)/,$(views_files))
	@cd $(VIEWS_DIR) && ls -l $(views_files)

views-check: views
	@mkdir -p $(check_views_dir)
	@status=0; \
	for part in lef timing sdc gds spares; do $(MAKE) --no-print-directory views-check-$$part || status=1; done; \
	cat $(check_views_dir)/lef.rpt $(check_views_dir)/models.rpt $(check_views_dir)/timing_*.rpt \
	  $(check_views_dir)/top_*.rpt $(check_views_dir)/sdc_*.rpt $(check_views_dir)/gds.rpt \
	  $(check_views_dir)/spares.rpt | \
	  grep -E '^(ok|FAIL)' > $(check_views_dir)/summary.rpt; \
	echo "views: $$(grep -c '^ok' $(check_views_dir)/summary.rpt) checks passed," \
	  "$$(grep -c '^FAIL' $(check_views_dir)/summary.rpt) failed"; \
	exit $$status

views-check-lef:
	@mkdir -p $(check_views_dir)
	@$(call check_views_run,scripts/check_views_lef.tcl,$(check_views_dir)/lef.rpt,LEF_FILE=$(VIEWS_DIR)/evb.lef \
	  DESIGN_DB=$(PNR_DIR)/final.odb)

# The timing models: side by side in plain tclsh (models.rpt), each against the flat block in its mode and at
# its corner with that corner's cell views and wires (timing_MODE_CORNER.rpt), and each mode's three at a
# top that holds the block (top_MODE.rpt). Each report holds every line, and only failures are shown here.
views-check-timing: | $(views_sdc_shift) $(views_sdc_mbist)
	@mkdir -p $(check_views_dir)
	@status=0; \
	tclsh scripts/check_views_models.tcl "$(VIEWS_MODES)" "$(VIEWS_CORNERS)" $(views_model_files) \
	  > $(check_views_dir)/models.rpt 2>&1 || status=1; grep -E '^(FAIL|check_)' $(check_views_dir)/models.rpt; \
	$(foreach name,$(views_model_names),$(call check_views_part,scripts/check_views_timing.tcl, \
	  $(check_views_dir)/timing_$(name).rpt,MODE=$(call model_mode,$(name)) CORNER=$(call model_corner,$(name)) \
	  VIEWS_SDC=$(views_sdc_$(call model_mode,$(name))) LIB_FILES="$(views_libs_$(call model_corner,$(name)))")) \
	$(foreach mode,$(VIEWS_MODES),$(call check_views_part,scripts/check_views_top.tcl, \
	  $(check_views_dir)/top_$(mode).rpt,MODE=$(mode))) \
	exit $$status

views-check-sdc:
	@mkdir -p $(check_views_dir)
	@status=0; for mode in $(VIEWS_MODES); do \
	  $(check_views_env) MODE=$$mode $(PNR) scripts/check_views_sdc.tcl > $(check_views_dir)/sdc_$$mode.rpt 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|check_)' $(check_views_dir)/sdc_$$mode.rpt; \
	done; exit $$status

views-check-gds:
	@mkdir -p $(check_views_dir)
	@$(PYTHON_EXE) scripts/check_views_gds.py $(VIEWS_DIR)/evb.gds $(VIEWS_DIR)/evb.v > $(check_views_dir)/gds.rpt 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|check_)' $(check_views_dir)/gds.rpt; exit $$status

# The spare cells against the final layout, the repair stage's placement and the hand-off netlist. A change on
# the metal layers names its base's placement report.
SPARE_PLACEMENT_REPORT ?= $(PNR_DIR)/reports/spare_cells.rpt

views-check-spares:
	@mkdir -p $(check_views_dir)
	@$(call check_spares,$(VIEWS_DIR)/evb_spare_cells.csv,$(PNR_DIR)/final.def,$(SPARE_PLACEMENT_REPORT),\
	  $(VIEWS_DIR)/evb.v,$(check_views_dir)/spares.rpt); status=$$?; \
	  grep -E '^(ok|FAIL|check_)' $(check_views_dir)/spares.rpt || tail -n 5 $(check_views_dir)/spares.rpt; exit $$status

# The bad case of the abstract drops link_data[5], moves out_valid to the west edge, gives VSS four pins, lays
# an obstruction over fab_clk, and leaves out the gate area of ahb_haddr[10] and the diffusion area of
# out_data[5]. The check must fail, and for those reasons. Pins and supply pins are fixed before placement,
# so the stitched database serves as the design and CI can run the case.
# The bad case of the timing models is read in plain tclsh and needs no layout. tests/cases/views_bad holds
# three models trimmed to six pins, each comment naming its faults: the bound counted from half a fab_clk
# period and an arc on a held pin (func slow), a fast model with the slow corner's arcs and a removal table
# that runs backwards (func fast), and a model as the writer left it, with a pin missing (shift slow). The
# shift model of the fast corner is missing.
views_bad_models = $(foreach name,func_slow func_fast shift_slow,tests/cases/views_bad/evb_$(name).lib)

# The comparison with the flat block on a routed layout: a copy of the functional model at slow with
# out_data[0] 12 ps late, beyond the 10 ps that the check allows.
views_late_dir = $(MODELS_DIR)/late

views-check-timing-bad: views
	@rm -rf $(views_late_dir)
	@mkdir -p $(views_late_dir)
	@$(PYTHON_EXE) tests/cases/late_model.py $(VIEWS_DIR)/evb_func_slow.lib 'out_data[0]' 0.012 \
	  $(views_late_dir)/evb_func_slow.lib
	@if $(check_views_env) VIEWS_DIR=$(views_late_dir) MODE=func CORNER=slow VIEWS_SDC=$(views_sdc_func) \
	    LIB_FILES="$(views_libs_slow)" $(PNR) scripts/check_views_timing.tcl > $(views_late_dir)/timing.rpt 2>&1; \
	then echo "check_views_timing passed a model with out_data[0] 12 ps late"; exit 1; fi
	@grep -E '^FAIL +out_data\[0\] +(late|early) ' $(views_late_dir)/timing.rpt
	@test $$(grep -c '^FAIL' $(views_late_dir)/timing.rpt) -eq 2 || \
	  { grep '^FAIL' $(views_late_dir)/timing.rpt; echo "other failures than out_data[0]"; exit 1; }
	@echo "check_views_timing rejects out_data[0] 12 ps late as expected"

views-check-bad: $(PNR_DIR)/7_scan_stitch.odb
	@mkdir -p $(check_views_dir)
	@if $(check_views_env) LEF_FILE=tests/cases/views_bad.lef DESIGN_DB=$(PNR_DIR)/7_scan_stitch.odb $(PNR) \
	    scripts/check_views_lef.tcl \
	    > $(check_views_dir)/lef_bad.rpt 2>&1; then \
	  echo "check_views_lef passed tests/cases/views_bad.lef"; exit 1; \
	fi
	@for fault in 'missing: link_data\[5\]' 'out_valid (west)' 'VSS has 4 of 5' 'fab_clk on Metal3' \
	    'gate area: ahb_haddr\[10\]' 'diffusion area: out_data\[5\]'; do \
	  grep -q "^FAIL.*$$fault" $(check_views_dir)/lef_bad.rpt || \
	    { grep -E '^(ok|FAIL)' $(check_views_dir)/lef_bad.rpt; echo "no failure for $$fault"; exit 1; }; \
	done
	@grep -E '^FAIL' $(check_views_dir)/lef_bad.rpt
	@echo "check_views_lef rejects tests/cases/views_bad.lef as expected"
	@if tclsh scripts/check_views_models.tcl "func shift" "slow fast" $(views_bad_models) \
	    > $(check_views_dir)/models_bad.rpt 2>&1; then \
	  echo "check_views_models passed tests/cases/views_bad"; exit 1; \
	fi
	@for fault in 'a model for shift mode at the fast corner' \
	    'evb_func_slow.lib: fab_rst_n recovery_rising, latest rise 4.503 ns after the edge, within the bound of 4.167' \
	    'evb_func_slow.lib: mbist_en is held by case analysis and has 1 arcs' \
	    'evb_func_fast.lib: fab_rst_n removal_rising.*not ordered' \
	    'func: core_rst_n latest rise after the edge rises from slow to fast: 3.257, 3.257' \
	    'func: out_data\[0\] clock-to-output falls from slow to fast: 2.596, 2.596' \
	    'evb_shift_slow.lib: core_rst_n has recovery_rising against core_clk and removal_rising against core_clk, not' \
	    'evb_shift_slow.lib: fab_rst_n has recovery_rising against fab_clk and removal_rising against fab_clk, not' \
	    'evb_shift_slow.lib: mbist_en has hold_rising against core_clk and setup_rising against core_clk, not' \
	    'evb_shift_slow.lib: 5 pins, not the same as in evb_func_slow.lib: out_data\[0\]'; do \
	  grep -q "^FAIL.*$$fault" $(check_views_dir)/models_bad.rpt || \
	    { grep -E '^(ok|FAIL)' $(check_views_dir)/models_bad.rpt; echo "no failure for $$fault"; exit 1; }; \
	done
	@grep -E '^FAIL' $(check_views_dir)/models_bad.rpt
	@echo "check_views_models rejects tests/cases/views_bad as expected"

# The bad case of the spare cells is a small layout of two groups in tests/cases/spares_bad. Its list leaves out
# spare_g01_buf_2_0, gives spare_g00_inv_1_0 as sg13g2_inv_2 and moves spare_g00_nand2_1_1 by 4.8 um. Since the
# placement report, spare_g01_nor2_1_0 has gone from the layout, spare_g01_nand2_1_0 has moved and spare_g01_inv_1_0
# has been resized. In the netlist spare_g01_nand2_1_1/B is off its tie net, spare_g00_buf_2_0 drives a net, and the
# leaf listed for spare_g01_sdfrbpq_1_0 drives 8 registers. The list gives spare_g00_nand2_1_0 as used, but it drives
# nothing.
spares_bad := tests/cases/spares_bad

views-check-bad: views-check-spares-bad

.PHONY: views-check-spares-bad

views-check-spares-bad:
	@mkdir -p $(check_views_dir)
	@if $(call check_spares,$(spares_bad)/evb_spare_cells.csv,$(spares_bad)/final.def,$(spares_bad)/spare_cells.rpt,\
	    $(spares_bad)/evb.v,$(check_views_dir)/spares_bad.rpt); then \
	  echo "check_views_spares passed $(spares_bad)"; exit 1; \
	fi
	@for fault in 'is listed, missing: spare_g01_buf_2_0$$' \
	    'listed cells as in .*: spare_g00_inv_1_0 (sg13g2_inv_2, sg13g2_inv_1)$$' \
	    'listed locations as in .*: spare_g00_nand2_1_1 (123.84 75.60, 119.04 75.60)$$' \
	    'every placed spare cell is still in .*: spare_g01_nor2_1_0$$' \
	    'spare cells keep their placed cell: spare_g01_inv_1_0 (sg13g2_inv_1, sg13g2_inv_2)$$' \
	    'spare cells keep their placed location and orientation: spare_g01_nand2_1_0 ' \
	    'every unused spare input on a tie net of its group: spare_g01_nand2_1_1/B (u_control.count_next)$$' \
	    'every unused spare output open.*: spare_g00_buf_2_0/X (u_control.enable)$$' \
	    'listed as used.*: spare_g00_nand2_1_0 (listed u_control.spare_use, drives nothing' \
	    'spare flip-flops.*: spare_g01_sdfrbpq_1_0 (leaf clkbuf_leaf_1: 7 sinks, 8 in the netlist'; do \
	  grep -q "^FAIL.*$$fault" $(check_views_dir)/spares_bad.rpt || \
	    { grep -E '^(ok|FAIL)' $(check_views_dir)/spares_bad.rpt; echo "no failure for $$fault"; exit 1; }; \
	done
	@test "$$(grep -c '^FAIL' $(check_views_dir)/spares_bad.rpt)" = 10 || \
	  { grep -E '^FAIL' $(check_views_dir)/spares_bad.rpt; echo "other checks failed too"; exit 1; }
	@grep -E '^FAIL' $(check_views_dir)/spares_bad.rpt
	@echo "check_views_spares rejects $(spares_bad) as expected"
