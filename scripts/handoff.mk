BUILD ?= build
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
# the run whose layouts the committed views in views/ are of, and the commit
# that the layout was built from, for each level; renew them together with
# the views
HANDOFF_RUN_filter_bank ?= 024
HANDOFF_LAYOUT_COMMIT_filter_bank ?= ebdb9dd
HANDOFF_RUN_skua_rs ?= 026
HANDOFF_LAYOUT_COMMIT_skua_rs ?= 446aa36
HANDOFF_JOBS ?= $(THREADS)
HANDOFF_TIMER ?= openroad -no_splash -exit -threads 1
# The standalone SDC is written in the open OpenROAD's timer, which sign-off
# times with, in a session that holds the layout: at_mean_arrival leaves the
# macros' clock pins out of the mean only where a layout database names them
# as blocks, as in sign-off's sessions. In OpenSTA alone it counted the
# register files' clock pins too and named one as the reference.
HANDOFF_SDC_TIMER ?= openroad -no_splash -exit -threads 1
# The standalone SDC is written on an extraction made as sign-off's is, in the
# open OpenROAD that sign-off extracts with: the layout tool's extractor gave
# 12% more capacitance (median over the top's nets of run 022) on the same DEF
# and rules, and the port budgets' reference registers then differed from
# sign-off's (doc/handoff.rst).
HANDOFF_EXTRACTOR ?= openroad -no_splash -exit -threads $(THREADS)
# see doc/handoff.rst for the tolerance
HANDOFF_TOLERANCE_PS ?= 0.5

handoff_levels := filter_bank skua_rs
handoff_modes := func shift
handoff_corners := SS TT FF
flow_corner_SS := slow
flow_corner_TT := typical
flow_corner_FF := fast
tech_liberty_SS := $(BUILD)/tech/liberty_ss.txt
tech_liberty_TT := $(BUILD)/tech/liberty_tt.txt
tech_liberty_FF := $(BUILD)/tech/liberty_ff.txt
# The kit's clock gates pass the clock only under a when condition that a timer
# reads as unknown once scan_en is held at 1, which leaves the gated registers
# untimed in the shift mode. The standalone SDC and the check read copies
# without it, as sign-off times the gates.
handoff_liberty_SS := $(HANDOFF_WORK)/liberty/liberty_ss.txt
handoff_liberty_TT := $(HANDOFF_WORK)/liberty/liberty_tt.txt
handoff_liberty_FF := $(HANDOFF_WORK)/liberty/liberty_ff.txt
handoff_clocks_filter_bank := clk_ring
handoff_clocks_skua_rs := clk_ring clk_agent clk_reg
# the top's own views time the partitions by the views it was built with
handoff_block_lib_filter_bank_slow :=
handoff_block_lib_filter_bank_typical :=
handoff_block_lib_filter_bank_fast :=
handoff_block_lib_skua_rs_slow := $(BUILD)/filter_bank/views/filter_bank_slow.lib
handoff_block_lib_skua_rs_typical := $(BUILD)/filter_bank/views/filter_bank_typical.lib
handoff_block_lib_skua_rs_fast := $(BUILD)/filter_bank/views/filter_bank_fast.lib

handoff_source = the final layout of run $(HANDOFF_RUN_$(1))
# the target named in the views' first lines as the one that renews them
HANDOFF_VIEWS_TARGET ?= handoff-views
# $(1) level, $(2) corner
handoff_sdc_liberty = SDC_LIBERTY="$$$$(cat $(handoff_liberty_$(2))) $(handoff_block_lib_$(1)_$(flow_corner_$(2)))"
handoff_small = $(HANDOFF_DIR)/$(1)/$(1).lef $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(1)/$(1).$(mode).$(corner).sdc))
handoff_large = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).lvs.v \
  $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)

$(HANDOFF_WORK)/liberty/inputs.sha: FORCE
	@$(call content_stamp,$@,$(tech_liberty_SS) $(tech_liberty_TT) $(tech_liberty_FF),)

$(HANDOFF_WORK)/liberty/liberty_%.txt: $(HANDOFF_WORK)/liberty/inputs.sha scripts/handoff.py
	python3 scripts/handoff.py liberty --list $(BUILD)/tech/liberty_$*.txt --folder $(HANDOFF_WORK)/liberty --out $@

