# Release 1.4 adds EVICT_ERR on the metal layers of release 1.3. The RTL and testbench change is a patch that is
# applied to a copy, and the change is made on a copy of release 1.3's routed database.

EVICT_DIR := $(BUILD)/evict
EVICT_SRC := $(EVICT_DIR)/src
EVICT_PATCH := eco/evict_err.patch
EVICT_CONFIG := signoff/evb-evict.toml
EVICT_RTL_PACKAGE := $(EVICT_SRC)/$(RTL_PACKAGE)
EVICT_RTL_UNITS := $(addprefix $(EVICT_SRC)/,$(RTL_UNITS))
EVICT_TB_FILES := $(sort $(wildcard tb/*.sv tb/*.svh tb/*.f tb/models/*))

.PHONY: evict-source evict-bench evict-function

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
