# Scan shift mode

set samp_period 50.0
set fab_period 50.0
set hold_uncertainty 0.04
set data_transition 1.5
source constraints/shift_mode.sdc
