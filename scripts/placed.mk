# Workload power of a placed stage, in the router's engine on placement estimates and in the sign-off's power
# step on the stage's DEF, by cell class, register group and macro. PLACED_BUILD may be another checkout's build,
# which is only read, and PLACED_NAME then names its results here.
PLACED_BUILD ?= $(BUILD)
PLACED_STAGE ?= 11_tree_repair
PLACED_NAME ?= $(if $(filter $(BUILD),$(PLACED_BUILD)),own)
placed_tag = $(PLACED_NAME)-$(PLACED_STAGE)
placed_dir = $(CHECKS_DIR)/placed/$(placed_tag)
placed_db = $(PLACED_BUILD)/pnr/$(PLACED_STAGE).odb
placed_def = $(PLACED_BUILD)/pnr/$(PLACED_STAGE).def
placed_netlist = $(placed_dir)/evb.v
# the workload's activity on the stage's netlist, unless a SAIF is named
PLACED_SAIF ?= $(placed_dir)/workload.saif
PLACED_SIGNOFF ?= $(BUILD)/signoff/placed-$(placed_tag)
placed_signoff_config := signoff/evb-placed.toml
# The sign-off's power step extracts the layout's wires and stops on a stage before routing ("extraction found no
# routed net", on the reference's 11_tree_repair), so by default the report gives the router's engine alone. yes
# runs the step on the stage's DEF and adds its columns.
PLACED_SIGNOFF_POWER ?= no

ifneq ($(filter placed-%,$(MAKECMDGOALS)),)
ifeq ($(PLACED_NAME),)
$(error PLACED_NAME must name the results of $(PLACED_BUILD))
endif
ifneq ($(filter-out yes no,$(PLACED_SIGNOFF_POWER)),)
$(error PLACED_SIGNOFF_POWER must be yes or no)
endif
endif

.PHONY: placed-power placed-signoff

# a stage's DEF is written with its database
ifneq ($(PLACED_STAGE),final)
$(placed_def): $(placed_db) ;
endif

$(placed_netlist): $(placed_db) scripts/placed_netlist.tcl
	$(pnr_tools)
	@mkdir -p $(@D)
	@$(pnr_env) FLOW_SETTINGS=flow/settings.tcl PLACED_DB=$(placed_db) PLACED_NETLIST=$@ $(PNR) \
	  scripts/placed_netlist.tcl > $(placed_dir)/netlist.log 2>&1 || { tail -n 20 $(placed_dir)/netlist.log; exit 1; }

$(placed_dir)/workload.saif: $(placed_netlist) $(check_workload_bench)
	$(call check_workload,$(placed_netlist),$@)

# A whole sign-off run takes most of the machine's memory, so the power step does not start beside one. The
# sign-off empties its folder on every run, so a failed run leaves no table behind.
$(PLACED_SIGNOFF)/power/instances.tsv: $(placed_def) $(placed_signoff_config)
	@mkdir -p $(placed_dir)
	@if pgrep -fa "signoff run" | grep -v -e --only -e --early; then \
	  echo "a whole sign-off run is under way: run the sign-off's power step after it"; exit 1; fi
	signoff run $(placed_signoff_config) -D def=$(placed_def) --only power --out $(PLACED_SIGNOFF) \
	  > $(placed_dir)/signoff.log 2>&1; status=$$?; tail -n 5 $(placed_dir)/signoff.log; \
	  test $$status = 0 && test -s $@ || { echo "the sign-off's power step gave no table on $(placed_def)"; exit 1; }

placed-signoff: $(PLACED_SIGNOFF)/power/instances.tsv

placed_signoff_table = $(if $(filter yes,$(PLACED_SIGNOFF_POWER)),$(PLACED_SIGNOFF)/power/instances.tsv)

placed-power: $(PLACED_SAIF) $(placed_db) $(placed_signoff_table)
	$(pnr_tools)
	@mkdir -p $(placed_dir)
	@rm -f $(placed_dir)/[0-9]_*.txt $(placed_dir)/classes.tsv $(placed_dir)/inputs.txt
	@THREADS=$(THREADS) NETWORK_SDC=constraints/evb_func.sdc NETWORK_DIR=$(placed_dir) NETWORK_DB=$(placed_db) \
	  NETWORK_LIBS="$(network_power_libs)" SAIF_FILE=$(PLACED_SAIF) SIGNOFF_TABLE=$(placed_signoff_table) \
	  $(PNR) scripts/network_classes.tcl > $(placed_dir)/classes.log 2>&1 || { tail -n 20 $(placed_dir)/classes.log; exit 1; }
	@cat $(placed_dir)/5_power.txt $(placed_dir)/7_registers.txt $(placed_dir)/8_macros.txt
