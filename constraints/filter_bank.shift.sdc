set ring_period 10000
set scan_enable 1

# inputs as driven from the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/filter_bank.common.sdc
