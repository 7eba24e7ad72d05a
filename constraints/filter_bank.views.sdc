set ring_period 943
set scan_enable 0

# No driving cells here: the timing model would count the clock port's driver into every
# arc, and the top already times its own drivers.
source constraints/filter_bank.common.sdc
