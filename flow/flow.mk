include tools/tools.mk

BUILD ?= build
# PUT_ENTRIES comes from the RTL's own default; set it here only to size the
# partition by trial, never for the hardened block
PUT_ENTRIES ?=
SDC_filter_bank ?= constraints/filter_bank.func.sdc
SDC_skua_rs ?= constraints/skua_rs.func.sdc
VIEW_SDC_filter_bank ?= constraints/filter_bank.views.sdc

# a stage runs again when the content of its inputs changes, not their dates:
# each stage depends on a stamp that holds a hash of its inputs and is only
# rewritten when that hash moves
content_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).files && echo '$(3)' >> $(1).files && \
  sha256sum < $(1).files > $(1).new && if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# the sources are read from the checkout, or from the ECO's patched copy
SOURCE ?=
rtl_common := $(SOURCE)rtl/common/skua_pkg.sv $(filter-out $(SOURCE)rtl/common/skua_pkg.sv,$(sort $(wildcard $(SOURCE)rtl/common/*.sv)))
rtl_filter_bank := $(rtl_common) $(sort $(wildcard $(SOURCE)rtl/bank/*.sv))
rtl_skua_rs := $(rtl_filter_bank) $(sort $(wildcard $(SOURCE)rtl/top/*.sv))

parameters_filter_bank := $(if $(PUT_ENTRIES),PUT_ENTRIES=$(PUT_ENTRIES))
parameters_skua_rs :=
blackboxes_filter_bank :=
blackboxes_skua_rs := filter_bank
keep_filter_bank :=
keep_skua_rs := injection_point

tech_files := $(BUILD)/tech/tech.tcl $(BUILD)/tech/dont_use.txt $(BUILD)/tech/dont_use_synth.txt \
  $(BUILD)/tech/liberty_ss.txt $(BUILD)/tech/lef.txt

layout_common := flow/common/setup.tcl flow/common/report.tcl
constraint_files := $(sort $(wildcard constraints/*.sdc))

# partition views that the top reads as a macro
abstract_lef := $(BUILD)/filter_bank/abstract/filter_bank.lef
abstract_lib := $(BUILD)/filter_bank/abstract/filter_bank.lib
extra_lef_filter_bank :=
extra_lib_filter_bank :=
extra_lib_fast_filter_bank :=
# the top reads the routed partition's views, one Liberty a corner
extra_lef_skua_rs := $(BUILD)/filter_bank/views/filter_bank.lef
extra_lib_skua_rs := $(BUILD)/filter_bank/views/filter_bank_slow.lib
extra_lib_fast_skua_rs := $(BUILD)/filter_bank/views/filter_bank_fast.lib

# wire estimates at every stage come from the level's fitted layer table
layer_rc = tables/rc/$(1)/layer_rc.tcl

layout_environment = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=flow TECH_DIR=$(BUILD)/tech LAYOUT_SETTINGS=$(layout_settings) HOLD_SPEF=$(BUILD)/$(1)/eco.spef \
  LAYER_RC=$(call layer_rc,$(1)) CTS_SCRIPT=$(cts_script_$(1)) \
  THREADS=$(THREADS) ROUTED_REPAIR=$(routed_repair) HOLD_REPAIR=$(hold_repair) SDC=$(SDC_$(1)) EXTRA_LEF="$(extra_lef_$(1))" EXTRA_LIBERTY="$(extra_lib_$(1))" \
  EXTRA_LIBERTY_FAST="$(extra_lib_fast_$(1))" STRIP_ROWS="$(STRIP_ROWS_$(1))" KEEP_PINS_LEF="$(KEEP_PINS_$(1))" \
  SCAN_OUT_FIXED="$(SCAN_OUT_FIXED_$(1))" GRT_DESIGN_MARGIN="$(GRT_DESIGN_MARGIN_$(1))" CHAIN_COLUMNS="$(CHAIN_COLUMNS_$(1))" \
  KEEP_RESET_TREES="$(KEEP_RESET_TREES_$(1))"

$(BUILD)/tech/inputs.sha: FORCE
	@$(call content_stamp,$@,flow/tech.py)

$(tech_files) &: $(BUILD)/tech/inputs.sha
	python3 flow/tech.py $(BUILD)/tech

tech: $(tech_files)

include flow/tech.mk

# layout stage: $(1) level, $(2) stage, $(3) script, $(4) inputs
define layout_stage
$(BUILD)/$(1)/$(2).sha: $(4) $(tech_files) $(extra_lef_$(1)) $(extra_lib_$(1)) $(extra_lib_fast_$(1)) FORCE
	@$$(call content_stamp,$$@,$(3) $(4) $(layout_common) $(tech_files) $(layout_tool_files) $(constraint_files) $(SDC_$(1)) $(extra_lef_$(1)) $(extra_lib_$(1)) $(extra_lib_fast_$(1)) $(call layer_rc,$(1))$(if $(KEEP_PINS_$(1)), flow/common/keep_pins.tcl $(KEEP_PINS_$(1))),$(THREADS)$(if $(STRIP_ROWS_$(1)), $(STRIP_ROWS_$(1)))$(if $(SCAN_OUT_FIXED_$(1)), scan-out-fixed)$(if $(GRT_DESIGN_MARGIN_$(1)), grt-design-margin-$(GRT_DESIGN_MARGIN_$(1)))$(if $(CHAIN_COLUMNS_$(1)), chain-columns $(CHAIN_COLUMNS_$(1)))$(if $(KEEP_RESET_TREES_$(1)), keep-reset-trees))

$(BUILD)/$(1)/$(2).def $(BUILD)/$(1)/$(2).odb &: $(BUILD)/$(1)/$(2).sha
	@echo "$(1): $(2)"
	@mkdir -p $(BUILD)/$(1)
	@start=$$$$(date +%s); \
	$(call layout_environment,$(1)) $(layout_command) $(3) > $(BUILD)/$(1)/$(2).log 2>&1; \
	status=$$$$?; echo "$(1) $(2) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/runtimes.txt; \
	if [ $$$$status -ne 0 ]; then tail -20 $(BUILD)/$(1)/$(2).log; exit $$$$status; fi
	@$(layout_log_check) $(BUILD)/$(1)/$(2).log
endef

define level_rules
$(BUILD)/$(1)/synth/inputs.sha: $(tech_files) FORCE
	@$$(call content_stamp,$$@,$(rtl_$(1)) $(constraint_files) $(SDC_$(1)) $(synthesis_tool_files) $(tech_files),$(parameters_$(1)) $(blackboxes_$(1)) $(keep_$(1)) $(THREADS) $(SYNTH_EFFORT))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "$(1): synthesis"
	@mkdir -p $(BUILD)/$(1)/synth
	@start=$$$$(date +%s); \
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth TECH_DIR=$(BUILD)/tech SYNTH_THREADS=$(THREADS) \
	  PLATFORM_DIR=$$$$(sed -n 's/^set tech_platform //p' $(BUILD)/tech/tech.tcl) \
	  SYNTH_BLACKBOXES="$(blackboxes_$(1))" SYNTH_PARAMETERS="$(parameters_$(1))" SYNTH_KEEP="$(keep_$(1))" \
	  SYNTH_FILES="$(rtl_$(1))" SYNTH_SDC=$(SDC_$(1)) SIGNOFF_SDC_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(synthesis_command) > $(BUILD)/$(1)/synth/synth.log 2>&1; \
	status=$$$$?; echo "$(1) synthesis $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/runtimes.txt; \
	if [ $$$$status -ne 0 ]; then tail -20 $(BUILD)/$(1)/synth/synth.log; exit $$$$status; fi
	@$(layout_log_check) $(BUILD)/$(1)/synth/synth.log
	python3 scripts/cell_counts.py --level $(1) --lef-list $(BUILD)/tech/lef.txt --blackbox $(blackboxes_$(1)) \
	  --netlist $$@ --rtl $(rtl_$(1)) --out $(BUILD)/$(1)/synth/counts.txt
	python3 scripts/slvt_share.py $$@

$$(eval $$(call layout_stage,$(1),floorplan,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/synth/netlist.v flow/$(1)/config.tcl flow/common/scan_swap.tcl flow/common/setup.tcl))
$$(eval $$(call layout_stage,$(1),pdn,flow/$(1)/pdn.tcl,$(BUILD)/$(1)/floorplan.odb flow/$(1)/config.tcl))
$$(eval $$(call layout_stage,$(1),preplace,flow/common/preplace.tcl,$(BUILD)/$(1)/pdn.odb flow/$(1)/config.tcl flow/common/scan_stitch.tcl flow/common/scan_procs.tcl flow/common/gate_clocks.tcl))

$(BUILD)/$(1)/place.check: $(BUILD)/$(1)/place.def $(BUILD)/$(1)/floorplan.def flow/$(1)/config.tcl \
  scripts/check_floorplan.py scripts/def_shapes.py scripts/slvt_share.py
	python3 scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/place.def \
	  --floorplan-def $(BUILD)/$(1)/floorplan.def \
	  --lef-list $(BUILD)/tech/lef.txt $(extra_lef_$(1)) --config flow/$(1)/config.tcl \
	  --tech $(BUILD)/tech/tech.tcl > $$@.new && \
	python3 scripts/slvt_share.py $(BUILD)/$(1)/place.def >> $$@.new && mv $$@.new $$@
	@cat $$@

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.def flow/common/picture.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) TECH_DIR=$(BUILD)/tech EXTRA_LEF="$(extra_lef_$(1))" \
	  $(picture_command) flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

$(1)-synth: $(BUILD)/$(1)/synth/netlist.v
$(1)-counts: $(BUILD)/$(1)/synth/netlist.v
	@cat $(BUILD)/$(1)/synth/counts.txt
$(1)-floorplan: $(BUILD)/$(1)/floorplan.def
$(1)-pdn: $(BUILD)/$(1)/pdn.def
$(1)-place: $(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.check
	@cat $(BUILD)/$(1)/place.clocks.txt
$(1)-picture: $(BUILD)/$(1)/place.png

.PHONY: $(1)-synth $(1)-counts $(1)-floorplan $(1)-pdn $(1)-place $(1)-picture
endef

$(eval $(call level_rules,filter_bank))
$(eval $(call level_rules,skua_rs))

# clock tree, routing and finishing, with slow and fast corners loaded; a
# level with an eco.tcl repairs its routed database in a stage of its own
corner_setup := flow/common/corners.tcl

# the stage that the finishing stage starts from
last_routed_stage = $(if $(wildcard flow/$(1)/hold.tcl),hold,$(if $(wildcard flow/$(1)/eco.tcl),eco,route))

# a level with a hold.tcl repairs hold on its eco stage's routes, timed on an
# extraction made as sign-off's is (the open extractor, as for the hand-off)
define hold_stage
$(BUILD)/$(1)/eco.spef: $(BUILD)/$(1)/eco.def flow/common/handoff_extract.tcl $(tech_files)
	@echo "$(1): eco extraction"
	@$(call layout_environment,$(1)) EXTRACT_DEF=$(BUILD)/$(1)/eco.def HANDOFF_SPEF=$$@.new \
	  $$(HANDOFF_EXTRACTOR) flow/common/handoff_extract.tcl > $(BUILD)/$(1)/eco.extract.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/eco.extract.log; exit 1; }
	@$(layout_log_check) $(BUILD)/$(1)/eco.extract.log
	@mv $$@.new $$@
$(call layout_stage,$(1),hold,flow/$(1)/hold.tcl,$(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/eco.spef flow/$(1)/config.tcl $(corner_setup) $(hold_repair))
endef

define back_end_rules
$$(eval $$(call layout_stage,$(1),trial,flow/common/tree_trial.tcl,$(BUILD)/$(1)/preplace.odb flow/$(1)/config.tcl $(corner_setup) $(cts_script_$(1)) $(cts_sources_$(1))))
$$(eval $$(call layout_stage,$(1),place,flow/common/place.tcl,$(BUILD)/$(1)/preplace.odb $(BUILD)/$(1)/trial.odb flow/$(1)/config.tcl flow/common/scan_reorder.tcl flow/common/scan_procs.tcl flow/common/gate_clocks.tcl))
$$(eval $$(call layout_stage,$(1),cts,$(cts_script_$(1)),$(BUILD)/$(1)/place.odb flow/$(1)/config.tcl $(corner_setup) $(cts_sources_$(1))))
$$(eval $$(call layout_stage,$(1),grt,flow/common/global_route.tcl,$(BUILD)/$(1)/cts.odb flow/$(1)/config.tcl $(wildcard flow/$(1)/global_route.tcl flow/$(1)/route_regions.tcl) $(corner_setup)))
$$(eval $$(call layout_stage,$(1),route,flow/common/route.tcl,$(BUILD)/$(1)/grt.odb flow/$(1)/config.tcl $(corner_setup)))
$$(if $$(wildcard flow/$(1)/eco.tcl),$$(eval $$(call layout_stage,$(1),eco,flow/$(1)/eco.tcl,$(BUILD)/$(1)/route.odb flow/$(1)/config.tcl $(corner_setup) $(routed_repair))))
$$(if $$(wildcard flow/$(1)/hold.tcl),$$(eval $$(call hold_stage,$(1))))
$$(eval $$(call layout_stage,$(1),final/final,flow/common/finish.tcl,$(BUILD)/$(1)/$$(call last_routed_stage,$(1)).odb flow/$(1)/config.tcl $(corner_setup)))

# the stream takes the cells' layouts from the kit; the SRAMs have none
$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/final.def $(extra_gds_$(1))
	@echo "$(1): stream"
	@platform=$$$$(sed -n 's/^set tech_platform //p' $(BUILD)/tech/tech.tcl); \
	python3 $(flow_home)/util/generate_klayout_tech.py --template $$$$platform/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/final/klayout.lyt --lef-files $$$$(cat $(BUILD)/tech/lef.txt) $(extra_lef_$(1)) \
	  --reference-dir $(BUILD)/$(1)/final > $(BUILD)/$(1)/final/stream.log 2>&1 && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final/final.def \
	  -rd in_files="$$$$platform/gds/asap7sc7p5t_28_L_220121a.gds $$$$platform/gds/asap7sc7p5t_28_SL_220121a.gds $(extra_gds_$(1))" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/final/klayout.lyt -rd layer_map= \
	  -r $(flow_home)/util/def2stream.py >> $(BUILD)/$(1)/final/stream.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/final/stream.log; rm -f $$@; exit 1; }

$(BUILD)/$(1)/final/final.png: $(BUILD)/$(1)/final/final.def flow/common/picture.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) TECH_DIR=$(BUILD)/tech EXTRA_LEF="$(extra_lef_$(1))" STAGE=final/final \
	  $(picture_command) flow/common/picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1

$(1)-cts: $(BUILD)/$(1)/cts.def
$(1)-grt: $(BUILD)/$(1)/grt.def
$(1)-route: $(BUILD)/$(1)/route.def
$(1)-layout: $(BUILD)/$(1)/final/final.gds $(BUILD)/$(1)/final/final.png
	@cat $(BUILD)/$(1)/final/timing.txt

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-layout
endef

flow_home ?= $(or $(FLOW_HOME),/opt/orfs/flow)
extra_gds_filter_bank :=
cts_script_filter_bank := flow/common/cts.tcl
cts_sources_filter_bank := flow/common/scan_reorder.tcl flow/common/scan_procs.tcl
$(eval $(call back_end_rules,filter_bank))

# the top hangs its register files on the tree and keeps the partitions' clock
# pins as sinks, so it has a clock tree stage of its own
extra_gds_skua_rs := $(BUILD)/filter_bank/final/final.gds
cts_script_skua_rs := flow/skua_rs/cts.tcl
cts_sources_skua_rs := flow/common/scan_reorder.tcl flow/common/scan_procs.tcl flow/skua_rs/partition_offset.tcl flow/skua_rs/port_balance.tcl \
  flow/skua_rs/reset_trees.tcl
$(eval $(call back_end_rules,skua_rs))
skua_rs-final: skua_rs-layout
.PHONY: skua_rs-final

# the partition's views for the top, one session for each corner
views_filter_bank := $(BUILD)/filter_bank/views
$(views_filter_bank)/filter_bank_%.lib: $(BUILD)/filter_bank/final/final.odb flow/common/views.tcl \
  $(VIEW_SDC_filter_bank) $(constraint_files) $(tech_files)
	@echo "filter_bank: $* view"
	@mkdir -p $(views_filter_bank)
	@VIEW_CORNER=$* $(call layout_environment,filter_bank) VIEW_SDC=$(VIEW_SDC_filter_bank) \
	  $(layout_command) flow/common/views.tcl > $(views_filter_bank)/$*.log 2>&1 || \
	  { tail -20 $(views_filter_bank)/$*.log; exit 1; }
	@$(layout_log_check) $(views_filter_bank)/$*.log

$(views_filter_bank)/filter_bank.lef: $(views_filter_bank)/filter_bank_slow.lib

filter_bank-views: $(views_filter_bank)/filter_bank.lef \
  $(foreach corner,slow fast typical,$(views_filter_bank)/filter_bank_$(corner).lib)

# equivalence with the RTL: CI stops at placement, so the placed netlist is
# the one that equivalence.ok stands for
$(eval $(call equivalence_rules,filter_bank,place,$(BUILD)/filter_bank/equivalence/place,$(BUILD)/filter_bank/equivalence.ok))
$(eval $(call equivalence_rules,filter_bank,final/final,$(BUILD)/filter_bank/equivalence/final,$(BUILD)/filter_bank/final/equivalence.ok))

filter_bank-equivalence: $(BUILD)/filter_bank/equivalence.ok
filter_bank-final: filter_bank-layout filter_bank-views $(BUILD)/filter_bank/final/equivalence.ok

.PHONY: filter_bank-views filter_bank-equivalence filter_bank-final

# the top reads the placed partition as a block
$(BUILD)/filter_bank/abstract.sha: $(BUILD)/filter_bank/place.odb $(tech_files) FORCE
	@$(call content_stamp,$@,flow/common/abstract.tcl $(BUILD)/filter_bank/place.odb $(VIEW_SDC_filter_bank) $(layout_common) $(tech_files) $(call layer_rc,filter_bank))

$(abstract_lef) $(abstract_lib) &: $(BUILD)/filter_bank/abstract.sha
	@echo "filter_bank: abstract"
	@$(call layout_environment,filter_bank) VIEW_SDC=$(VIEW_SDC_filter_bank) \
	  $(layout_command) flow/common/abstract.tcl > $(BUILD)/filter_bank/abstract.log 2>&1 || \
	  { tail -20 $(BUILD)/filter_bank/abstract.log; exit 1; }
	@$(layout_log_check) $(BUILD)/filter_bank/abstract.log


.PHONY: tech FORCE
FORCE:

# the project's own checks must refuse these bad inputs
flow-cases: tech
	TECH_DIR=$(BUILD)/tech sh tests/cases/floorplan/run.sh
	TECH_DIR=$(BUILD)/tech sh tests/cases/netlist/run.sh
	sh tools/cases/run.sh
.PHONY: flow-cases
