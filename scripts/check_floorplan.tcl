# Floorplan and scan check

source flow/settings.tcl
set_thread_count $threads
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : "$build_dir/floorplan.def"}]
set placed_def [expr {[info exists ::env(CHECK_PLACED_DEF)] ? $::env(CHECK_PLACED_DEF) : "$build_dir/place.def"}]
set failures 0
set tally [dict create]
set rectangle [expr {[info exists outline_shape] && $outline_shape eq "rectangle"}]

# Print each failing item at once, and a line for each check at the end
proc verdict {name ok detail} {
    global failures tally
    if {![dict exists $tally $name]} {
        dict set tally $name [list 0 0 $detail]
    }
    lassign [dict get $tally $name] passed failed last
    if {$ok} {
        dict set tally $name [list [incr passed] $failed $detail]
    } else {
        puts [format "check_floorplan: FAIL %-14s %s" $name $detail]
        dict set tally $name [list $passed [incr failed] $detail]
        incr failures
    }
}

proc load {def_file} {
    global tech_lef cell_lef sram_lef
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $def_file
    return [ord::get_db_block]
}

proc um {value} {
    ord::dbu_to_microns $value
}

# Read the L outline from the die polygon: the notch is its one inner corner
proc outline {block} {
    set points {}
    set corners [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [$corners size]} {incr index} {
        set point [$corners get $index]
        lappend points [list [um [$point getX]] [um [$point getY]]]
    }
    set points [lsort -unique $points]
    set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
    set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
    if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
        error "the die is not an L: $points"
    }
    lassign $xs left notch_x right
    lassign $ys bottom notch_y top
    if {[list $right $top] in $points} {
        error "the die has no notch at its northeast corner: $points"
    }
    return [list $right $top $notch_x $notch_y]
}

# Read a rectangular outline as its corners from the origin
proc rectangle_outline {block} {
    set points {}
    set corners [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [$corners size]} {incr index} {
        set point [$corners get $index]
        lappend points [list [um [$point getX]] [um [$point getY]]]
    }
    set points [lsort -unique $points]
    set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
    set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
    set shape [expr {[llength $points] == 4 && [llength $xs] == 2 && [llength $ys] == 2 && [lindex $xs 0] == 0 && [lindex $ys 0] == 0}]
    return [list $shape [lindex $xs end] [lindex $ys end] [llength $points]]
}

puts "check_floorplan: reading $placed_def"
set block [load $placed_def]
if {$rectangle} {
    lassign [rectangle_outline $block] shape width height corner_count
    verdict outline [expr {$shape && $width <= $max_die_width}] \
        [format "die %.1f x %.1f um, %d corners, at most %.1f um wide" $width $height $corner_count $max_die_width]

    # Check the core's north edge against the met5 strap phase
    set core [$block getCoreArea]
    lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top
    set strap_clearance [expr {$strap5_width / 2 + 1.0}]
    set phase [expr {fmod($core_top - $vgnd_strap5_y, $strap5_pitch)}]
    set highest_phase [expr {$vpwr_strap5_y + $strap5_pitch - $vgnd_strap5_y - $strap_clearance}]
    verdict core_north [expr {$phase >= $strap_clearance && $phase <= $highest_phase}] \
        [format "core north edge at %.2f um, %.2f um above a VGND strap, allowed %.1f to %.1f" $core_top $phase $strap_clearance $highest_phase]
} elseif {$notch_width > 0} {
    lassign [outline $block] width height notch_x notch_y
    verdict notch [expr {abs($width - $notch_x - $notch_width) < 0.01 && abs($height - $notch_y - $notch_height) < 0.01}] \
        [format "die %.1f x %.1f um, notch %.1f x %.1f um" $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}]]

    # Check the core's north and notch edges against the met5 strap phase
    set core [$block getCoreArea]
    set core_bottom [um [$core yMin]]
    set core_top [um [$core yMax]]
    set core_notch_y [expr {$core_bottom + floor(($notch_y - $core_margin - $core_bottom) / 2.72 + 1e-6) * 2.72}]
    set strap_clearance [expr {$strap5_width / 2 + 1.0}]
    set highest_phase [expr {$vpwr_strap5_y + $strap5_pitch - $vgnd_strap5_y - $strap_clearance}]
    foreach rule {core_north core_notch} edge [list $core_top $core_notch_y] name {north notch} {
        set phase [expr {fmod($edge - $vgnd_strap5_y, $strap5_pitch)}]
        verdict $rule [expr {$phase >= $strap_clearance && $phase <= $highest_phase}] \
            [format "core %s edge at %.2f um, %.2f um above a VGND strap, allowed %.1f to %.1f" $name $edge $phase $strap_clearance $highest_phase]
    }
} else {
    lassign [outline $block] width height notch_x notch_y
    verdict notch [expr {abs($notch_x - (1 - $notch_width_share) * $width) < 1 && abs($notch_y - (1 - $notch_height_share) * $height) < 1}] \
        [format "die %.1f x %.1f um, notch corner at %.1f %.1f" $width $height $notch_x $notch_y]
}

