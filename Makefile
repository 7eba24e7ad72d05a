# layouts repeat exactly only at a fixed thread count; run 022 was built at five
THREADS ?= 5
SIGNOFF_CORES ?= 8

include flow/flow.mk
include eco/eco.mk
include scripts/checks.mk
include scripts/analysis.mk
include scripts/handoff.mk
include tests/mutants/mutants.mk

levels := filter_bank skua_rs

# fast checks on every landing, for the frozen design and for its ECO
ci: ci-function ci-place ci-equivalence ci-early mutant-proofs mutant-proofs-faults eco-ci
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

# the ECO's function at both levels, its reset structure, and its partition
# through placement
eco-ci: eco-source
	signoff run signoff/eco/filter_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/filter_bank-eco-function
	signoff run signoff/eco/skua_rs.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/skua_rs-eco-function
	$(eco_make) reset-structure
	$(MAKE) reset-structure-faults
	$(eco_make) ci-place ci-equivalence
	$(eco_make) skua_rs-synth
	signoff run signoff/eco/filter_bank.toml -j $(SIGNOFF_CORES) --early $(ECO_BUILD)/filter_bank/place.def --out $(BUILD)/ci/filter_bank-eco-early
	signoff run signoff/eco/skua_rs.toml -j $(SIGNOFF_CORES) --early $(ECO_BUILD)/skua_rs/synth/netlist.v --out $(BUILD)/ci/skua_rs-eco-early

# protocol and pipeline models, outside CI
model:
	$(MAKE) -C model

# every level from the RTL to GDS, then the sign-off command and own scripts;
# every step runs, and the target fails if any of them failed. The small
# hand-off views are built before each sign-off run, whose rebuilt check
# compares them with the committed ones.
own_checks := $(BUILD)/filter_bank/place.check $(BUILD)/skua_rs/place.check \
  $(BUILD)/filter_bank/abstract/filter_bank.lef scan-check-filter_bank scan-check-skua_rs reset-check \
  strips-check flat-timing clock-skew rc-correlation-filter_bank rc-correlation-skua_rs \
  stage-margins-filter_bank stage-margins-skua_rs hold-buffers strip-coupling tech-lists-check \
  checks-faults checks-faults-skua_rs tech-lists-faults handoff handoff-check handoff-faults \
  mutant-proofs mutant-proofs-faults

# the ECO's layouts get the frozen levels' layout, timing and hand-off checks;
# the checks' bad-input cases, the cell-list check, the strip coupling study
# and the frozen RTL's mutant proofs are not repeated
eco_own_checks := $(ECO_BUILD)/filter_bank/place.check $(ECO_BUILD)/skua_rs/place.check \
  $(ECO_BUILD)/filter_bank/abstract/filter_bank.lef scan-check-filter_bank scan-check-skua_rs reset-check \
  strips-check flat-timing clock-skew rc-correlation-filter_bank rc-correlation-skua_rs \
  stage-margins-filter_bank stage-margins-skua_rs hold-buffers reset-structure reset-structure-faults \
  handoff handoff-check

# make signoff builds the frozen levels and the ECO's side by side, each in
# its own build folder, where the steps that run make follow one another.
# Sign-off runs start as soon as their layouts stand; the ECO's runs compare
# with the frozen final layouts and so wait for those too, and the own
# scripts read the sign-off's extraction and so come last. A failed step is
# written to $(signoff_failed) and the others go on; the target fails at the
# end if any step failed. Each step's make runs alone (-j1), as every build
# has run so far.
signoff_failed = $(BUILD)/signoff.failed
signoff_note = { echo "$(1)" >> $(signoff_failed); echo "signoff: $(1) failed"; }

signoff:
	rm -rf $(BUILD)/filter_bank $(BUILD)/skua_rs $(HANDOFF_DIR) $(ECO_BUILD)/filter_bank $(ECO_BUILD)/skua_rs \
	  $(ECO_BUILD)/handoff $(signoff_failed)
	$(MAKE) -k -j4 signoff-frozen-checks signoff-eco-checks || $(call signoff_note,make signoff steps)
	@if [ -s $(signoff_failed) ]; then echo "signoff: failed steps:"; cat $(signoff_failed); exit 1; fi
	@echo "signoff: every step passed"

signoff-frozen-filter_bank:
	$(MAKE) -j1 filter_bank-final || { $(call signoff_note,filter_bank-final); exit 1; }
	$(MAKE) -j1 handoff-views-filter_bank || $(call signoff_note,handoff-views-filter_bank)

