ifndef checks_tools_mk_included
checks_tools_mk_included := 1

# simulator of the own checks: four states, every register and memory
# starting at X; netlists run on the kit's cell models without timing
check_simulator = poppy sim
check_netlist_simulator = poppy sim -nospecify

# the bench on one seed, for the seed sweeps: $(1) file list, two threads a run
seed_simulator = poppy sim --threads 2 -f $(1) --top skua_rs_tb

endif