# Starting utilization, of the floorplan's cells, taps and macros
puts "check_floorplan: reading the components of $floorplan_def"
set db [ord::get_db]
set used 0.0
set in_components 0
set def_channel [open $floorplan_def]
while {[gets $def_channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $def_channel
if {$rectangle} {
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    set core_name rectangular
} else {
    set core_area [expr {($width - 2 * $core_margin) * ($notch_y - 2 * $core_margin) + \
        ($notch_x - 2 * $core_margin) * ($height - $notch_y)}]
    set core_name L
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% of the %s core (%.0f um2), target %.1f%% within %.1f" $utilization $core_name $core_area $utilization_target $utilization_tolerance]

# Macros: orientation, grid, channels and keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    verdict orientation [expr {[$macro getOrient] in {R0 MX MY R180}}] "$name [$macro getOrient]"
    lassign [$macro getOrigin] origin_x origin_y
    verdict grid [expr {$origin_x % $grid == 0 && $origin_y % $grid == 0}] "$name at $x0 $y0"
    if {$rectangle} {
        set inside 1
        set edge_gap [expr {min($x0 - $core_left, $y0 - $core_bottom, $core_right - $x1, $core_top - $y1)}]
    } else {
        set inside [expr {$x1 <= $notch_x || $y1 <= $notch_y}]
        set right_edge [expr {$y1 <= $notch_y ? $width : $notch_x}]
        set top_edge [expr {$x1 <= $notch_x ? $height : $notch_y}]
        set edge_gap [expr {min($x0, $y0, $right_edge - $x1, $top_edge - $y1) - $core_margin}]
    }
    verdict core_edge [expr {$inside && $edge_gap >= $minimum_channel}] [format "%s %.1f um from the core edge" $name $edge_gap]
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        set gap_x [expr {max([um [$other_box xMin]] - $x1, $x0 - [um [$other_box xMax]])}]
        set gap_y [expr {max([um [$other_box yMin]] - $y1, $y0 - [um [$other_box yMax]])}]
        set gap [expr {max($gap_x, $gap_y)}]
        verdict channel [expr {$gap >= $minimum_channel}] [format "%s to %s %.1f um" $name [$other getName] $gap]
    }
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Regions of the L: zoom banks under the notch, phase history beside it,
# sums at the west
proc macro_box {block name} {
    box_um [[$block findInst $name] getBBox]
}
if {!$rectangle} {
    foreach bank {0 1 2 3} {
        lassign [macro_box $block u_zoom_$bank.u_macro] x0 y0 x1 y1
        verdict region [expr {$y1 < $notch_y && $x1 > $notch_x}] "u_zoom_$bank under the notch"
    }
    foreach bank {0 1} {
        lassign [macro_box $block u_phist_$bank.u_macro] x0 y0 x1 y1
        verdict region [expr {$y0 > $notch_y && $x1 < $notch_x}] "u_phist_$bank in the upper arm"
        lassign [macro_box $block u_xspec_$bank.u_macro] x0 y0 x1 y1
        lassign [macro_box $block u_zoom_0.u_macro] zoom_x0
        verdict region [expr {$x1 < $zoom_x0 && $y1 < $notch_y}] "u_xspec_$bank west of the zoom banks"
    }
}

# Find the edge that holds a port's read data, or nothing if no logic
# reads that port
proc read_data_edge {macro port} {
    set pins {}
    set loads 0
    foreach iterm [$macro getITerms] {
        if {![string match "dout$port\\\[*" [[$iterm getMTerm] getName]]} continue
        lappend pins [box_um [$iterm getBBox]]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$pins eq {} || $loads == 0} {
        return {}
    }
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set pin_x0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
    set pin_y0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set pin_x1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
    set pin_y1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
    set insets [list north [expr {$y1 - $pin_y1}] south [expr {$pin_y0 - $y0}] east [expr {$x1 - $pin_x1}] west [expr {$pin_x0 - $x0}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $insets] 0]
    return [list $edge $pin_x0 $pin_y0 $pin_x1 $pin_y1]
}

# Look out from a macro edge across a span: the nearest macro in front
# and its gap, or the core edge, and the cell rows in between
proc look_out {block macro edge span_0 span_1} {
    global macros macro_halo core_left core_bottom core_right core_top
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    switch $edge {
        north { set gap [expr {$core_top - $y1}] }
        south { set gap [expr {$y0 - $core_bottom}] }
        east { set gap [expr {$core_right - $x1}] }
        west { set gap [expr {$x0 - $core_left}] }
    }
    set facing {}
    foreach other $macros {
        if {$other eq $macro} continue
        lassign [box_um [$other getBBox]] other_x0 other_y0 other_x1 other_y1
        switch $edge {
            north { set ahead [expr {$other_y0 - $y1}] }
            south { set ahead [expr {$y0 - $other_y1}] }
            east { set ahead [expr {$other_x0 - $x1}] }
            west { set ahead [expr {$x0 - $other_x1}] }
        }
        if {$edge in {north south}} {
            set overlap [expr {$other_x0 < $span_1 && $other_x1 > $span_0}]
        } else {
            set overlap [expr {$other_y0 < $span_1 && $other_y1 > $span_0}]
        }
        if {$overlap && $ahead >= 0 && $ahead < $gap} {
            set gap $ahead
            set facing [$other getName]
        }
    }

    # Count the rows that cross the strip between the two halos
    set near [expr {$macro_halo}]
    set far [expr {$gap - ($facing eq {} ? 0 : $macro_halo)}]
    switch $edge {
        north { set strip [list $span_0 [expr {$y1 + $near}] $span_1 [expr {$y1 + $far}]] }
        south { set strip [list $span_0 [expr {$y0 - $far}] $span_1 [expr {$y0 - $near}]] }
        east { set strip [list [expr {$x1 + $near}] $span_0 [expr {$x1 + $far}] $span_1] }
        west { set strip [list [expr {$x0 - $far}] $span_0 [expr {$x0 - $near}] $span_1] }
    }
    lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
    set rows 0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] row_x0 row_y0 row_x1 row_y1
        if {$row_x1 > $strip_x0 && $row_x0 < $strip_x1 && $row_y1 > $strip_y0 && $row_y0 < $strip_y1} {
            incr rows
        }
    }
    return [list $facing $gap $rows]
}

