# Flow settings of the four-slot derivative, over the base's

# SRAM macro, 1 kbyte
set sram_lef $build_dir/sram_256x32.lef
set sram_lib $build_dir/sram_256x32_tt.lib
set sram_fast_lib $build_dir/sram_256x32_tt_fast.lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

# Outline: the base's notch size, the height from the strap rule and the
# width from the cell area (doc/floorplan.rst, Four-slot derivative)
set die_width 2250.0
set die_height 2375.0
set notch_width 1064.0
set notch_height 952.0
if {[info exists ::env(S4_DIE_WIDTH)]} {
    set die_width $::env(S4_DIE_WIDTH)
}

# Macro plan trials move the phase history pair and the zoom rows through
# the environment, each in a build folder of its own
if {[info exists ::env(S4_PHASE_BAND)]} {
    set phase_band $::env(S4_PHASE_BAND)
}
if {[info exists ::env(S4_MIXER_BAND)]} {
    set mixer_band $::env(S4_MIXER_BAND)
}

# Pins in the derivative's order
set pins_script s4/pins.tcl

# Scan enable tree: planned from the west pin and kept out of the repairs.
# Synthesis inverts scan_en into the SRAM port gates' select terms, which
# take it from one inverter on the tree.
set scan_enable_tree planned
set scan_enable_inverted_loads 1

# Read registers beside their macros' read pins, as the half-cycle read
# path from the SRAM's falling-edge output needs
set read_register_reach 100.0

# Rows stop at the macro halo, so read registers go just beyond it
set row_cut_height $macro_halo

# Spare islands on a 210 um grid, and synchronizer pairs on one leaf, as
# in the power recovery revision
set spare_island_pitch 210.0
set place_synchronizer_pairs 1

# Pairs that the later placement steps draw further apart than the
# floorplan check's limit are put back together
set synchronizer_pair_distance 15.0
set spare_reach_margin 10.0
set spare_reach_draw 4.0

# Clock trees as the power recovery revision's: each SRAM port's gate
# takes its macro pin's place on the tree, every gate keeps its subtree,
# leaf clusters reach 150 um, and spare flops near an ungated register
# join the nearest ungated leaf
set clock_gate_split_sinks 0
set sram_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_cluster_diameter 150
set spare_flop_leaves nearest
set spare_flop_reach 100.0

# Trials of the clock gates' clock pins name the step through the
# environment
if {[info exists ::env(S4_GATE_PINS)]} {
    set gate_clock_pin_mend $::env(S4_GATE_PINS)
}

# Routing: data nets mended to 0.93 ns on extracted wires after detailed
# routing, as in the power recovery revision
set route_slew_target 0.93
