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
layout_tool_files = tools/check_log.py

# pictures come from the open tool, which reads the DEF
picture_command = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

tool_versions:
	@gatesyn --version | head -1
	@laypnr -version
	@poppy --version
	@eqcheck --version | head -1
.PHONY: tool_versions

endif
