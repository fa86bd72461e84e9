# Flow settings

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$slow_corner.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$fast_corner.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set build_dir $::env(FLOW_BUILD)
set sram_lef $build_dir/sram_512x32.lef
set sram_lib $build_dir/sram_512x32_tt.lib
set sram_fast_lib $build_dir/sram_512x32_tt_fast.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set site unithd
set threads 4
set signal_layers met1-met4
set clock_layers met3-met4
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdfbb*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# Floorplan: outline, frozen with the RTL
set die_width 2660.0
set die_height 2720.0
set notch_width_share 0.40
set notch_height_share 0.35
set notch_width 0.0
set notch_height 0.0
set core_margin 10.0
set utilization_target 46.0
set utilization_tolerance 1.0

# Floorplan: macro keep-outs and channels
set macro_halo 20.0
set minimum_channel 14.0
set edge_channel 40.0
set column_channel 60.0
set row_channel 140.0
set row_min_width 40.0
set mixer_band 150.0
set phase_band 100.0

# Floorplan: global routing grid that SRAM top edges keep in step with
set gcell_pitch 6.9
set gcell_offset 0.8

# Floorplan: pins
set pins_script flow/pins.tcl
set pin_edge_clearance 50.0
set phase_pin_pitch 10.0

# Floorplan: taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 55.2
set strap5_width 3.2
set strap5_pitch 180.0
set vpwr_strap5_y 45.0
set vgnd_strap5_y 135.0

# Scan
set scan_chains_samp 7
set scan_chains_fab 1
set scan_strip 40.0

# Placement
set place_density 0.55
set repair_margin 10
set fanout_limit 20

# Placement: read registers held beside their SRAM read pins, within this
# many um, or left to the placer at 0
set read_register_reach 0

# Placement: scan enable tree, built by the repairs or planned by
# flow/scan_enable_tree.tcl
set scan_enable_tree repair
set scan_enable_leaf_cell sky130_fd_sc_hd__buf_4
# Leaves keep room for the scan enables of clock gate copies, which the
# clock tree stage adds after the tree is fixed
set scan_enable_leaf_loads 18
set scan_enable_branch_cell sky130_fd_sc_hd__buf_8
set scan_enable_branch_fanout 6
set scan_enable_trunk_cell sky130_fd_sc_hd__buf_16
set scan_enable_trunk_pitch 600.0
set scan_enable_inverted_loads 0
set scan_enable_inverter_cell sky130_fd_sc_hd__inv_2
set scan_enable_slew 0.8

# Placement: spare cell islands on a grid of this pitch, none at 0. An
# island goes on each tile with at least spare_tile_cells logic cells, and
# more islands are added until every logic cell is within spare_reach,
# less a margin for legalization.
set spare_island_pitch 0.0
set spare_tile_cells 20
set spare_reach 150.0
set spare_reach_margin 5.0
# Cells that later repairs or the clock tree put beyond reach are moved
# back this far inside it, none at 0
set spare_reach_draw 0.0
set spare_ties 2
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_mix {
    sky130_fd_sc_hd__sdfrtp_1 1 sky130_fd_sc_hd__nand2_1 2 sky130_fd_sc_hd__nor2_1 2
    sky130_fd_sc_hd__inv_1 2 sky130_fd_sc_hd__mux2_1 1 sky130_fd_sc_hd__xor2_1 1
    sky130_fd_sc_hd__a21oi_1 1 sky130_fd_sc_hd__o21ai_1 1 sky130_fd_sc_hd__buf_2 2
}

# Placement: synchronizer stages side by side, their joining net kept out
# of the repairs, and both on one clock leaf
set place_synchronizer_pairs 0

# Clock trees
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_trunk_at_butterfly 1
set clock_tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_tree_slew 0.21
set clock_tree_skew 0.15
set clock_cluster_size 20
set clock_cluster_diameter 60
set clock_ndr none
set sram_clock_cell sky130_fd_sc_hd__clkbuf_4
set sram_wire_cell sky130_fd_sc_hd__clkbuf_16
# Cell of a clock gate that drives an SRAM clock pin, as synthesized if
# empty
set sram_gate_cell ""
set clock_gate_cells sky130_fd_sc_hd__sdlclkp_*
set clock_gate_split_sinks 0
set clock_gate_split_clocks {samp_clk fab_clk}
# Spare flops as sinks of the tree builder, or joined to the nearest
# ungated leaf after it where an ungated register lies within reach
set spare_flop_leaves tree
set spare_flop_reach 150.0
# Clock gates whose clock pin is over the tree's slew aim after the
# tree's skew repair get a buffer of their own: "inline" on their net, or
# "balanced", inline or beside their old driver where that keeps the
# register arrivals within their range and this tolerance (ns), or not at
# all; or, "placed", are moved beside their clock net's driver at the
# larger gate cell where that keeps the arrivals so; none if empty
set gate_clock_pin_mend ""
set gate_clock_pin_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set gate_clock_pin_gate_cell sky130_fd_sc_hd__sdlclkp_4
set gate_clock_pin_tolerance 0.02

# Repair after the clock tree: share of the paths with slack whose cells
# may be made smaller for power, none at 0
set recover_power_percent 0

# Repair after the clock tree
set setup_margin 0.05
set hold_margin 0.03

# Registers whose setup repair works to a larger uncertainty, as pairs of
# register and uncertainty in ns, to hold slack for a planned metal change
set setup_reserve {}

# Routing
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_time_limit 3600
# After detailed routing, data nets over this transition on extracted
# wires get a larger driver or a buffer, none at 0
set route_slew_target 0.0
set route_seed 1

# Final layout
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set physical_cells [concat $fill_cells $tap_cell]

# Settings of the speed grade, where it is built
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
