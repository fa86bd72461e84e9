# Flow settings of the speed grade, over the base's

# Clock trees: a copy of each clock gate for every 20 of its registers
set clock_gate_split_sinks 20