# Face every read port of the rectangle's macros into a channel of cell
# rows before another macro, not the core edge, so that its read register
# can sit close to the pins
if {$rectangle} {
    foreach macro $macros {
        set name [$macro getName]
        set read_ports 0
        foreach port {0 1} {
            set found [read_data_edge $macro $port]
            if {$found eq {}} continue
            incr read_ports
            lassign $found edge pin_x0 pin_y0 pin_x1 pin_y1
            if {$edge in {north south}} {
                lassign [look_out $block $macro $edge $pin_x0 $pin_x1] facing gap rows
            } else {
                lassign [look_out $block $macro $edge $pin_y0 $pin_y1] facing gap rows
            }
            set target [expr {$facing eq {} ? "the core edge" : $facing}]
            verdict read_edge [expr {$facing ne {} && $rows > 0}] \
                [format "%s dout%d on the %s edge faces %s %.1f um away, %d cell rows between" $name $port $edge $target $gap $rows]
        }
        if {$read_ports == 0} {
            verdict read_edge 0 "$name has no read port in use"
        }
    }

    # Group the macros into rows that overlap in y
    set rows_of_macros {}
    foreach entry [lsort -real -index 2 [lmap macro $macros {list $macro {*}[box_um [$macro getBBox]]}]] {
        lassign $entry macro x0 y0 x1 y1
        if {$rows_of_macros ne {} && $y0 < [dict get [lindex $rows_of_macros end] y1]} {
            set row [lindex $rows_of_macros end]
            dict set row x0 [expr {min([dict get $row x0], $x0)}]
            dict set row x1 [expr {max([dict get $row x1], $x1)}]
            dict set row y0 [expr {min([dict get $row y0], $y0)}]
            dict set row y1 [expr {max([dict get $row y1], $y1)}]
            lset rows_of_macros end $row
        } else {
            lappend rows_of_macros [dict create x0 $x0 y0 $y0 x1 $x1 y1 $y1]
        }
    }

    # Each channel between two macro rows holds read registers, so its cell
    # rows must see a VPWR and a VGND met5 strap across its whole width
    set straps5 {}
    foreach net_name {VPWR VGND} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
                lappend straps5 [list $net_name {*}[box_um $box]]
            }
        }
    }
    set margin [expr {$strap5_width / 2 + 2.0}]
    foreach lower [lrange $rows_of_macros 0 end-1] upper [lrange $rows_of_macros 1 end] {
        set bottom [expr {[dict get $lower y1] + $macro_halo}]
        set top [expr {[dict get $upper y0] - $macro_halo}]
        set left [expr {min([dict get $lower x0], [dict get $upper x0])}]
        set right [expr {max([dict get $lower x1], [dict get $upper x1])}]
        set seen [dict create VPWR {} VGND {}]
        foreach strap $straps5 {
            lassign $strap net_name x0 y0 x1 y1
            set centre [expr {($y0 + $y1) / 2}]
            if {$centre >= $bottom + $margin && $centre <= $top - $margin && $x0 <= $left && $x1 >= $right} {
                dict lappend seen $net_name [format %.1f $centre]
            }
        }
        set vpwr [dict get $seen VPWR]
        set vgnd [dict get $seen VGND]
        verdict channel_straps [expr {$vpwr ne {} && $vgnd ne {}}] \
            [format "channel %.1f to %.1f um sees VPWR at {%s} and VGND at {%s}" $bottom $top $vpwr $vgnd]
    }
    if {[llength $rows_of_macros] < 2} {
        verdict channel_straps 0 "[llength $rows_of_macros] macro row, no channel between rows"
    }
}

