# Floorplan of the compact derivative: a rectangle at 60% utilization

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

if {$outline_shape ne "rectangle" || $die_width > $max_die_width} {
    error "floorplan: the derivative needs a rectangle no wider than $max_die_width um"
}

# Inset the core on every edge, on the site and row grid
set core_left [snap_up $core_margin $site_width]
set core_bottom [snap_up $core_margin $row_height]
set core_right [snap_down [expr {$die_width - $core_margin}] $site_width]
set core_top [snap_down [expr {$die_height - $core_margin}] $row_height $core_bottom]

# The core's north edge must lie between a VGND strap and the VPWR strap
# above it, or the grid generator adds a strap off the pitch
set strap_clearance [expr {$strap5_width / 2 + 1.0}]
set phase [expr {fmod($core_top - $vgnd_strap5_y, $strap5_pitch)}]
if {$phase < $strap_clearance || $phase > $vpwr_strap5_y + $strap5_pitch - $vgnd_strap5_y - $strap_clearance} {
    error [format "floorplan: the core's north edge at %.2f um is not between a VGND strap and the VPWR strap above it" $core_top]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site $site
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "floorplan: plan $compact_plan, die $die_width x $die_height, core $core_left $core_bottom $core_right $core_top"

# Find the SRAMs by master
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $sram_master} continue
    if {![regexp {^u_(zoom|phist|xspec)_([0-9])\.} [$inst getName] -> role bank]} {
        error "floorplan: no place for SRAM [$inst getName]"
    }
    dict set srams ${role}_$bank $inst
    set sram_width [ord::dbu_to_microns [$master getWidth]]
    set sram_height [ord::dbu_to_microns [$master getHeight]]
}
if {[dict size $srams] != 8} {
    error "floorplan: found [dict size $srams] SRAMs, expected 8"
}

# SRAM top edges sit a little above a routing grid line
proc sram_bottom_below {top_limit} {
    global gcell_pitch gcell_offset sram_height
    expr {[snap_down $top_limit $gcell_pitch $gcell_offset] - $sram_height}
}
proc sram_bottom_above {bottom_limit} {
    global gcell_pitch gcell_offset sram_height
    expr {[snap_up [expr {$bottom_limit + $sram_height}] $gcell_pitch $gcell_offset] - $sram_height}
}

# Cell rows between two macro rows hold read registers, so they must see
# a VPWR and a VGND met5 strap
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

# Stack macro rows between a lowest bottom and a highest top. The bands
# at the core edges may give up to band_slack um each, and every inner row
# may move up to half a strap pitch from even spacing, so that each
# channel between two rows sees both straps. Of the stackings that do,
# take the one with the widest narrowest channel.
proc inner_rows {bottom top count} {
    global sram_height macro_halo gcell_pitch strap5_pitch
    set rows [list $bottom]
    set step [expr {($top - $bottom) / ($count - 1)}]
    for {set index 1} {$index < $count - 1} {incr index} {
        set ideal [expr {$bottom + $index * $step}]
        set below [expr {[lindex $rows end] + $sram_height + $macro_halo}]
        set best ""
        for {set y [sram_bottom_above [expr {$ideal - $strap5_pitch / 2}]]} {$y <= $ideal + $strap5_pitch / 2} {set y [expr {$y + $gcell_pitch}]} {
            if {![sees_both_straps $below [expr {$y - $macro_halo}]]} continue
            if {$best eq "" || abs($y - $ideal) < abs($best - $ideal)} {
                set best $y
            }
        }
        if {$best eq ""} {
            return {}
        }
        lappend rows $best
    }
    if {![sees_both_straps [expr {[lindex $rows end] + $sram_height + $macro_halo}] [expr {$top - $macro_halo}]]} {
        return {}
    }
    lappend rows $top
}

