# Clocks, derates and design rules

# Create the two clocks
create_clock -name samp_clk -period $samp_period [get_ports samp_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

# Set uncertainty
set_clock_uncertainty -setup 0.35 [get_clocks samp_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fab_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {samp_clk fab_clk}]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Limit transition and fanout
set_max_transition $data_transition [current_design]
set_max_transition -clock_path 0.75 [all_clocks]
set_max_fanout 20 [current_design]
