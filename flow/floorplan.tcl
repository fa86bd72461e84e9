# Floorplan

set start_from netlist
source flow/setup.tcl

set block [ord::get_db_block]
set site_width 0.46
set row_height 2.72

proc snap_down {value grid {offset 0.0}} {
    expr {floor(($value - $offset) / $grid + 1e-6) * $grid + $offset}
}
proc snap_up {value grid {offset 0.0}} {
    expr {ceil(($value - $offset) / $grid - 1e-6) * $grid + $offset}
}

# Cut the notch from the northeast corner, by its share of the die or by
# its own size
if {$notch_width > 0.0} {
    set notch_x [expr {$die_width - $notch_width}]
    set notch_y [expr {$die_height - $notch_height}]
} else {
    set notch_x [snap_down [expr {(1.0 - $notch_width_share) * $die_width}] 0.005]
    set notch_y [snap_down [expr {(1.0 - $notch_height_share) * $die_height}] 0.005]
}
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]

# Inset the core on every edge, on the site and row grid
set core_left [snap_up $core_margin $site_width]
set core_bottom [snap_up $core_margin $row_height]
set core_right [snap_down [expr {$die_width - $core_margin}] $site_width]
set core_notch_x [snap_down [expr {$notch_x - $core_margin}] $site_width]
set core_notch_y [snap_down [expr {$notch_y - $core_margin}] $row_height $core_bottom]
set core_top [snap_down [expr {$die_height - $core_margin}] $row_height $core_bottom]
set core_outline [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "floorplan: die $die_outline"
puts "floorplan: core $core_outline"

# Find the SRAMs by master
set sram_size {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $sram_master} continue
    if {![regexp {^u_(zoom|phist|xspec)_([0-9])\.} [$inst getName] -> role bank]} {
        error "floorplan: no place for SRAM [$inst getName]"
    }
    dict set srams ${role}_$bank $inst
    set sram_size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
if {[dict size $srams] != 8} {
    error "floorplan: found [dict size $srams] SRAMs, expected 8"
}
lassign $sram_size sram_width sram_height

# SRAM top edges sit a little above a routing grid line
proc sram_bottom_below {top_limit} {
    global gcell_pitch gcell_offset sram_height
    expr {[snap_down $top_limit $gcell_pitch $gcell_offset] - $sram_height}
}
proc sram_bottom_above {bottom_limit} {
    global gcell_pitch gcell_offset sram_height
    expr {[snap_up [expr {$bottom_limit + $sram_height}] $gcell_pitch $gcell_offset] - $sram_height}
}

# Zoom buffer, two rows of two under the notch, half 0 on top
set zoom_east_x [snap_down [expr {$core_right - $edge_channel - $sram_width}] $site_width]
set zoom_west_x [snap_down [expr {$zoom_east_x - $column_channel - $sram_width}] $site_width]
set upper_row_y [sram_bottom_below [expr {$core_notch_y - $mixer_band}]]

# Rows between the two macro rows hold read registers, so they must see a
# VPWR and a VGND met5 strap. Lower the second row until they do.
proc sees_both_straps {bottom top} {
    global vpwr_strap5_y vgnd_strap5_y strap5_pitch strap5_width
    set margin [expr {$strap5_width / 2 + 2.0}]
    foreach first [list $vpwr_strap5_y $vgnd_strap5_y] second [list $vgnd_strap5_y [expr {$vpwr_strap5_y + $strap5_pitch}]] {
        set shift [expr {ceil(($bottom + $margin - $first) / $strap5_pitch) * $strap5_pitch}]
        if {$second + $shift + $margin <= $top} {
            return 1
        }
    }
    return 0
}
set lower_row_top [snap_down [expr {$upper_row_y - $row_channel}] $gcell_pitch $gcell_offset]
while {![sees_both_straps [expr {$lower_row_top + $macro_halo}] [expr {$upper_row_y - $macro_halo}]]} {
    set lower_row_top [expr {$lower_row_top - $gcell_pitch}]
}
set lower_row_y [expr {$lower_row_top - $sram_height}]

# Spectrum sums at the west, in the same two rows
set xspec_x [snap_up [expr {$core_left + $edge_channel}] $site_width]

# Phase history side by side in the upper arm, against the notch
set phist_east_x [snap_down [expr {$core_notch_x - $edge_channel - $sram_width}] $site_width]
set phist_west_x [snap_down [expr {$phist_east_x - $column_channel - $sram_width}] $site_width]
set phist_y [sram_bottom_above [expr {$core_notch_y + $phase_band}]]

# Face the write data of each pair into the channel between its macros
set sram_places [dict create \
    zoom_0  [list $zoom_west_x $upper_row_y R0] \
    zoom_1  [list $zoom_east_x $upper_row_y MY] \
    zoom_2  [list $zoom_west_x $lower_row_y MX] \
    zoom_3  [list $zoom_east_x $lower_row_y R180] \
    xspec_0 [list $xspec_x $upper_row_y MY] \
    xspec_1 [list $xspec_x $lower_row_y R180] \
    phist_0 [list $phist_west_x $phist_y R0] \
    phist_1 [list $phist_east_x $phist_y MY]]

dict for {name place} $sram_places {
    lassign $place x y orientation
    set inst [dict get $srams $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-8s %-22s at %9.3f %9.3f %s" $name [$inst getName] $x $y $orientation]
}

# Keep rows and taps off the halos, and drop the short rows of the
# channels beside the short edges, which are left to routing
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Place the pins and swap in scan flops
source $pins_script
source flow/scan_replace.tcl

stage_end floorplan

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
report_design_area
