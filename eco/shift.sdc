# Scan shift mode, second stepping

source constraints/shift.sdc

# Raise hold uncertainty to the extended-temperature figure
set_clock_uncertainty -hold 0.06 [get_clocks {samp_clk fab_clk}]

# Lower the data transition limit, clock nets unchanged
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.75 [all_clocks]
