current_design skua_rs
source /opt/signoff/sdc.tcl
create_clock -name clk_ring -period $ring_period [get_ports {clk_ring}]
create_clock -name clk_agent -period ten [get_ports {clk_agent}]
set_clock_uncertainty -setup 28.000 clk_ring
port_budget clk_ring 470 [get_ports {ring_cw_in_valid}] [get_ports {ring_cw_out_valid}]
set_max_delay 700.000 -from [get_clocks {clk_ring}] -to [set_false_path -hold -from [get_clocks {clk_agent}]]
set_load 5.000 [get_ports {reg_ack}]
