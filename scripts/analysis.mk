include tools/analysis.mk

BUILD ?= build
ANALYSIS_DIR ?= $(BUILD)/analysis
# tables and figures go under RESULTS/<level>; another run's build folder can
# then be read as BUILD while the results stay in one's own
RESULTS ?= $(BUILD)
# the run that the data are of, named in the header of each generated table
ANALYSIS_RUN ?=
# sessions run one at a time unless CPUs are listed (ANALYSIS_CPUS=4,5,6,7),
# one session pinned to each
ANALYSIS_CPUS ?=
ANALYSIS_TIMER ?= $(analysis_timer)
# The stage margins time the routed design in OpenSTA, as sign-off does. The
# layout tool's timer read the partition's output ports 24 ps short of sign-off
# (port budgets against a reference pin), and every other endpoint within 1 ps.
SIGNOFF_TIMER ?= sta -no_splash -exit

# routed netlists and extracted parasitics as sign-off wrote them; the flow's
# own (final/final.v and final/final.spef) can stand in, one file for both corners
SIGNOFF_OUT_filter_bank ?= $(BUILD)/signoff/filter_bank
SIGNOFF_OUT_skua_rs ?= $(BUILD)/signoff/skua_rs
ROUTED_NETLIST_filter_bank ?= $(SIGNOFF_OUT_filter_bank)/layout/final.v
ROUTED_NETLIST_skua_rs ?= $(SIGNOFF_OUT_skua_rs)/layout/final.v
ROUTED_SPEF_filter_bank ?= $(SIGNOFF_OUT_filter_bank)/parasitics/{CORNER}.spef
ROUTED_SPEF_skua_rs ?= $(SIGNOFF_OUT_skua_rs)/parasitics/{CORNER}.spef
ROUTED_DATABASE_filter_bank ?= $(BUILD)/filter_bank/final/final.odb
ROUTED_DATABASE_skua_rs ?= $(BUILD)/skua_rs/final/final.odb
PARTITION_SLOW_VIEW ?= $(BUILD)/filter_bank/views/filter_bank_slow.lib
analysis_platform = $(shell sed -n 's/^set tech_platform //p' $(BUILD)/tech/tech.tcl)
slow_spef = $(subst {CORNER},SS,$(ROUTED_SPEF_$(1)))

analysis_session = --command "$(ANALYSIS_TIMER)" --cpus "$(ANALYSIS_CPUS)"
flat_design = --top skua_rs --block filter_bank --instances u_bank0 u_bank1 u_bank2 u_bank3 \
  --top-netlist $(ROUTED_NETLIST_skua_rs) --top-spef '$(ROUTED_SPEF_skua_rs)' \
  --block-netlist $(ROUTED_NETLIST_filter_bank) --block-spef '$(ROUTED_SPEF_filter_bank)' \
  --liberty slow=$(BUILD)/tech/liberty_ss.txt fast=$(BUILD)/tech/liberty_ff.txt $(analysis_session)
extra_liberty_filter_bank :=
extra_liberty_skua_rs := $(PARTITION_SLOW_VIEW)

# every mode at the slow and the fast corner, the top with its partitions'
# netlists; in the layout tool's timer, because OpenSTA spent 21 minutes on
# reading the design and its SDC and some 40 on a whole session, against under
# two minutes for all four
flat-timing: $(BUILD)/tech/liberty_ss.txt
	python3 scripts/flat_timing.py $(flat_design) --out $(ANALYSIS_DIR)/flat

# insertion and skew of the ring clock through the hierarchy, functional mode, slow corner
clock-skew: $(BUILD)/tech/liberty_ss.txt
	python3 scripts/clock_tree.py $(flat_design) --out $(ANALYSIS_DIR)/clock

