source /opt/signoff/sdc.tcl

# clock
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 28 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the directory SRAMs have one timing view for every corner, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan_en is 0 in functional operation and 1 while the chains shift
set_case_analysis $scan_enable [get_ports scan_en]

# loads
set_load 5 [all_outputs]

# port budgets
#
# Every input but stop_id comes from a ring channel register at the top, at worst the
# dispatch at the die centre: about 50 ps of clock to output, up to 150 um of buffered wire
# to the far end of the pin edge (0.8 ps/um at the slow corner) and 100 ps of skew across
# the hierarchy, 270 ps in all, so 300 ps.
#
# stop_id comes straight from the top's ring_stop_id port: 470 ps of port budget and up to
# 200 um of wire from the south edge, 630 ps, so 650 ps. It is static, so it could take an
# exception instead, but this budget is easy to meet and needs none.
#
# Every output is a result, credit or register read register. The result flits go through
# the top's result buffer bypass and three injection muxes along the bus to the egress
# register at the far ring edge, up to 290 um away: about 230 ps of wire, 125 ps of logic,
# setup and the same 100 ps of skew, 475 ps in all. Inside, a port register needs about
# 235 ps for clock to output, the port buffer and the wire to the pin. The top gets 650 ps,
# which leaves the partition 265 ps, so its output registers must sit by the pins.
set outside [at_mean_arrival clk_ring]
set inputs [get_ports {rst_n lookup_valid* lookup_req* result_*_credit csr_req csr_write csr_addr* csr_wdata* scan_in*}]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 650 [get_ports stop_id*]
set_input_delay {*}$outside -min 0 [get_ports stop_id*]
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
