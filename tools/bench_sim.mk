# Simulator runs of the bench outside sign-off

# $(1) is a file list, $(2) the plusargs and defines of the run
SIM_BENCH = poppy sim -f $(1) --top hampi_pna_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --seed 1 $(2)
