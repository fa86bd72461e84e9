# Scan shift mode, 98.304 MHz grade

set samp_period 50.0
set fab_period 50.0
set hold_uncertainty 0.06
set data_transition 1.0
source constraints/shift_mode.sdc
