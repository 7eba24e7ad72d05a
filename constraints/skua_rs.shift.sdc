set ring_period 10000
set agent_period 10000
set reg_period 10000
set scan_enable 1

# inputs as driven from the chip
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/skua_rs.common.sdc

# scan ports
port_budget clk_ring 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
port_budget clk_agent 4000 [get_ports {scan_in[4]}] [get_ports {scan_out[4]}]
port_budget clk_reg 4000 [get_ports {scan_in[5]}] [get_ports {scan_out[5]}]
