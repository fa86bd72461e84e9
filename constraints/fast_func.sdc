# Functional mode, 98.304 MHz grade

set samp_period 10.172
set fab_period 20.0
set hold_uncertainty 0.06
set data_transition 1.0
source constraints/func_mode.sdc
