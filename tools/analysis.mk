ifndef analysis_tools_mk_included
analysis_tools_mk_included := 1

# timer of the own analyses, one thread a session; the scripts keep to
# OpenSTA's commands, so "sta -no_splash -exit" can stand in for the flat
# timing and clock tree sessions, which read no database
analysis_timer = laypnr -exit -no_splash -threads 1

endif
