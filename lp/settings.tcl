# Flow settings of the power recovery revision, over the base's

# Spare islands on a 210 um grid, and synchronizer pairs on one leaf, as
# in the compact derivative's production layout
set spare_island_pitch 210.0
set place_synchronizer_pairs 1

# Pairs that the later placement steps draw further apart than the
# floorplan check's limit are put back together
set synchronizer_pair_distance 15.0

# Islands for reach stand 10 um inside it, since the repairs after the
# islands are laid out add cells up to 6 um beyond the margin of 5 um.
# A tie cell that repair moves to its SRAM pin, an SRAM port's clock gate
# hung beside its pin and the tree's buffers can still land beyond reach,
# so those are moved back 4 um inside it after placement and after the
# tree.
set spare_reach_margin 10.0
set spare_reach_draw 4.0

# Spare island trials name their grid pitch through the environment
if {[info exists ::env(LP_SPARE_PITCH)]} {
    set spare_island_pitch $::env(LP_SPARE_PITCH)
}

# Clock trees: each SRAM port's clock gate takes the place of the macro
# pin on the tree, with the drive of the base's pin buffer, and every
# gate keeps its whole subtree. Leaf clusters
# reach 150 um, and spare flops within 150 um of an ungated register join
# the nearest ungated leaf after the tree, rather than each taking a
# branch of its own (trials B2 and M, runs/lp-trials.rst). A joined flop
# that would slow its leaf beyond the aim moves to the next leaf.
set clock_gate_split_sinks 0
set sram_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_cluster_diameter 150
set spare_flop_leaves nearest
set spare_flop_reach 150.0

# Clock gates whose clock pin is over the tree's slew aim keep their
# edge: a buffer of their own (trials GP, GW and GX in runs/lp-trials.rst)
# cost 0.10 to 0.17 mW and widened the clock spread or left the slowest
# gates as they were (review LP-6). Trials name the mend and its
# tolerance through the environment.
if {[info exists ::env(LP_GATE_PINS)]} {
    set gate_clock_pin_mend $::env(LP_GATE_PINS)
}
if {[info exists ::env(LP_GATE_TOL)]} {
    set gate_clock_pin_tolerance $::env(LP_GATE_TOL)
}

# Leaf cluster trials name their diameter through the environment, each
# in a build folder of its own
if {[info exists ::env(LP_CLUSTER_DIAMETER)]} {
    set clock_cluster_diameter $::env(LP_CLUSTER_DIAMETER)
}

# Power trials name their measures through the environment
if {[info exists ::env(LP_SPARE_FLOP_LEAVES)]} {
    set spare_flop_leaves $::env(LP_SPARE_FLOP_LEAVES)
}
if {[info exists ::env(LP_SPARE_FLOP_REACH)]} {
    set spare_flop_reach $::env(LP_SPARE_FLOP_REACH)
}
if {[info exists ::env(LP_RECOVER_POWER)]} {
    set recover_power_percent $::env(LP_RECOVER_POWER)
}

# Routing: data nets are mended to 0.93 ns on extracted wires after
# detailed routing, as in the second stepping's change. Sign-off read the
# slowest net of run L1 4.4% slower than the flow's extraction.
set route_slew_target 0.93