# Keep-outs: no cell within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set keep_outs [lmap macro $macros {
    set box [$macro getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
        }
    }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Pins: side by interface, and signal layers only up to met4
proc pin_side {bterm} {
    global width height notch_x notch_y rectangle
    set box [$bterm getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {$x0 == 0} { return west }
    if {$y0 == 0} { return south }
    if {$x1 == $width} { return east }
    if {$y1 == $height} { return north }
    if {$rectangle} { return inside }
    if {$y1 == $notch_y && $x0 >= $notch_x} { return notch_north }
    if {$x1 == $notch_x && $y0 >= $notch_y} { return notch_east }
    return inside
}
set allowed_layers {met1 met2 met3 met4}
set lowest_ahb $height
set highest_scan 0
set sample_edge [expr {$rectangle ? "north" : "notch_north"}]
set east_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [pin_side $bterm]
    if {$side eq "east"} {
        lappend east_pins $name
    }
    switch -regexp $name {
        {^(s_axis_|samp_clk|samp_rst_n)} { set expected $sample_edge }
        {^ph_} { set expected south }
        {^scan_} { set expected west }
        {^(h|fab_clk|fab_rst_n|irq)} { set expected west }
        default { set expected none }
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    set ok [expr {$side eq $expected && $layers ne {}}]
    foreach layer $layers {
        if {$layer ni $allowed_layers} {
            set ok 0
        }
    }
    if {!$ok} {
        verdict pin_side 0 "$name on $side ($layers), expected $expected"
    }
    set y [um [[$bterm getBBox] yMin]]
    if {[regexp {^scan_} $name]} {
        set highest_scan [expr {max($highest_scan, $y)}]
    } elseif {$expected eq "west"} {
        set lowest_ahb [expr {min($lowest_ahb, $y)}]
    }
}
verdict pin_side 1 "every other signal pin on its edge, on met1 to met4"
if {$rectangle} {
    verdict east_edge [expr {$east_pins eq {}}] "[llength $east_pins] signal pins on the east edge[expr {$east_pins eq {} ? {} : ": $east_pins"}]"
}
verdict scan_pins [expr {$highest_scan < $lowest_ahb}] "scan pins up to y = $highest_scan, AHB-Lite from y = $lowest_ahb"

# Routing layers of the flow
verdict signal_layers [expr {$signal_layers eq "met1-met4" && $clock_layers in {met3-met4 met2-met4 met1-met4}}] \
    "signals on $signal_layers, clocks on $clock_layers"

# Supply straps: met5 on the chip pitch
set misplaced 0
set straps 0
set off_pitch {}
foreach net_name {VPWR VGND} first [list $vpwr_strap5_y $vgnd_strap5_y] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            incr straps
            set centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
            set phase [expr {fmod($centre - $first, $strap5_pitch)}]
            if {abs($phase) > 0.01 || abs([um [$box getDY]] - $strap5_width) > 0.01} {
                incr misplaced
                lappend off_pitch [format "%s at %.2f" $net_name $centre]
            }
        }
    }
}
verdict met5_straps [expr {$straps > 0 && $misplaced == 0}] \
    "$straps met5 straps, $misplaced off the pitch or width[expr {$misplaced ? " ([join $off_pitch {, }])" : {}}]"