define handoff_rules
# the layout, its extraction and the technology set-up, by content, so that
# nothing here starts a layout run
$(HANDOFF_WORK)/$(1)/inputs.sha: FORCE
	@$$(call content_stamp,$$@,$(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.spef \
	  $(BUILD)/tech/tech.tcl $(BUILD)/tech/lef.txt $(tech_liberty_SS) $(tech_liberty_TT) $(tech_liberty_FF) \
	  $(extra_lef_$(1)) $(foreach corner,slow typical fast,$(handoff_block_lib_$(1)_$(corner))),$(HANDOFF_RUN_$(1)))

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).lvs.v $(HANDOFF_WORK)/$(1)/supply.txt &: \
  $(HANDOFF_WORK)/$(1)/inputs.sha flow/common/handoff.tcl
	@echo "$(1): hand-off netlists"
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@$(call layout_environment,$(1)) NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).lvs.v \
	  SUPPLY_SHAPES=$(HANDOFF_WORK)/$(1)/supply.txt $(layout_command) flow/common/handoff.tcl \
	  > $(HANDOFF_WORK)/$(1)/handoff.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/handoff.log; exit 1; }
	@$(layout_log_check) $(HANDOFF_WORK)/$(1)/handoff.log

# one session a corner, as for the partition's views in the flow
$(HANDOFF_WORK)/$(1)/$(1)_%.lib: $(HANDOFF_WORK)/$(1)/inputs.sha flow/common/views.tcl constraints/$(1).views.sdc $(constraint_files)
	@echo "$(1): $$* view"
	@VIEW_CORNER=$$* $(call layout_environment,$(1)) VIEW_SDC=constraints/$(1).views.sdc VIEW_DIR=$(HANDOFF_WORK)/$(1) \
	  VIEW_LIBERTY="$$(handoff_block_lib_$(1)_$$*)" $(layout_command) flow/common/views.tcl \
	  > $(HANDOFF_WORK)/$(1)/$$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/$$*.log; exit 1; }
	@$(layout_log_check) $(HANDOFF_WORK)/$(1)/$$*.log

$(HANDOFF_WORK)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/$(1)_slow.lib

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/$(1).lef $(HANDOFF_WORK)/$(1)/supply.txt scripts/handoff.py
	python3 scripts/handoff.py view --kind lef --raw $$< --out $$@ --source "$$(call handoff_source,$(1))" \
	  --target $(HANDOFF_VIEWS_TARGET) --supply-shapes $(HANDOFF_WORK)/$(1)/supply.txt

$(foreach corner,$(handoff_corners),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib: $(HANDOFF_WORK)/$(1)/$(1)_$(flow_corner_$(corner)).lib scripts/handoff.py
	python3 scripts/handoff.py view --kind lib --raw $$< --out $$@ --source "$$(call handoff_source,$(1))" \
	  --target $(HANDOFF_VIEWS_TARGET) --clock-pins $(handoff_clocks_$(1))
)

# the extraction that the standalone SDC is written on: the final DEF with the
# kit's rules and the platform's via resistances
$(HANDOFF_WORK)/$(1)/extracted.spef: $(HANDOFF_WORK)/$(1)/inputs.sha flow/common/handoff_extract.tcl
	@echo "$(1): hand-off extraction"
	@$(call layout_environment,$(1)) HANDOFF_SPEF=$$@.new $(HANDOFF_EXTRACTOR) flow/common/handoff_extract.tcl \
	  > $(HANDOFF_WORK)/$(1)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/extract.log; exit 1; }
	@$(layout_log_check) $(HANDOFF_WORK)/$(1)/extract.log
	@mv $$@.new $$@