# the top's clock at the result buffers: hold buffers by path class, then the
# result paths at both corners with the partition's view, flat, and at the
# tree stage, each also with the hold buffers at zero delay
CLOCK_STUDY_DIR ?= $(ANALYSIS_DIR)/clock_study
PARTITION_FAST_VIEW ?= $(BUILD)/filter_bank/views/filter_bank_fast.lib
PARTITION_LEF ?= $(BUILD)/filter_bank/views/filter_bank.lef
TREE_DATABASE ?= $(BUILD)/skua_rs/cts.odb

clock-study: $(BUILD)/tech/liberty_ss.txt
	python3 scripts/hold_paths.py --netlist $(ROUTED_NETLIST_skua_rs) --view $(PARTITION_FAST_VIEW) \
	  --out $(CLOCK_STUDY_DIR)
	python3 scripts/clock_study.py run --top-netlist $(ROUTED_NETLIST_skua_rs) \
	  --top-spef '$(ROUTED_SPEF_skua_rs)' \
	  --block-netlist $(ROUTED_NETLIST_filter_bank) --block-spef '$(ROUTED_SPEF_filter_bank)' \
	  --database $(TREE_DATABASE) --lef $(PARTITION_LEF) --view-slow $(PARTITION_SLOW_VIEW) \
	  --view-fast $(PARTITION_FAST_VIEW) --liberty-slow $(BUILD)/tech/liberty_ss.txt \
	  --liberty-fast $(BUILD)/tech/liberty_ff.txt --tech $(BUILD)/tech/tech.tcl \
	  --endpoints $(CLOCK_STUDY_DIR)/hold_endpoints.tsv --out $(CLOCK_STUDY_DIR) $(analysis_session)
	python3 scripts/clock_study.py table --out $(CLOCK_STUDY_DIR)/tables \
	  $(foreach tag,abstract flat,$(tag)_fast=$(CLOCK_STUDY_DIR)/$(tag)_fast.paths.json \
	  $(tag)_fast_removed=$(CLOCK_STUDY_DIR)/$(tag)_fast.removed.paths.json \
	  $(tag)_slow_setup=$(CLOCK_STUDY_DIR)/$(tag)_slow.paths.json \
	  $(tag)_slow_hold=$(CLOCK_STUDY_DIR)/$(tag)_slow.hold.json) \
	  tree_fast=$(CLOCK_STUDY_DIR)/tree_fast.paths.json tree_fast_removed=$(CLOCK_STUDY_DIR)/tree_fast.removed.paths.json \
	  tree_slow_setup=$(CLOCK_STUDY_DIR)/tree_slow.paths.json \
	  tree_slow_hold=$(CLOCK_STUDY_DIR)/tree_slow.hold.json

rc-correlation: rc-correlation-filter_bank rc-correlation-skua_rs

rc-correlation-%: $(BUILD)/tech/liberty_ss.txt
	python3 scripts/rc_correlation.py --level $* --database $(BUILD)/$*/grt.odb \
	  --routed-database $(ROUTED_DATABASE_$*) --netlist $(ROUTED_NETLIST_$*) --spef $(call slow_spef,$*) \
	  --extra-liberty $(extra_liberty_$*) --platform-rc $(analysis_platform)/setRC.tcl --run "$(ANALYSIS_RUN)" \
	  --out $(RESULTS)/$*/rc --work $(ANALYSIS_DIR)/rc/$* $(analysis_session)

stage-margins: stage-margins-filter_bank stage-margins-skua_rs

# the stage databases are loaded the way the flow loads them, so the flow's
# environment comes along, with one thread a session
stage-margins-%: $(BUILD)/tech/liberty_ss.txt
	$(call layout_environment,$*) THREADS=1 python3 scripts/stage_margins.py --level $* \
	  --netlist $(ROUTED_NETLIST_$*) --spef $(call slow_spef,$*) --liberty $(BUILD)/tech/liberty_ss.txt \
	  --extra-liberty $(extra_liberty_$*) --run "$(ANALYSIS_RUN)" --out $(RESULTS)/$*/margins \
	  --work $(ANALYSIS_DIR)/margins/$* --signoff-command "$(SIGNOFF_TIMER)" $(analysis_session)