# Scan chains: trace each scan_out back through buffers to its scan_in
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none {}]
}

proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver $net] kind object
        if {$kind ne "pin"} {
            return [list $kind $object]
        }
        set inst [$object getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {__sdf} $master_name]} {
            return [list flop $inst]
        }
        if {![regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $master_name]} {
            return [list cell [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none {}]
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver $net] kind object
        if {$kind eq "port"} {
            return $object
        }
        if {$kind ne "pin"} {
            break
        }
        set gate [$object getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        set net [$input getNet]
    }
    return unknown
}

# Tell whether every output of a cell is open or drives no load
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# Leave unused spare flops out of the chain and scan enable counts. They
# are kept for later metal changes, and one joins a chain and the scan
# enable tree only when a change uses it. A used one counts as any other.
set scan_flops 0
set unused_spare_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]] && [drives_nothing $inst]} {
            incr unused_spare_flops
        } else {
            incr scan_flops
        }
    }
}
if {$unused_spare_flops} {
    set spare_note ", $unused_spare_flops unused spare flops left out, as they join a chain and the scan enable tree only when a metal change uses them"
} else {
    set spare_note ""
}
set chained 0
set chain_clocks {}
for {set index 0} {$index < 8} {incr index} {
    set out [$block findBTerm "scan_out\[$index\]"]
    lassign [source_of [$out getNet]] kind object
    set flops {}
    while {$kind eq "flop"} {
        lappend flops $object
        set scan_input [$object findITerm SCD]
        lassign [source_of [$scan_input getNet]] kind object
    }
    set clocks [lsort -unique [lmap flop $flops {clock_of $flop}]]
    lappend chain_clocks $clocks
    incr chained [llength $flops]

    # A first synchronizer stage must be followed by its own second stage,
    # joined directly: a buffer between them takes its delay out of the
    # time the first stage has to settle
    set bad_stage {}
    foreach flop $flops position [lrange [concat {{}} $flops] 0 end-1] {
        if {![regexp {\.stage1\$} [$flop getName]]} continue
        if {$position eq "" || [[[$position findITerm D] getNet] getName] ne [[[$flop findITerm Q] getNet] getName]} {
            lappend bad_stage [$flop getName]
        }
    }
    set ok [expr {$kind eq "port" && $object eq "scan_in\[$index\]" && [llength $clocks] == 1 && $bad_stage eq {}}]
    verdict scan_chain $ok "chain $index: [llength $flops] flops on $clocks from $kind $object[expr {$bad_stage eq {} ? {} : ", first stages out of place: $bad_stage"}]"
}
set samp_chains [llength [lsearch -all $chain_clocks samp_clk]]
set fab_chains [llength [lsearch -all $chain_clocks fab_clk]]
verdict scan_chains [expr {$samp_chains == 7 && $fab_chains == 1 && $chained == $scan_flops}] \
    "$samp_chains chains on samp_clk, $fab_chains on fab_clk, $chained of $scan_flops scan flops$spare_note"

