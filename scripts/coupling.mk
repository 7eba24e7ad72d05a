# coupling between the top's wires in a partition's strip and the
# partition's wiring, from a flat extraction of the two levels there; the
# layouts, views and sign-off output are read from COUPLING_RUN, a build
# folder (make strip-coupling COUPLING_RUN=/var/cache/skua-rs/run018)
COUPLING_RUN ?= $(BUILD)
COUPLING_INSTANCE ?= u_bank0
# the extraction runs in OpenROAD, as sign-off's does (tools/README.rst)
COUPLING_EXTRACTOR ?= openroad -no_splash -exit -threads 1

coupling_levels = --top-def $(COUPLING_RUN)/skua_rs/final/final.def --block-def $(COUPLING_RUN)/filter_bank/final/final.def \
  --block-lef $(COUPLING_RUN)/filter_bank/views/filter_bank.lef \
  --top-spef $(COUPLING_RUN)/signoff/skua_rs/parasitics/{CORNER}.spef \
  --block-spef $(COUPLING_RUN)/signoff/filter_bank/parasitics/{CORNER}.spef \
  --top-netlist $(COUPLING_RUN)/signoff/skua_rs/layout/final.v --block-netlist $(COUPLING_RUN)/signoff/filter_bank/layout/final.v \
  --top-liberty slow=$(COUPLING_RUN)/filter_bank/views/filter_bank_slow.lib fast=$(COUPLING_RUN)/filter_bank/views/filter_bank_fast.lib
coupling_tech = --lef-list $(BUILD)/tech/lef.txt --rules $(analysis_platform)/rcx_patterns.rules \
  --platform-rc $(analysis_platform)/setRC.tcl --liberty slow=$(BUILD)/tech/liberty_ss.txt fast=$(BUILD)/tech/liberty_ff.txt \
  --extractor "$(COUPLING_EXTRACTOR)" $(analysis_session)

strip-coupling: $(BUILD)/tech/liberty_ss.txt
	python3 scripts/strip_coupling.py $(coupling_levels) $(coupling_tech) --instance $(COUPLING_INSTANCE) \
	  --out $(ANALYSIS_DIR)/coupling

coupling_cases := tests/cases/coupling

toy_coupling = $(coupling_tech) --block-def $(coupling_cases)/toy_bank.def --block-lef $(coupling_cases)/toy_bank.lef \
  --config $(coupling_cases)/toy_config.tcl --top-spef $(coupling_cases)/toy_top.spef --block-spef $(coupling_cases)/toy_bank.spef

# the toy's top wire runs south of the strip; the toy's reference has one
# capacitance 10% above what the extraction gives
coupling-faults: $(BUILD)/tech/liberty_ss.txt
	$(call analysis_expect_failure,coupling_empty_strip,python3 scripts/strip_coupling.py $(toy_coupling) \
	  --top-def $(coupling_cases)/toy_top_south.def --out $(ANALYSIS_DIR)/faults/coupling_empty_strip,\
	  "FAIL no wire of toy_top in the strip of u_bank0")
	$(call analysis_expect_failure,coupling_reference,python3 scripts/strip_coupling.py $(toy_coupling) \
	  --top-def $(coupling_cases)/toy_top_strip.def --out $(ANALYSIS_DIR)/faults/coupling_reference,\
	  "FAIL toy_top: the extraction alone does not repeat the reference" "over_bank has 2.6962 fF against 2.8310 fF")

analysis-faults: coupling-faults

.PHONY: strip-coupling coupling-faults