hold-buffers: hold-buffers-filter_bank hold-buffers-skua_rs

# hold buffers by the class of path they sit on, after each stage from the tree on
hold_stages_filter_bank := cts grt route final
hold_stages_skua_rs := cts grt route eco hold final

hold-buffers-%: $(BUILD)/tech/tech.tcl
	python3 scripts/hold_buffers.py --level $* --build $(BUILD)/$* --stages $(hold_stages_$*) \
	  --tech $(BUILD)/tech/tech.tcl --run "$(ANALYSIS_RUN)" --out $(RESULTS)/$*/hold --work $(ANALYSIS_DIR)/hold/$* \
	  $(analysis_session)

# each bad input in tests/cases/analysis must fail its check, and for the reason given;
# $(1) name, $(2) command, $(3) words that the output must hold
define analysis_expect_failure
	@mkdir -p $(ANALYSIS_DIR)/faults
	@if $(2) > $(ANALYSIS_DIR)/faults/$(1).log 2>&1; then \
	  echo "fault $(1): the check passed"; exit 1; fi
	@for words in $(3); do \
	  if ! grep -qF "$$words" $(ANALYSIS_DIR)/faults/$(1).log; then \
	    echo "fault $(1): failed, but not with '$$words'"; tail -5 $(ANALYSIS_DIR)/faults/$(1).log; exit 1; fi; done
	@echo "fault $(1): caught"
endef

cases := tests/cases/analysis
toy_design = --top toy_top --block toy_bank --instances u_bank0 --top-netlist $(cases)/toy_top.v \
  --block-netlist $(cases)/toy_bank.v --sdc '$(cases)/toy.{mode}.sdc' --modes func --corners slow \
  --liberty slow=$(BUILD)/tech/liberty_ss.txt $(analysis_session)
toy_clock = --top toy_top --block toy_bank --instances u_bank0 --top-netlist $(cases)/toy_top.v \
  --block-netlist $(cases)/toy_bank.v --sdc '$(cases)/toy.{mode}.sdc' --local-clocks \
  --liberty slow=$(BUILD)/tech/liberty_ss.txt $(analysis_session)

