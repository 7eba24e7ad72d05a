ifndef checks_tools_mk_included
checks_tools_mk_included := 1

# simulator of the own checks: four states, every register and memory
# starting at X; netlists run on the kit's cell models without timing
check_simulator = poppy sim
check_netlist_simulator = poppy sim -nospecify

endif
