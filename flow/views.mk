# hand-off views from the final database
VIEWS_DIR ?= $(PNR_DIR)/views
VIEWS_SDC := constraints/evb_views.sdc
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift mbist
PYTHON_EXE ?= python3

views_libs_slow = $(pnr_slow_libs)
views_libs_typ = $(pnr_platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(pnr_macros),$(pnr_kit)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
views_libs_fast = $(pnr_fast_libs)

views_files = evb.gds evb.lef evb.v evb_pg.v $(foreach corner,$(VIEWS_CORNERS),evb_$(corner).lib evb_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),evb_$(mode).sdc)
views_env = VIEWS_DIR=$(VIEWS_DIR)

$(STAMPS)/views_%.sha: FORCE
	@scripts/stamp $@ flow/$*.tcl $(pnr_common) PNR_THREADS=$(PNR_THREADS)

$(VIEWS_DIR)/evb.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/evb.lef: $(STAMPS)/views_abstract.sha $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	$(call pnr_run,flow/abstract.tcl,views_abstract,$(views_env))

$(VIEWS_DIR)/evb.v $(VIEWS_DIR)/evb_pg.v: $(VIEWS_DIR)/evb.lef ;

$(VIEWS_DIR)/evb_%.lib: $(STAMPS)/views_timing_model.sha $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	$(call pnr_run,flow/timing_model.tcl,views_timing_$*,$(views_env) CORNER=$* VIEWS_SDC=$(VIEWS_SDC) \
	  LIB_FILES="$(views_libs_$*)")

# The final stage writes the extracted wires at every corner of the sign-off.
$(VIEWS_DIR)/evb_%.spef: $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/parasitics/$*.spef $@

$(VIEWS_DIR)/evb_%.sdc: flow/views_sdc.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	tclsh flow/views_sdc.tcl constraints/evb_$*.sdc $@

# read-back
check_views_dir = $(PNR_DIR)/reports/views
check_views_env = $(pnr_env) $(views_env) FLOW_SETTINGS=flow/settings.tcl VIEWS_SDC=$(VIEWS_SDC) \
  SLOW_LIB_FILES="$(views_libs_slow)"
# session, report, further environment
check_views_run = $(check_views_env) $(3) $(PNR) $(1) > $(2) 2>&1; status=$$?; grep -E '^(ok|FAIL|note|check_)' $(2); \
  exit $$status

.PHONY: views views-check views-check-lef views-check-timing views-check-sdc views-check-gds views-check-bad

views: $(addprefix $(VIEWS_DIR)/,$(views_files))
	@cd $(VIEWS_DIR) && ls -l $(views_files)

views-check: views
	@mkdir -p $(check_views_dir)
	@status=0; \
	for part in lef timing sdc gds; do $(MAKE) --no-print-directory views-check-$$part || status=1; done; \
	cat $(check_views_dir)/lef.rpt $(check_views_dir)/timing.rpt $(check_views_dir)/sdc_*.rpt $(check_views_dir)/gds.rpt | \
	  grep -E '^(ok|FAIL)' > $(check_views_dir)/summary.rpt; \
	echo "views: $$(grep -c '^ok' $(check_views_dir)/summary.rpt) checks passed," \
	  "$$(grep -c '^FAIL' $(check_views_dir)/summary.rpt) failed"; \
	exit $$status

views-check-lef:
	@mkdir -p $(check_views_dir)
	@$(call check_views_run,scripts/check_views_lef.tcl,$(check_views_dir)/lef.rpt,LEF_FILE=$(VIEWS_DIR)/evb.lef \
	  DESIGN_DB=$(PNR_DIR)/final.odb)

views-check-timing:
	@mkdir -p $(check_views_dir)
	@$(call check_views_run,scripts/check_views_timing.tcl,$(check_views_dir)/timing.rpt)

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

# The bad case drops link_data[5], moves out_valid to the west edge, gives VSS four pins, lays an
# obstruction over fab_clk, and leaves out the gate area of ahb_haddr[10] and the diffusion area of
# out_data[5]. The check must fail, and for those reasons. Pins and supply pins are fixed
# before placement, so the stitched database serves as the design and CI can run the case.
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