# standalone SDC, one a mode and corner: the timer reads the design at one
# corner with the project's constraints, and writes them out with every value
# resolved, the port budgets' reference register picked at that corner
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),
$(HANDOFF_DIR)/$(1)/$(1).$(mode).$(corner).sdc: $(HANDOFF_WORK)/$(1)/extracted.spef \
  constraints/$(1).$(mode).sdc $(constraint_files) $(handoff_liberty_$(corner)) scripts/handoff_sdc.tcl scripts/check_sdc.tcl
	@echo "$(1): standalone $(mode) SDC at $(corner)"
	@SDC_LEF="$$$$(cat $(BUILD)/tech/lef.txt) $(extra_lef_$(1))" SDC_DEF=$(BUILD)/$(1)/final/final.def \
	  SDC_SPEF=$(HANDOFF_WORK)/$(1)/extracted.spef SDC_CORNER=$(corner) \
	  SDC_CONSTRAINTS=constraints/$(1).$(mode).sdc SDC_OUT=$(HANDOFF_WORK)/$(1)/$(1).$(mode).$(corner).sdc \
	  $(call handoff_sdc_liberty,$(1),$(corner)) \
	  $(HANDOFF_SDC_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$(mode).$(corner).sdc.log 2>&1 || \
	  { grep -v 'STA-1212' $(HANDOFF_WORK)/$(1)/$(mode).$(corner).sdc.log | tail -20; exit 1; }
	@if grep -E '^(\[(ERROR|WARNING)|Error|Warning)' $(HANDOFF_WORK)/$(1)/$(mode).$(corner).sdc.log | grep -vE 'STA-(1212|1140)'; then \
	  echo "$(1): the timer warned while reading constraints/$(1).$(mode).sdc"; exit 1; fi
	@grep '^reference' $(HANDOFF_WORK)/$(1)/$(mode).$(corner).sdc.log
	python3 scripts/handoff.py view --kind sdc --raw $(HANDOFF_WORK)/$(1)/$(1).$(mode).$(corner).sdc --out $$@.new \
	  --source "constraints/$(1).$(mode).sdc at $(corner) and $$(call handoff_source,$(1))" --target $(HANDOFF_VIEWS_TARGET)
	tclsh scripts/check_sdc.tcl $$@.new
	@mv $$@.new $$@
))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/inputs.sha
	cp $(BUILD)/$(1)/final/final.gds $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(SIGNOFF_OUT_$(1))/parasitics/%.spef
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/MANIFEST: $$(call handoff_small,$(1)) $$(call handoff_large,$(1)) views/README.rst scripts/handoff.py \
  $(SIGNOFF_OUT_$(1))/report.json
	cp views/README.rst $(HANDOFF_DIR)/$(1)/README.rst
	python3 scripts/handoff.py manifest --level $(1) --folder $(HANDOFF_DIR)/$(1) --run $(HANDOFF_RUN_$(1)) \
	  --layout-commit $(HANDOFF_LAYOUT_COMMIT_$(1)) --commit "$$$$(git describe --always --dirty --abbrev=12)" \
	  --note "parasitics: the sign-off extraction of run $(HANDOFF_RUN_$(1)) ($(SIGNOFF_OUT_$(1))/parasitics), which was signed off" \
	  --note "the Liberty views rest on the flow's own extraction (final/final.spef)" \
	  --note "the standalone SDC files rest on the hand-off extraction: the kit's rules with the platform's via resistances" \
	  --signoff-report $(SIGNOFF_OUT_$(1))/report.json --build $(BUILD) \
	  $$(notdir $$(call handoff_small,$(1)) $$(call handoff_large,$(1))) README.rst

handoff-views-$(1): $$(call handoff_small,$(1))
handoff-$(1): $(HANDOFF_DIR)/$(1)/MANIFEST
	@cat $$<

.PHONY: handoff-views-$(1) handoff-$(1)
endef

$(foreach level,$(handoff_levels),$(eval $(call handoff_rules,$(level))))

handoff: $(foreach level,$(handoff_levels),handoff-$(level))

