source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
create_clock -name clk_agent -period $agent_period [get_ports clk_agent]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 28 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]
set_clock_uncertainty -setup 25 [get_clocks clk_agent]
set_clock_uncertainty -hold 8 [get_clocks clk_agent]
# the register port names no setup uncertainty, so it takes the ring clock's
set_clock_uncertainty -setup 28 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the queue register files have one timing view for every corner, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# scan_en is 0 in functional operation and 1 while the chains shift
set_case_analysis $scan_enable [get_ports scan_en]

# loads
set_load 10 [get_ports {ring_cw_out_* ring_ccw_out_*}]
set_load 5 [get_ports {agent_in_ready agent_out_valid agent_out_flit* reg_ack reg_rdata* scan_out*}]

# port budgets, counted from the mean clock arrival at the port registers
proc port_budget {clock budget inputs outputs} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# ring buses; ring_stop_id is static, but it is timed as a ring input, which needs no exception
port_budget clk_ring 470 [get_ports {ring_cw_in_* ring_ccw_in_* ring_stop_id*}] [get_ports {ring_cw_out_* ring_ccw_out_*}]

# agent ports
port_budget clk_agent 330 [get_ports {agent_in_valid agent_in_flit* agent_out_ready}] [get_ports {agent_in_ready agent_out_valid agent_out_flit*}]

# register port
port_budget clk_reg 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}] [get_ports {reg_ack reg_rdata*}]

# raw resets
#
# The raw resets reach only the reset synchronizers in u_reset_control. They are
# asynchronous inputs: the zero input delay on each reset's own clock only gives the
# layout tools a reference, and the bound on the wire below replaces the clocked check.
set resets [get_ports {rst_ring_n rst_agent_n rst_reg_n}]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_input_delay 0 -clock clk_agent [get_ports rst_agent_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
# asserted asynchronously and released through two flops, so only the wire needs a bound
set_max_delay 800 -ignore_clock_latency -from $resets
# no hold check, because every domain resynchronizes the release
set_false_path -hold -from $resets

# clock domain crossings
#
# Every crossing ends in the first stage of a two-flop synchronizer, or in a register
# that a synchronized level enables. The bits of a Gray pointer must land within one
# period of the faster clock (833 ps) of each other, less up to 100 ps of skew between
# the trees, so every crossing is bounded to 700 ps.
set queue_synchronizers [get_pins {*u_ring_to_agent_queue*stage1*/D *u_agent_to_ring_queue*stage1*/D}]
# Gray pointers and reset handshake levels from the ring side of the agent queues
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_ring] -to $queue_synchronizers
# Gray pointers, handshake levels and the parity error toggle from the agent side
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_agent] -to $queue_synchronizers
# no hold check between clocks without a fixed phase
set_false_path -hold -from [get_clocks clk_ring] -to $queue_synchronizers
# no hold check between clocks without a fixed phase
set_false_path -hold -from [get_clocks clk_agent] -to $queue_synchronizers

# The register port's request fields stay stable from before the request level rises
# until the acknowledge falls, and its read data from before the acknowledge rises.
set ring_side [get_pins {*u_register_port*u_request_sync*stage1*/D *u_register_port*access_write*/D *u_register_port*access_address*/D *u_register_port*access_wdata*/D}]
set reg_side [get_pins {*u_register_port*u_acknowledge_sync*stage1*/D *u_register_port*reg_rdata*/D}]
# request level, and the held request fields that the synchronized request takes in
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_reg] -to $ring_side
# acknowledge level, and the held read data that the synchronized acknowledge takes in
set_max_delay 700 -ignore_clock_latency -from [get_clocks clk_ring] -to $reg_side
# no hold check between clocks without a fixed phase
set_false_path -hold -from [get_clocks clk_reg] -to $ring_side
# no hold check between clocks without a fixed phase
set_false_path -hold -from [get_clocks clk_ring] -to $reg_side