analysis-faults: $(BUILD)/tech/liberty_ss.txt $(BUILD)/tech/tech.tcl
	$(call analysis_expect_failure,flat_long_wire,python3 scripts/flat_timing.py $(toy_design) \
	  --top-spef $(cases)/toy_top_long_wire.spef --block-spef $(cases)/toy_bank.spef \
	  --out $(ANALYSIS_DIR)/faults/flat_long_wire,"FAIL flat_setup_wns_ps_func_slow -" "FAIL flat_setup_boundary_wns_ps_func_slow -")
	$(call analysis_expect_failure,flat_missing_parasitics,python3 scripts/flat_timing.py $(toy_design) \
	  --top-spef $(cases)/toy_top.spef --block-spef $(cases)/toy_bank_missing.spef \
	  --out $(ANALYSIS_DIR)/faults/flat_missing_parasitics,"FAIL func slow: missing $(cases)/toy_bank_missing.spef")
	$(call analysis_expect_failure,clock_slow_leaf,python3 scripts/clock_tree.py $(toy_clock) \
	  --top-spef $(cases)/toy_top.spef --block-spef $(cases)/toy_bank_slow_leaf.spef \
	  --out $(ANALYSIS_DIR)/faults/clock_slow_leaf,"FAIL clock_skew_ps_clk_ring" "over 100")
	$(call analysis_expect_failure,rc_scattered,python3 scripts/rc_correlation.py --level toy --command "$(ANALYSIS_TIMER)" \
	  --dumps $(cases)/rc_scattered --spef $(cases)/rc_scattered/extracted.spef \
	  --platform-rc $(cases)/rc_scattered/platform_rc.tcl --min-layer-nets 2 \
	  --out $(ANALYSIS_DIR)/faults/rc_scattered,"FAIL rc_within_10pct_share_toy 0.250 below 0.9")
	$(call analysis_expect_failure,rc_breakdown_unmatched,python3 scripts/rc_correlation.py --level toy \
	  --command "$(ANALYSIS_TIMER)" --dumps $(cases)/rc_breakdown_unmatched --spef $(cases)/rc_scattered/extracted.spef \
	  --platform-rc $(cases)/rc_scattered/platform_rc.tcl --min-layer-nets 2 \
	  --out $(ANALYSIS_DIR)/faults/rc_breakdown_unmatched,"FAIL breakdown: 1 judged nets missing from sensitivity_c.tsv" "n5 first")
	$(call analysis_expect_failure,hold_buffers_none,python3 scripts/hold_paths.py --netlist $(cases)/toy_top.v \
	  --view $(cases)/toy_bank_view.lib --partition toy_bank --out $(ANALYSIS_DIR)/faults/hold_buffers_none,\
	  "FAIL no instance matches")
	$(call analysis_expect_failure,clock_study_no_paths,python3 scripts/clock_study.py table \
	  empty=$(cases)/clock_no_paths.json --out $(ANALYSIS_DIR)/faults/clock_study_no_paths,\
	  "FAIL $(cases)/clock_no_paths.json: no path")
	$(call analysis_expect_failure,margins_lost,python3 scripts/stage_margins.py --level toy --command "$(ANALYSIS_TIMER)" \
	  --dumps $(cases)/margins_lost --config $(cases)/margins_lost/config.tcl \
	  --out $(ANALYSIS_DIR)/faults/margins_lost,"lose more than 25 ps from cts" "u_sram/addr_in[0] by 83.0 ps" \
	  "stage_loss_hold_buffered_misses_toy_cts 1")
	$(call analysis_expect_failure,margins_unmatched,python3 scripts/stage_margins.py --level toy \
	  --command "$(ANALYSIS_TIMER)" --dumps $(cases)/margins_unmatched --config $(cases)/margins_lost/config.tcl \
	  --out $(ANALYSIS_DIR)/faults/margins_unmatched,"1 of 5 sign-off endpoints have no slack at place" \
	  "stage_loss_misses_toy_place 1")
	$(call analysis_expect_failure,margins_unsplit,python3 scripts/stage_margins.py --level toy \
	  --command "$(ANALYSIS_TIMER)" --dumps $(cases)/margins_unsplit --config $(cases)/margins_unsplit/config.tcl \
	  --out $(ANALYSIS_DIR)/faults/margins_unsplit,"1 endpoints at place not split by cause within 0.5 ps" \
	  "u_lookup.addr_reg[1]/D first: causes sum to 13.00 ps against a loss of 10.00 ps")
	$(call analysis_expect_failure,margins_unparsed,python3 scripts/stage_margins.py --level toy \
	  --command "$(ANALYSIS_TIMER)" --dumps $(cases)/margins_unparsed --config $(cases)/margins_unparsed/config.tcl \
	  --out $(ANALYSIS_DIR)/faults/margins_unparsed,"margins_unparsed/cts.paths:41: unparsed line")
	$(call analysis_expect_failure,hold_undriven,python3 scripts/hold_buffers.py --level toy --command "$(ANALYSIS_TIMER)" \
	  --dumps $(cases)/hold_undriven --stages cts --config $(cases)/hold_undriven/config.tcl \
	  --tech $(BUILD)/tech/tech.tcl --out $(ANALYSIS_DIR)/faults/hold_undriven,"hold3 takes net net20 with 0 drivers")

.PHONY: flat-timing clock-skew clock-study rc-correlation stage-margins hold-buffers analysis-faults
include scripts/coupling.mk
