set ring_period 943
set scan_enable 0

# inputs as driven from the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/filter_bank.common.sdc
