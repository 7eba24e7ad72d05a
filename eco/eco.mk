# ECO after the RTL freeze. The frozen sources and scripts stay as they are,
# so make still rebuilds the frozen layouts in $(BUILD). The ECO's RTL and
# testbench changes are patches, applied in name order to a copy of rtl/, tb/
# and models/, and both levels are laid out again from that copy in
# $(ECO_BUILD) with the same flow.
ECO_BUILD ?= $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/src
eco_patches := $(sort $(wildcard eco/*.patch))
eco_copied := $(shell find rtl tb models -type f 2>/dev/null)
# the top keeps the frozen strips (5 rows south, 8 north; its floorplan log)
# and widens its core by a column of 8.64 um at each side for the ring buses'
# copy chains (run 033); both levels keep their signal pins where the frozen
# hand-off views have them, the top's moved east with its west column; the
# top's reset trees stay as placement built them from the tree stage on
eco_strip_rows := 5 8
# the run and layout commits that the ECO's committed views in views/eco/ are of
eco_handoff := HANDOFF_RUN_filter_bank=029 HANDOFF_LAYOUT_COMMIT_filter_bank=90e7075 \
  HANDOFF_RUN_skua_rs=036 HANDOFF_LAYOUT_COMMIT_skua_rs=f779c3b HANDOFF_VIEWS_TARGET=eco-handoff-views
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SOURCE=$(ECO_SOURCE)/ STRIP_ROWS_skua_rs="$(eco_strip_rows)" \
  KEEP_PINS_filter_bank=views/filter_bank/filter_bank.lef KEEP_PINS_skua_rs=views/skua_rs/skua_rs.lef SCAN_OUT_FIXED_skua_rs=1 CHAIN_COLUMNS_skua_rs=8.64 KEEP_RESET_TREES_skua_rs=1 GRT_DESIGN_MARGIN_filter_bank=30 \
  DESIGN_skua_rs=eco/design.json DESIGN_filter_bank=eco/filter_bank.json $(eco_handoff)

# the copy is made anew whenever the list or the content of the patches or of
# a frozen source changes; the stages after it rerun only where the content of
# their inputs moved
$(ECO_BUILD)/source.sha: FORCE
	@$(call content_stamp,$@,$(eco_patches) $(eco_copied),$(eco_patches))

$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.sha
	@echo "eco: patching a copy of the sources"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb models $(ECO_SOURCE)/
	@for patch in $(eco_patches); do \
	  patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@touch $@

eco-source: $(ECO_SOURCE)/applied

# the ECO's small hand-off views, built from its final layouts and committed
# in views/eco/; its sign-off's rebuilt check compares the two
eco-handoff-views: eco-source
	$(eco_make) handoff-views-filter_bank handoff-views-skua_rs
	@for level in filter_bank skua_rs; do \
	  mkdir -p views/eco/$$level && rm -f views/eco/$$level/*.lef views/eco/$$level/*.lib views/eco/$$level/*.sdc && \
	  cp $(ECO_BUILD)/handoff/$$level/$$level.lef $(ECO_BUILD)/handoff/$$level/$${level}_*.lib \
	    $(ECO_BUILD)/handoff/$$level/$$level.*.*.sdc views/eco/$$level/ && \
	  ls -l views/eco/$$level; done

# levels of the ECO, through the same rules as the frozen levels
eco-%: eco-source
	$(eco_make) $*

.PHONY: eco-source eco-handoff-views
