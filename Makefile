# Every result is rebuilt from committed files. A stage is redone when the content of its inputs changes:
# each stage depends on a digest under build/stamps that scripts/stamp rewrites only on a change.

BUILD := build

# installed kit and flow platform, where the environment does not name them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

THREADS ?= 4
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/evb.toml
# e.g. --record, to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
# DRC rules of the whole sign-off: main, or all for the kit's extra rules as well
DRC_RULES ?= main
ifneq ($(filter-out main all,$(DRC_RULES)),)
$(error DRC_RULES must be main or all)
endif

# FRAG_BLOCKS=16, 32 or 64 builds a synthesis trial with that many blocks per link in a folder of its own
FRAG_BLOCKS ?=
ifneq ($(filter-out 16 32 64,$(FRAG_BLOCKS)),)
$(error FRAG_BLOCKS must be 16, 32 or 64)
endif
VARIANT := $(if $(FRAG_BLOCKS),frag$(FRAG_BLOCKS))

CONSTRAINTS := $(wildcard constraints/*.sdc)
RTL_PACKAGE := rtl/evb_pkg.sv
RTL_UNITS := $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

# synthesis
SYNTH_DIR := $(BUILD)/synth$(if $(VARIANT),/$(VARIANT))
SYNTH_NETLIST := $(SYNTH_DIR)/evb.synth.v
SYNTH_SDC := constraints/evb_func.sdc
SYNTH_PACKAGE := $(if $(VARIANT),$(SYNTH_DIR)/evb_pkg.sv,$(RTL_PACKAGE))
SYNTH_SOURCES := $(SYNTH_PACKAGE) $(RTL_UNITS)
SYNTH_STAMP := $(STAMPS)/synth$(if $(VARIANT),_$(VARIANT)).sha

# equivalence of the synthesized netlist with the RTL, or of a later netlist given as EQUIV_NETLIST
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(BUILD)/equiv/$(basename $(notdir $(EQUIV_NETLIST)))$(if $(VARIANT),-$(VARIANT))
EQUIV_REMOVED_PORTS ?= $(if $(filter $(SYNTH_NETLIST),$(EQUIV_NETLIST)),,scan_out)

.PHONY: all ci ci-function ci-layout bench synth equiv equiv-stitched early model signoff signoff-density clean FORCE

all: pnr-place

synth: $(SYNTH_NETLIST)

$(SYNTH_STAMP): FORCE
	@scripts/stamp $@ $(RTL_PACKAGE) $(RTL_UNITS) $(CONSTRAINTS) tools/synth.tcl FRAG_BLOCKS=$(FRAG_BLOCKS)

$(SYNTH_DIR)/evb_pkg.sv: $(SYNTH_STAMP)
	mkdir -p $(@D)
	sed -E 's/(localparam int FRAG_BLOCKS = )[0-9]+;/\1$(FRAG_BLOCKS);/' $(RTL_PACKAGE) > $@
	grep -q 'localparam int FRAG_BLOCKS = $(FRAG_BLOCKS);' $@

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include scripts/placed.mk

# function: lock, design description and the testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# the scan-stitched netlist after global placement against the RTL
equiv-stitched: $(PNR_DIR)/7_scan_stitch.odb
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/7_scan_stitch.v

# constraints and taps of the placed design in every mode and corner
early: $(PNR_DIR)/7_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/7_scan_stitch.def --out $(BUILD)/signoff/early

# protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

# the whole sign-off from a clean checkout: layout to GDS and the hand-off views, the sign-off command, then
# the own checks, their failing cases and the views' read-back
signoff: pnr-route views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D rules=$(DRC_RULES) --out $(BUILD)/signoff/evb $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks check-cases views-check views-check-timing-bad || status=1; \
	exit $$status

# The kit's density rules on the same GDS, in a variant of their own: their windows and TopMetal2 are the chip's.
signoff-density: pnr-gds
	signoff run signoff/evb-density.toml --only lock,drc --out $(BUILD)/signoff/evb-density

# the test command of the README
ci: ci-function ci-layout

ci-function: check-assertions-bad
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

ci-layout: pnr-ci check-floorplan-bad views-check-bad equiv-stitched early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/pnr $(BUILD)/signoff $(STAMPS)
