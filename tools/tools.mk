ifndef tools_mk_included
tools_mk_included := 1

THREADS ?= 8
SYNTH_EFFORT ?= medium

# synthesis: the script reads its settings from the environment
synthesis_command = gatesyn tools/synth.tcl
synthesis_tool_files = tools/synth.tcl

# place and route, one session a stage; the log hook fails a run whose
# messages show a constraint that matches nothing or a broken supply
layout_command = laypnr -exit -no_splash -threads $(THREADS)
layout_log_check = python3 tools/check_log.py
layout_settings = tools/layout_settings.tcl
layout_tool_files = tools/check_log.py tools/layout_settings.tcl
# the repair of a routed layout, for a level's eco stage
routed_repair = tools/routed_repair.tcl
# the hold repair of a level's hold stage
hold_repair = tools/hold_repair.tcl

# pictures come from the open tool, which reads the DEF
picture_command = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# equivalence of a layout's netlist with the RTL: $(1) level, $(2) stage,
# $(3) work folder, $(4) the file that marks a pass. The checker refuses paths
# through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one below. scan_out is tied low in the RTL and driven by the
# chains in the layout, so it comes off both designs, and scan_en is held at 0.
define equivalence_rules
$(4): $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/synth/netlist.v $(rtl_$(1)) flow/common/netlist.tcl tools/tools.mk
	@echo "$(1): equivalence of $(2)"
	@rm -rf $(3) && mkdir -p $(3)/in
	@$(call layout_environment,$(1)) STAGE=$(2) REMOVE_PORTS='scan_out*' NETLIST=$(3)/in/netlist.v \
	  $(layout_command) flow/common/netlist.tcl > $(3)/netlist.log 2>&1 || { tail -20 $(3)/netlist.log; exit 1; }
	@libraries="$$$$(cat $(BUILD)/tech/liberty_ss.txt)"; \
	gatesyn ref --top $(1) $$$$(for path in $$$$libraries; do printf -- '--lib %s ' $$$$path; done) \
	  --remove-port scan_out --findings $(3)/findings.txt -o $(3)/in/ref.v $(rtl_$(1)) > $(3)/ref.log 2>&1 || \
	  { tail -20 $(3)/ref.log; exit 1; }; \
	cp -r $(BUILD)/$(1)/synth/stages $(3)/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$$$(echo $$$$libraries | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_ring']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIVALENCE_SECONDS)"; \
	  echo "threads: $(THREADS)"; } > $(3)/job.yaml
	@cd $$$$(realpath $(3)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	@tail -3 $(3)/eqcheck.log
	@touch $$@
endef
EQUIVALENCE_SECONDS ?= 1800

tool_versions:
	@gatesyn --version | head -1
	@laypnr -version
	@poppy --version
	@eqcheck --version | head -1
.PHONY: tool_versions

# every tool that CI calls must be on the machine
tool_check:
	@for tool in make python3 verilator yosys openroad sta gatesyn laypnr poppy eqcheck signoff; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
.PHONY: tool_check

endif
