# Release 1.4 adds EVICT_ERR on the metal layers of release 1.3. The RTL and testbench change is a patch that is
# applied to a copy, and the change is made on a copy of release 1.3's routed database.

# The change builds in a folder of its own, with the release 1.3 build beside it as its start.
EVICT_DIR := build/evict
BASE_PNR_DIR := build/pnr
EVICT_SRC := $(EVICT_DIR)/src
EVICT_PATCH := eco/evict_err.patch
EVICT_CONFIG := signoff/evb-evict.toml
EVICT_RTL_PACKAGE := $(EVICT_SRC)/$(RTL_PACKAGE)
EVICT_RTL_UNITS := $(addprefix $(EVICT_SRC)/,$(RTL_UNITS))
EVICT_TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/*.f tb/models/*))

.PHONY: evict-source evict-bench evict-function evict-synth evict-eco evict-layout evict-picture evict-views
.PHONY: evict-signoff evict-density evict-power-reports evict-network-report

$(STAMPS)/evict_source.sha: FORCE
	@scripts/stamp $@ $(EVICT_PATCH) $(RTL_PACKAGE) $(RTL_UNITS) $(EVICT_TB_FILES)

# the patched copy of the RTL and testbench
$(EVICT_SRC)/applied: $(STAMPS)/evict_source.sha
	rm -rf $(EVICT_SRC)
	mkdir -p $(EVICT_SRC)
	cp -r rtl tb $(EVICT_SRC)/
	patch -d $(EVICT_SRC) -p1 --no-backup-if-mismatch --quiet < $(EVICT_PATCH)
	touch $@

$(EVICT_RTL_PACKAGE) $(EVICT_RTL_UNITS): $(EVICT_SRC)/applied ;

evict-source: $(EVICT_SRC)/applied

# the testbench on the patched RTL, and with coverage and mutants
evict-bench: $(EVICT_SRC)/applied
	signoff run $(EVICT_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/evict_bench

evict-function: $(EVICT_SRC)/applied
	signoff run $(EVICT_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/evict_function

# Synthesis, layout stages, views and own checks of the change run in make again, on the patched RTL and in the
# change's own folders.
evict_make = $(MAKE) --no-print-directory BUILD=$(EVICT_DIR) PNR_DIR=$(EVICT_DIR)/pnr RTL_PACKAGE=$(EVICT_RTL_PACKAGE) \
  RTL_UNITS="$(EVICT_RTL_UNITS)" PNR_NETLIST=$(EVICT_DIR)/synth/evb.synth.v PNR_FINAL_STAGE=eco \
  SIGNOFF_CONFIG=$(EVICT_CONFIG) SIGNOFF_RUN=build/signoff/evb-evict \
  SPARE_PLACEMENT_REPORT=$(BASE_PNR_DIR)/reports/spare_cells.rpt

evict-synth: $(EVICT_SRC)/applied
	$(evict_make) synth

# the change on a copy of release 1.3's routed database
$(EVICT_DIR)/pnr/start.odb: $(BASE_PNR_DIR)/final.def
	mkdir -p $(@D)
	cp $(BASE_PNR_DIR)/final.odb $@

$(STAMPS)/pnr_evict_eco.sha: FORCE
	@scripts/stamp $@ flow/evict_eco.tcl flow/held_wires.tcl flow/corners.tcl $(pnr_common) PNR_THREADS=$(PNR_THREADS)

$(EVICT_DIR)/pnr/eco.odb: $(STAMPS)/pnr_evict_eco.sha $(EVICT_DIR)/pnr/start.odb $(BASE_PNR_DIR)/reports/scan_chains.rpt
	$(call pnr_run,flow/evict_eco.tcl,eco,$(route_env) BASE_SCAN_CHAINS=$(BASE_PNR_DIR)/reports/scan_chains.rpt)

evict-eco: $(BASE_PNR_DIR)/final.def
	$(evict_make) $(EVICT_DIR)/pnr/eco.odb

evict-layout: $(BASE_PNR_DIR)/final.def evict-synth
	$(evict_make) pnr-route

# pictures of the change: wiring that differs from release 1.3 in red over the layout, used spare cells outlined
$(EVICT_DIR)/pnr/evict_change.png: flow/evict_picture.py $(EVICT_DIR)/pnr/final.unfilled.gds $(BASE_PNR_DIR)/final.unfilled.gds
	$(KLAYOUT) -r flow/evict_picture.py -rd eco_report=$(EVICT_DIR)/pnr/reports/eco.rpt \
	  -rd after_gds=$(EVICT_DIR)/pnr/final.unfilled.gds -rd before_gds=$(BASE_PNR_DIR)/final.unfilled.gds \
	  -rd picture_path=$@ -rd zoom_path=$(EVICT_DIR)/pnr/evict_change_zoom.png > $(EVICT_DIR)/pnr/logs/evict_picture.log 2>&1 || \
	  { tail -n 20 $(EVICT_DIR)/pnr/logs/evict_picture.log; exit 1; }

evict-picture: evict-layout
	$(MAKE) --no-print-directory $(EVICT_DIR)/pnr/evict_change.png

# release 1.4's views, sign-off and own checks, with their failing cases and the views' read-back
evict-views: evict-layout
	$(evict_make) views

evict-signoff: evict-views evict-picture evict-base evict-masks
	status=0; \
	signoff run $(EVICT_CONFIG) -D rules=$(DRC_RULES) --out build/signoff/evb-evict $(SIGNOFF_FLAGS) || status=1; \
	$(evict_make) -k checks check-cases views-check || status=1; \
	exit $$status

# the kit's density rules on release 1.4's GDS, as for release 1.3
evict-density: evict-layout
	signoff run signoff/evb-evict-density.toml --only lock,drc --out build/signoff/evb-evict-density

# power, grid and network reports of release 1.4, from its sign-off run. The tree-repair stage, which the network
# report compares with the final layout, is release 1.3's.
evict-power-reports: evict-layout
	$(evict_make) power-reports

evict-network-report: evict-layout $(BASE_PNR_DIR)/final.def
	cp $(BASE_PNR_DIR)/11_tree_repair.odb $(EVICT_DIR)/pnr/11_tree_repair.odb
	$(evict_make) network-report NETWORK_SIGNOFF=build/signoff/evb-evict NETWORK_RUN=$(NETWORK_RUN)