# Scan enable tree: every scan flop and clock gate reached through buffers,
# with no net over the fanout limit
set nets [list [[$block findBTerm scan_en] getNet]]
set widest 0
set levels 0
set enables 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {__(buf|bufinv|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                incr enables
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr levels
}
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
        incr gates
    }
}
verdict scan_enable [expr {$enables == $scan_flops + $gates && $widest <= $fanout_limit}] \
    "$enables of [expr {$scan_flops + $gates}] scan enables over $levels levels, widest net $widest loads$spare_note"

# Spare cells and synchronizer pairs, where the settings place them
proc centre_of {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_buffer {inst} {
    regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc input_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Tell whether the clock tree is built: its root buffer then stands on a
# clock port's net, where the placed design has only sinks and gates
set clock_ports {samp_clk fab_clk}
set tree_built 0
if {$spare_island_pitch > 0 || $place_synchronizer_pairs} {
    foreach port $clock_ports {
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if {[is_clock_buffer [$iterm getInst]]} {
                set tree_built 1
            }
        }
    }
}

if {$spare_island_pitch > 0} {
    puts "check_floorplan: spare cells, [expr {$tree_built ? {clock tree built} : {before the clock tree}}]"

    # Sort the standard cells as sign-off counts them, without fill,
    # decap and taps, into spares by island and logic cells
    set islands [dict create]
    set logic {}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signals 1
                break
            }
        }
        if {!$signals} continue
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
            dict lappend islands $island $inst
        } else {
            lappend logic [list {*}[centre_of $inst] [$inst getName]]
        }
    }

    # Count the cells of one island from the mix
    set mix [dict create]
    foreach {cell count} $spare_mix {
        dict incr mix $cell $count
    }
    dict incr mix $spare_tie_cell $spare_ties

    # Check each island's cells against the mix, and tie every input of an
    # unused spare to a tie cell of its own island
    set census [dict create]
    set spare_area 0.0
    set tied 0
    set centroids {}
    foreach island [lsort -integer [dict keys $islands]] {
        set found [dict create]
        set sum_x 0.0
        set sum_y 0.0
        foreach inst [dict get $islands $island] {
            set master [$inst getMaster]
            dict incr found [$master getName]
            dict incr census [$master getName]
            set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            lassign [centre_of $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {[$master getName] eq $spare_tie_cell || ![drives_nothing $inst]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} continue
                set net [$iterm getNet]
                set driver [expr {$net eq "NULL" ? {} : [output_driver $net]}]
                if {$driver ne {} && [string match spare_${island}_tie* [[$driver getInst] getName]] && \
                    [[[$driver getInst] getMaster] getName] eq $spare_tie_cell} {
                    incr tied
                } else {
                    verdict spare_islands 0 "[$inst getName] $pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie of island $island"
                }
            }
        }
        set count [llength [dict get $islands $island]]
        lappend centroids [list $island [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        set wrong {}
        foreach cell [lsort -unique [concat [dict keys $mix] [dict keys $found]]] {
            set expected [expr {[dict exists $mix $cell] ? [dict get $mix $cell] : 0}]
            set held [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
            if {$held != $expected} {
                lappend wrong "$held $cell for $expected"
            }
        }
        verdict spare_islands [expr {$wrong eq {}}] "island $island holds $count cells[expr {$wrong eq {} ? {} : ": [join $wrong {, }]"}]"
    }
    foreach cell [lsort [dict keys $census]] {
        puts [format "check_floorplan: spare cells %5d %s" [dict get $census $cell] $cell]
    }
    set spare_count [tcl::mathop::+ 0 {*}[dict values $census]]
    set island_count [dict size $islands]
    verdict spare_islands [expr {$island_count > 0}] \
        [format "%d islands, %d spare cells of %d types, %.0f um2, %.2f%% of %.0f um2 of standard cells, %d inputs tied in their own island" \
            $island_count $spare_count [dict size $census] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $tied]

    # Find the logic cell farthest from its nearest island centroid
    set farthest {0.0 {} {}}
    foreach cell $logic {
        lassign $cell x y name
        set nearest {}
        foreach centroid $centroids {
            lassign $centroid island island_x island_y
            set distance [expr {hypot($x - $island_x, $y - $island_y)}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $island]
            }
        }
        if {$nearest ne {} && [lindex $nearest 0] > [lindex $farthest 0]} {
            set farthest [list {*}$nearest $name]
        }
    }
    lassign $farthest distance island name
    if {$centroids eq {}} {
        verdict spare_reach 0 "no island within reach of [llength $logic] logic cells"
    } else {
        verdict spare_reach [expr {$distance <= $spare_reach}] \
            [format "farthest of %d logic cells %s, %.1f um from island %s, reach %.0f um" [llength $logic] $name $distance $island $spare_reach]
    }

    # Hold every tie output to the fanout limit
    set widest {0 {}}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $spare_tie_cell} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set loads [input_loads $net]
            if {$loads > $fanout_limit} {
                verdict spare_ties 0 "[$net getName] from [$inst getName] drives $loads inputs, limit $fanout_limit"
            }
            if {$loads > [lindex $widest 0]} {
                set widest [list $loads [$net getName]]
            }
        }
    }

    # Hold each unused spare flop's data, scan input and scan enable low,
    # and its reset inactive
    set spare_flops {}
    set held 0
    foreach island [dict keys $islands] {
        foreach inst [dict get $islands $island] {
            if {[[$inst getMaster] getName] ne $spare_tie_cell && [$inst findITerm CLK] ne "NULL"} {
                lappend spare_flops $inst
            }
        }
    }
    foreach flop $spare_flops {
        if {![drives_nothing $flop]} continue
        incr held
        foreach {pin level} {D LO SCD LO SCE LO RESET_B HI} {
            set iterm [$flop findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            set driver [expr {$net eq "NULL" ? {} : [output_driver $net]}]
            if {$driver eq {} || [[[$driver getInst] getMaster] getName] ne $spare_tie_cell || [[$driver getMTerm] getName] ne $level} {
                verdict spare_ties 0 "[$flop getName] $pin not on a tie $level output"
            }
        }
    }
    verdict spare_ties [expr {[lindex $widest 0] > 0}] \
        [format "widest tie output %s with %d inputs, limit %d, %d unused spare flops held inactive" \
            [lindex $widest 1] [lindex $widest 0] $fanout_limit $held]

    # Trace each spare flop's clock through clock buffers to its port. Once
    # the tree is built the flop must hang on a leaf, a net that feeds no
    # further buffer, within the fanout limit.
    set leaves [dict create]
    set roots [dict create]
    foreach flop $spare_flops {
        set leaf [[$flop findITerm CLK] getNet]
        set net $leaf
        set buffers 0
        set fault {}
        while {$fault eq {}} {
            if {$net eq "NULL"} {
                set fault "an open clock pin"
                break
            }
            set port {}
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set port [$bterm getName]
                }
            }
            if {$port in $clock_ports} break
            set driver [output_driver $net]
            if {$port ne {}} {
                set fault "port $port"
            } elseif {$driver eq {}} {
                set fault "[$net getName] with no driver"
            } elseif {![is_clock_buffer [$driver getInst]]} {
                set fault "[[[$driver getInst] getMaster] getName] [[$driver getInst] getName]"
            } elseif {[incr buffers] > 64} {
                set fault "a loop"
            } else {
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
        if {$fault ne {}} {
            verdict spare_clock 0 "[$flop getName] clocked through $fault"
            continue
        }
        dict incr roots $port
        if {!$tree_built} continue
        set further 0
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal] && [is_clock_buffer [$iterm getInst]]} {
                incr further
            }
        }
        set sinks [input_loads $leaf]
        dict set leaves [$leaf getName] $sinks
        if {$buffers == 0 || $further || $sinks > $fanout_limit} {
            verdict spare_clock 0 "[$flop getName] on [$leaf getName], $buffers buffers from $port, $further further buffers, $sinks sinks"
        }
    }
    set ports [join [lmap {port count} $roots {format "%d from %s" $count $port}] {, }]
    if {$spare_flops eq {}} {
        set clocking "no spare flop"
    } elseif {$tree_built} {
        set widest_leaf {{} 0}
        dict for {leaf sinks} $leaves {
            if {$sinks > [lindex $widest_leaf 1]} {
                set widest_leaf [list $leaf $sinks]
            }
        }
        set clocking [format "on %d leaves, widest %s with %d sinks, limit %d" [dict size $leaves] {*}$widest_leaf $fanout_limit]
    } else {
        set clocking "through clock buffers only"
    }
    verdict spare_clock [expr {$spare_flops ne {}}] "[llength $spare_flops] spare flops, $ports, $clocking"
}

