# Flow settings of the speed grade, over the base's

# Clock trees: no trunk buffer, and a copy of each clock gate for every 20
# of its registers
set clock_trunk_at_butterfly 0
set clock_gate_split_sinks 20
