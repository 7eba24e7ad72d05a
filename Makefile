THREADS ?= 8
SIGNOFF_CORES ?= 8

include flow/flow.mk
include scripts/checks.mk
include scripts/analysis.mk
include scripts/handoff.mk

levels := filter_bank skua_rs

# fast checks on every landing
ci: ci-function ci-place ci-equivalence ci-early
	@echo "ci: all steps done"

ci-function:
	signoff run signoff/filter_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/filter_bank-function
	signoff run signoff/skua_rs.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/skua_rs-function

ci-place: filter_bank-place
	$(MAKE) filter_bank-picture
	$(MAKE) scan-check-filter_bank SCAN_STAGE=place

ci-equivalence: $(BUILD)/filter_bank/equivalence.ok

ci-early: filter_bank-place skua_rs-synth
	signoff run signoff/filter_bank.toml -j $(SIGNOFF_CORES) --early $(BUILD)/filter_bank/place.def --out $(BUILD)/ci/filter_bank-early
	signoff run signoff/skua_rs.toml -j $(SIGNOFF_CORES) --early $(BUILD)/skua_rs/synth/netlist.v --out $(BUILD)/ci/skua_rs-early

# protocol and pipeline models, outside CI
model:
	$(MAKE) -C model

# every level from the RTL to GDS, then the sign-off command and own scripts;
# every step runs, and the target fails if any of them failed. The small
# hand-off views are built before each sign-off run, whose rebuilt check
# compares them with the committed ones.
own_checks := $(BUILD)/filter_bank/place.check $(BUILD)/skua_rs/place.check \
  $(BUILD)/filter_bank/abstract/filter_bank.lef scan-check-filter_bank scan-check-skua_rs reset-check \
  flat-timing clock-skew rc-correlation-filter_bank rc-correlation-skua_rs \
  stage-margins-filter_bank stage-margins-skua_rs checks-faults checks-faults-skua_rs \
  handoff handoff-check handoff-faults

signoff:
	rm -rf $(BUILD)/filter_bank $(BUILD)/skua_rs $(HANDOFF_DIR)
	$(MAKE) filter_bank-final
	@status=0; \
	$(MAKE) handoff-views-filter_bank || status=1; \
	signoff run signoff/filter_bank.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/filter_bank || status=1; \
	$(MAKE) skua_rs-final || status=1; \
	$(MAKE) handoff-views-skua_rs || status=1; \
	signoff run signoff/skua_rs.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/skua_rs || status=1; \
	for target in $(own_checks); do $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; done; \
	exit $$status

# pictures for the documents, drawn coarse from the layouts and committed
pictures:
	LEVEL=filter_bank BUILD_DIR=$(BUILD)/filter_bank TECH_DIR=$(BUILD)/tech EXTRA_LEF="" STAGE=final/final \
	  RESOLUTION=0.25 PICTURE=doc/images/filter_bank.png $(picture_command) flow/common/picture.tcl
	LEVEL=skua_rs BUILD_DIR=$(BUILD)/skua_rs TECH_DIR=$(BUILD)/tech EXTRA_LEF="$(extra_lef_skua_rs)" STAGE=final/final \
	  RESOLUTION=0.5 PICTURE=doc/images/skua_rs.png $(picture_command) flow/common/picture.tcl

.PHONY: ci ci-function ci-place ci-equivalence ci-early model signoff pictures