# the small views are committed; sign-off's rebuilt check compares them with
# the ones that handoff-views-LEVEL builds from the layout at hand
handoff-views: $(foreach level,$(handoff_levels),handoff-views-$(level))
	@for level in $(handoff_levels); do \
	  mkdir -p views/$$level && rm -f views/$$level/*.lef views/$$level/*.lib views/$$level/*.sdc && \
	  cp $(HANDOFF_DIR)/$$level/$$level.lef $(HANDOFF_DIR)/$$level/$${level}_*.lib $(HANDOFF_DIR)/$$level/$$level.*.*.sdc views/$$level/ && \
	  ls -l views/$$level; done

# each level as integration reads it: netlist, LEF, Liberty, SPEF and the
# standalone SDC in a timer session that opens no layout database, against
# the slack of its own sign-off run
handoff_check = python3 scripts/handoff_check.py --top $(1) --lef $$(cat $(BUILD)/tech/lef.txt) \
  $(foreach level,$(2),$(HANDOFF_DIR)/$(level)/$(level).lef) \
  --liberty $(foreach corner,$(handoff_corners),$(corner)=@$(handoff_liberty_$(corner)) \
    $(foreach level,$(2),$(corner)=$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib)) \
  --blocks $(2) --netlist $(HANDOFF_DIR)/$(1)/$(1).v --spef '$(HANDOFF_DIR)/$(1)/$(1)_{corner}.spef' \
  --sdc '$(HANDOFF_DIR)/$(1)/$(1).{mode}.{corner}.sdc' --report $(SIGNOFF_OUT_$(1))/report.json \
  --tolerance $(HANDOFF_TOLERANCE_PS) --command "$(HANDOFF_TIMER)" --jobs $(HANDOFF_JOBS)

handoff-check: $(foreach level,$(handoff_levels),$(call handoff_small,$(level)) $(call handoff_large,$(level))) \
  $(foreach corner,$(handoff_corners),$(handoff_liberty_$(corner)))
	$(call handoff_check,filter_bank,filter_bank) --work $(HANDOFF_WORK)/check/filter_bank
	$(call handoff_check,skua_rs,filter_bank skua_rs) --work $(HANDOFF_WORK)/check/skua_rs

# each bad input must fail its check, and for the reason given
# $(1) name, $(2) command, $(3) words that the output must hold
define handoff_expect_failure
	@mkdir -p $(HANDOFF_WORK)/faults
	@if $(2) > $(HANDOFF_WORK)/faults/$(1).log 2>&1; then \
	  echo "fault $(1): the check passed"; exit 1; fi
	@for words in $(3); do \
	  if ! grep -qF -- "$$words" $(HANDOFF_WORK)/faults/$(1).log; then \
	    echo "fault $(1): failed, but not with '$$words'"; tail -5 $(HANDOFF_WORK)/faults/$(1).log; exit 1; fi; done
	@echo "fault $(1): caught"
endef

handoff_faults := $(HANDOFF_WORK)/faults
handoff-faults: $(call handoff_small,filter_bank) $(call handoff_small,skua_rs) $(call handoff_large,skua_rs)
	$(call handoff_expect_failure,sdc_not_standalone,tclsh scripts/check_sdc.tcl tests/cases/handoff/not_standalone.sdc,\
	  "sources a file" "unresolved variable" "non-standard command 'port_budget'" "create_clock -period 'ten' is not a number" \
	  "set_false_path inside set_max_delay")
	@mkdir -p $(handoff_faults)/period $(handoff_faults)/pin
	sed 's/^create_clock -name clk_ring -period 943.000 /create_clock -name clk_ring -period 900.000 /' \
	  $(HANDOFF_DIR)/skua_rs/skua_rs.func.SS.sdc > $(handoff_faults)/period/skua_rs.func.SS.sdc
	@grep -q -- '-period 900.000' $(handoff_faults)/period/skua_rs.func.SS.sdc
	$(call handoff_expect_failure,handoff_short_period,$(call handoff_check,skua_rs,filter_bank skua_rs) \
	  --modes func --corners SS --sdc '$(handoff_faults)/period/skua_rs.{mode}.{corner}.sdc' --work $(handoff_faults)/period,\
	  "FAIL setup func SS")
	sed '/^  PIN reg_ack$$/,/^  END reg_ack$$/d' $(HANDOFF_DIR)/skua_rs/skua_rs.lef > $(handoff_faults)/pin/skua_rs.lef
	@! grep -q 'PIN reg_ack$$' $(handoff_faults)/pin/skua_rs.lef
	$(call handoff_expect_failure,handoff_missing_pin,$(call handoff_check,skua_rs,filter_bank skua_rs) \
	  --modes func --corners SS --lef $$(cat $(BUILD)/tech/lef.txt) $(HANDOFF_DIR)/filter_bank/filter_bank.lef \
	  $(handoff_faults)/pin/skua_rs.lef --work $(handoff_faults)/pin,\
	  "view skua_rs LEF against the netlist: pin reg_ack missing")

.PHONY: handoff handoff-views handoff-check handoff-faults
