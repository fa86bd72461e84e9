# Flow settings of the speed grade, over the base's

# Clock trees: no trunk buffer, and a copy of each sample clock gate for
# every 20 of its registers. The fabric clock keeps the base's gates, so
# that its arrivals, and the chip's tree that balances them, stay the same.
set clock_trunk_at_butterfly 0
set clock_gate_split_sinks 20
set clock_gate_split_clocks {samp_clk}
