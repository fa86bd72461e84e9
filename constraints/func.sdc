# Functional mode

set samp_period 12.207
set fab_period 20.0
set hold_uncertainty 0.04
set data_transition 1.5
source constraints/func_mode.sdc
