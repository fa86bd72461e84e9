# Flow settings of the compact derivative, over the base's

# Outline: a rectangle, no wider than 2,400 um, sized for 60% starting
# utilization (doc/floorplan.rst, Compact derivative). The plan names the
# macro arrangement; a trial build may name another one through the
# environment, in a build folder of its own.
set outline_shape rectangle
set compact_plan tall
if {[info exists ::env(COMPACT_PLAN)]} {
    set compact_plan $::env(COMPACT_PLAN)
}
set max_die_width 2400.0
set utilization_target 60.0
set notch_width_share 0.0
set notch_height_share 0.0

# SRAM input buffers, a trial built only where COMPACT_SRAM_BUFFERS is 1,
# in a build folder of its own: cell rows beside the macro edges that face
# the side edges, and a driver beside each address, mask and write-data
# pin that the placer leaves far from its own
set sram_input_buffers 0
if {[info exists ::env(COMPACT_SRAM_BUFFERS)]} {
    set sram_input_buffers $::env(COMPACT_SRAM_BUFFERS)
}

# Die of each plan. The height puts the core's north edge between a VGND
# strap and the VPWR strap above it.
switch $compact_plan {
    ring {
        set die_width 2400.0
        set die_height 1960.0
    }
    columns {
        set die_width 2195.0
        set die_height 2140.0
    }
    tall {
        set die_width 1960.0
        set die_height 2390.0
    }
    default {
        error "settings: no plan $compact_plan"
    }
}

# Pins on the north edge, over the logic that takes the sample stream
set north_pin_pitch 10.0

# The ring's north band holds the mixer and input FIFO. Each band may
# grow by up to band_slack um, so that every channel between macro rows
# sees both met5 straps.
set ring_north_band 140.0
set band_slack 90.0

# Rows are cut this far above and below each macro, the edge channel and
# one routing grid step, so that no row is left between a macro and the
# core edge
set row_cut_height [expr {$edge_channel + $gcell_pitch}]

# Macro columns stand edge_channel from the side edges. With the input
# buffers they stand further in, by a strip of rows beyond the halo that
# holds a whole VPWR and a whole VGND met4 strap at any phase (one strap
# pitch and one strap width, and a micron each side), so that the strip's
# rails reach the met5 straps. Both columns move in by the same step, which
# keeps the spine's centre and the north pins where they are.
set side_channel $edge_channel
if {$sram_input_buffers} {
    set side_channel [expr {$macro_halo + $strap4_pitch + $strap4_width + 2.0}]
}

# Clock trees: no trunk buffer, and a copy of each sample clock gate for
# every 20 of its registers, as in the speed grade. The fabric clock keeps
# its gates whole.
set clock_trunk_at_butterfly 0
set clock_gate_split_sinks 20
set clock_gate_split_clocks {samp_clk}

# Scan enable tree: planned from the west pin and kept out of the repairs
set scan_enable_tree planned

# Read registers beside their macros' read pins, as the half-cycle read
# path from the SRAM's falling-edge output needs
set read_register_reach 100.0

# SRAM address, mask and write-data pins want their drivers within this
# reach. With the input buffers, each pin driven from further away after
# the timing-driven placement gets a buffer at the row site nearest to it,
# or its tie cell moved there, held through the repairs.
set sram_input_reach 200.0
set sram_input_buffer_cell sky130_fd_sc_hd__buf_4

# Repair the loss-of-lock register's paths to 0.6 ns above the clock's
# 0.35 ns setup uncertainty. The metal stepping's quarter test adds its
# spare gates between the released compare and this register.
set setup_reserve {u_unwrap.lost 0.95}

# Spare islands on a 210 um grid, and synchronizer pairs on one leaf
set spare_island_pitch 210.0
set place_synchronizer_pairs 1

# Pairs that the later placement steps draw further apart than the
# floorplan check's limit are put back together
set synchronizer_pair_distance 15.0