proc macro_rows {bottom_limit top_limit count} {
    global sram_height gcell_pitch band_slack
    set best {}
    set best_channel 0
    for {set bottom [sram_bottom_above $bottom_limit]} {$bottom <= $bottom_limit + $band_slack} {set bottom [expr {$bottom + $gcell_pitch}]} {
        for {set top [sram_bottom_below $top_limit]} {$top >= $top_limit - $sram_height - $band_slack} {set top [expr {$top - $gcell_pitch}]} {
            set rows [inner_rows $bottom $top $count]
            if {$rows eq {}} continue
            set narrowest [tcl::mathfunc::min {*}[lmap lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
                expr {$upper - $lower - $sram_height}
            }]]
            if {$narrowest > $best_channel + 1e-6} {
                set best $rows
                set best_channel $narrowest
            }
        }
    }
    if {$best eq {}} {
        error "floorplan: no stacking of $count macro rows gives every channel both straps"
    }
    puts [format "floorplan: macro rows at %s, narrowest channel %.1f um" $best $best_channel]
    return $best
}

# Macro columns: one against each side edge, the rest spread evenly
proc macro_columns {count} {
    global core_left core_right side_channel sram_width site_width
    set west [snap_up [expr {$core_left + $side_channel}] $site_width]
    set east [snap_down [expr {$core_right - $side_channel - $sram_width}] $site_width]
    set columns {}
    for {set index 0} {$index < $count} {incr index} {
        lappend columns [snap_down [expr {$west + $index * ($east - $west) / ($count - 1)}] $site_width]
    }
    return $columns
}

# Each plan gives each macro a column, a row and an orientation. In R0 a
# macro's port 1 read data (dout1) lies on its north edge and its port 0
# write and read data on its south edge; port 0's address is on the west
# edge and port 1's on the east edge. The bottom row faces its read data
# north and the top row south, into the channels, and the south edges
# that face the core edge carry only write data. West of the centre, port
# 1's address faces east, towards the butterfly engine, and east of it,
# west; the spectrum sums face port 1, their AHB-Lite readout, west.
switch $compact_plan {
    ring {
        # Three columns and three rows with the centre left to the
        # butterfly engine. The spectrum sums take the middle row, whose
        # long edges both face channels, since they read on both ports.
        # The mixer takes the north band.
        set columns [macro_columns 3]
        set rows [macro_rows [expr {$core_bottom + $edge_channel}] [expr {$core_top - $ring_north_band}] 3]
        set plan {
            phist_0 0 2 MX    zoom_0 1 2 MX    zoom_1 2 2 R180
            xspec_0 0 1 MY                     xspec_1 2 1 R0
            phist_1 0 0 R0    zoom_2 1 0 R0    zoom_3 2 0 MY
        }
    }
    columns - tall {
        # Two columns of four with a spine of logic between them: phase
        # history and spectrum sums west, zoom banks east. Each pair's read
        # data face the channel between them, and the spectrum sums take
        # the middle rows, whose long edges both face channels.
        set columns [macro_columns 2]
        set rows [macro_rows [expr {$core_bottom + $edge_channel}] [expr {$core_top - $edge_channel}] 4]
        set plan {
            phist_0 0 3 MX    zoom_0 1 3 R180
            xspec_0 0 2 R180  zoom_1 1 2 MY
            xspec_1 0 1 MY    zoom_2 1 1 R180
            phist_1 0 0 R0    zoom_3 1 0 MY
        }
    }
}

set sram_places {}
foreach {name column row orientation} $plan {
    set x [lindex $columns $column]
    set y [lindex $rows $row]
    set inst [dict get $srams $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set sram_places $name [list $x $y $orientation]
    puts [format "floorplan: %-8s %-22s at %9.3f %9.3f %s" $name [$inst getName] $x $y $orientation]
}

# Keep rows and taps off the halos, and drop the short rows of the
# channels beside the short edges, which are left to routing. Rows are cut
# further above and below the macros, so that none is left between a
# macro and the core edge: the grid generator would feed the rails of such
# a row with met5 straps off the chip's pitch.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $row_cut_height -row_min_width $row_min_width

# Place the pins and swap in scan flops
source compact/pins.tcl
source flow/scan_replace.tcl

stage_end floorplan

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
report_design_area