signoff-frozen-skua_rs: signoff-frozen-filter_bank
	$(MAKE) -j1 skua_rs-final || { $(call signoff_note,skua_rs-final); exit 1; }
	$(MAKE) -j1 handoff-views-skua_rs || $(call signoff_note,handoff-views-skua_rs)

signoff-frozen-run-filter_bank: signoff-frozen-filter_bank
	signoff run signoff/filter_bank.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/filter_bank || $(call signoff_note,signoff filter_bank)

signoff-frozen-run-skua_rs: signoff-frozen-skua_rs
	signoff run signoff/skua_rs.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/skua_rs || $(call signoff_note,signoff skua_rs)

signoff-frozen-checks: signoff-frozen-run-filter_bank signoff-frozen-run-skua_rs
	@for target in $(own_checks); do $(MAKE) -j1 $$target || $(call signoff_note,$$target); done

signoff-eco-filter_bank:
	$(MAKE) -j1 eco-filter_bank-final || { $(call signoff_note,eco filter_bank-final); exit 1; }
	$(eco_make) -j1 handoff-views-filter_bank || $(call signoff_note,eco handoff-views-filter_bank)

signoff-eco-skua_rs: signoff-eco-filter_bank
	$(MAKE) -j1 eco-skua_rs-final || { $(call signoff_note,eco skua_rs-final); exit 1; }
	$(eco_make) -j1 handoff-views-skua_rs || $(call signoff_note,eco handoff-views-skua_rs)

signoff-eco-run-filter_bank: signoff-eco-filter_bank signoff-frozen-filter_bank
	signoff run signoff/eco/filter_bank.toml -j $(SIGNOFF_CORES) --out $(ECO_BUILD)/signoff/filter_bank || $(call signoff_note,signoff eco filter_bank)

signoff-eco-run-skua_rs: signoff-eco-skua_rs signoff-frozen-skua_rs
	signoff run signoff/eco/skua_rs.toml -j $(SIGNOFF_CORES) --out $(ECO_BUILD)/signoff/skua_rs || $(call signoff_note,signoff eco skua_rs)

signoff-eco-checks: signoff-eco-run-filter_bank signoff-eco-run-skua_rs
	@for target in $(eco_own_checks); do $(eco_make) -j1 $$target || $(call signoff_note,eco $$target); done

# pictures for the documents, drawn from the final layouts and committed. The
# cells only show at 0.25 um a pixel or finer, so the top is drawn at that
# scale, halved, and given its partitions' names drawn at the halved scale.
picture_comment = -set comment "generated by make $(if $(PICTURE_SUFFIX),eco-pictures PICTURE_SUFFIX=$(PICTURE_SUFFIX),pictures) (flow/common/picture.tcl)"
# the ECO's pictures: make eco-pictures PICTURE_SUFFIX=_eco
PICTURE_SUFFIX ?=

pictures:
	@mkdir -p $(BUILD)/pictures
	LEVEL=filter_bank BUILD_DIR=$(BUILD)/filter_bank TECH_DIR=$(BUILD)/tech EXTRA_LEF="" STAGE=final/final \
	  RESOLUTION=0.25 PICTURE=$(BUILD)/pictures/filter_bank.png $(picture_command) flow/common/picture.tcl
	convert $(BUILD)/pictures/filter_bank.png $(picture_comment) doc/images/filter_bank$(PICTURE_SUFFIX).png
	LEVEL=skua_rs BUILD_DIR=$(BUILD)/skua_rs TECH_DIR=$(BUILD)/tech EXTRA_LEF="$(extra_lef_skua_rs)" STAGE=final/final \
	  RESOLUTION=0.25 PICTURE=$(BUILD)/pictures/skua_rs.png LABELS=$(BUILD)/pictures/skua_rs.labels.png \
	  LABEL_RESOLUTION=0.5 $(picture_command) flow/common/picture.tcl
	convert $(BUILD)/pictures/skua_rs.png -filter Box \
	  -resize "$$(identify -format %wx%h $(BUILD)/pictures/skua_rs.labels.png)!" \
	  \( $(BUILD)/pictures/skua_rs.labels.png -fuzz 25% -fill none +opaque yellow -fill '#0a1e50' -opaque yellow \) \
	  -composite $(picture_comment) doc/images/skua_rs$(PICTURE_SUFFIX).png

.PHONY: ci ci-function ci-place ci-equivalence ci-early eco-ci model signoff pictures \
  signoff-frozen-filter_bank signoff-frozen-skua_rs signoff-frozen-run-filter_bank signoff-frozen-run-skua_rs \
  signoff-frozen-checks signoff-eco-filter_bank signoff-eco-skua_rs signoff-eco-run-filter_bank \
  signoff-eco-run-skua_rs signoff-eco-checks
