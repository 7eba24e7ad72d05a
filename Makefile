THREADS ?= 8
SIGNOFF_CORES ?= 8

include flow/flow.mk
include scripts/checks.mk
include scripts/analysis.mk

levels := filter_bank skua_rs

# fast checks on every landing
ci: ci-function ci-place ci-equivalence ci-early
	@echo "ci: all steps done"

ci-function:
	signoff run signoff/filter_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/ci/filter_bank-function
	signoff run signoff/skua_rs.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(BUILD)/ci/skua_rs-function

ci-place: filter_bank-place
	$(MAKE) filter_bank-picture

ci-equivalence: $(BUILD)/filter_bank/equivalence.ok

ci-early: filter_bank-place skua_rs-synth
	signoff run signoff/filter_bank.toml -j $(SIGNOFF_CORES) --early $(BUILD)/filter_bank/place.def --out $(BUILD)/ci/filter_bank-early
	signoff run signoff/skua_rs.toml -j $(SIGNOFF_CORES) --early $(BUILD)/skua_rs/synth/netlist.v --out $(BUILD)/ci/skua_rs-early

# protocol and pipeline models, outside CI
model:
	$(MAKE) -C model

# every level from the RTL to GDS, then the sign-off command and own scripts
signoff:
	rm -rf $(BUILD)/filter_bank $(BUILD)/skua_rs
	$(MAKE) filter_bank-final
	signoff run signoff/filter_bank.toml -j $(SIGNOFF_CORES)
	$(MAKE) skua_rs-final
	signoff run signoff/skua_rs.toml -j $(SIGNOFF_CORES)

.PHONY: ci ci-function ci-place ci-equivalence ci-early model signoff
