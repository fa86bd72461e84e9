# Crossings between the clocks

# Crossings go through two-flop synchronizers or held words that are loaded
# only after a synchronized toggle. Bound them to one sample period, the
# least time a toggle takes through a synchronizer, so that every held word
# is stable before it is read.
set_max_delay $samp_period -ignore_clock_latency -from [get_clocks samp_clk] -to [get_clocks fab_clk]
# Same bound from the fabric side, for the same reason.
set_max_delay $samp_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks samp_clk]

# The clocks have no phase relation, so no hold check applies between them.
set_false_path -hold -from [get_clocks samp_clk] -to [get_clocks fab_clk]
# Same from the fabric side, the synchronizer stages take any arrival time.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks samp_clk]