# Hold each synchronizer's stages side by side, joined by a net of their
# own pins, and on one leaf once the tree is built
if {$place_synchronizer_pairs} {
    set pair_distance 15.0
    set pairs 0
    set joined 0
    set distances {}
    foreach first [$block getInsts] {
        if {![regexp {\.stage1\$} [$first getName]] || [$first findITerm Q] eq "NULL"} continue
        incr pairs
        set net [[$first findITerm Q] getNet]
        if {$net eq "NULL"} {
            verdict synchronizer_pair 0 "[$first getName] drives nothing"
            continue
        }
        set seconds {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend seconds [$iterm getInst]
            }
        }
        if {[llength $seconds] != 1} {
            verdict synchronizer_pair 0 "[$first getName] feeds [llength $seconds] flops on [$net getName]"
            continue
        }
        set second [lindex $seconds 0]
        set strangers [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ni [list $first $second]} {
                incr strangers
            }
        }
        lassign [centre_of $first] first_x first_y
        lassign [centre_of $second] second_x second_y
        set distance [expr {hypot($second_x - $first_x, $second_y - $first_y)}]
        lappend distances $distance
        set clocks [lmap flop [list $first $second] {
            set clock [[$flop findITerm CLK] getNet]
            expr {$clock eq "NULL" ? "no net" : [$clock getName]}
        }]
        set shared [expr {[lindex $clocks 0] eq [lindex $clocks 1] && "no net" ni $clocks}]
        set clocking [expr {$shared ? "both clocked by [lindex $clocks 0]" : "clocked by [join $clocks { and }]"}]
        set detail [format "%s and %s %.1f um apart, %d other pins on %s, %s" [$first getName] [$second getName] \
            $distance $strangers [$net getName] $clocking]
        puts "check_floorplan: synchronizer $detail"
        incr joined $shared
        verdict synchronizer_pair [expr {$distance <= $pair_distance && $strangers == 0 && ($shared || !$tree_built)}] $detail
    }
    if {$distances eq {}} {
        verdict synchronizer_pair 0 "$pairs first stages, no pair found"
    } else {
        verdict synchronizer_pair 1 [format "%d pairs, %.1f to %.1f um apart, limit %.0f um%s" $pairs \
            [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] $pair_distance \
            [expr {$tree_built ? ", $joined with both stages on one clock net" : ""}]]
    }
}

dict for {name counts} $tally {
    lassign $counts passed failed last
    puts [format "check_floorplan: %-4s %-14s %d of %d, last: %s" [expr {$failed ? "FAIL" : "PASS"}] $name $passed [expr {$passed + $failed}] $last]
}
if {$failures} {
    puts "check_floorplan: FAILED, $failures items"
    exit 1
}
puts "check_floorplan: PASSED"
