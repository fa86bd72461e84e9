# Slow nets on a routed layout

# List the data nets whose slowest load is over the target
proc slow_data_nets {} {
    set slow {}
    foreach net [get_nets *] {
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                set worst -1
                break
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > $::slew_target} {
            lappend slow [list [get_full_name $net] $worst]
        }
    }
    return [lsort -real -decreasing -index 1 $slow]
}

# Find the next drive strength of a cell's own family that may be used
proc next_drive {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master all family drive]} {
        return ""
    }
    set larger {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name all size] && $size > $drive && ![get_property $cell dont_use]} {
            lappend larger [list $name $size]
        }
    }
    if {[llength $larger] == 0} {
        return ""
    }
    return [lindex [lsort -integer -index 1 $larger] 0 0]
}

# Record every standard cell's master, place and status
proc record_cells {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *__fill_* $master]} continue
        dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# Upsize the driver of each slow net by one drive step a round
proc upsize_slow_drivers {rounds tag} {
    global block
    for {set round 1} {$round <= $rounds} {incr round} {
        set nets [slow_data_nets]
        puts "$tag: round $round, [llength $nets] data nets over $::slew_target ns"
        set changed 0
        foreach entry $nets {
            set driver [lindex [get_pins -quiet -of_objects [get_nets [lindex $entry 0]] -filter "direction == output"] 0]
            if {$driver eq ""} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
            set held [$inst isDoNotTouch]
            if {$held && ![string match scan_enable_* [$inst getName]]} continue
            set bigger [next_drive [[$inst getMaster] getName]]
            if {$bigger eq ""} continue
            puts "$tag: [$inst getName] [[$inst getMaster] getName] to $bigger, [lindex $entry 0] at [format %.3f [lindex $entry 1]] ns"
            $inst setPlacementStatus PLACED

            # Resize a scan enable tree buffer in place, since the repairs
            # leave the held tree alone
            $inst setDoNotTouch 0
            replace_cell [$inst getName] $bigger
            $inst setDoNotTouch $held
            incr changed
        }
        if {$changed == 0} break
    }
}

# List the cells added or resized since the start
proc changed_cells {start_cells tag} {
    global block
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            lappend touched $inst
        } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} {
            lappend touched $inst
        }
    }
    puts "$tag: [llength $touched] cells added or resized"
    return $touched
}

# Legalize the touched cells alone, the rest locked where they stand, and
# take the wires off every net on a touched or moved cell for the router
proc unroute_changed {start_cells touched congestion_report tag} {
    global block route_adjustments
    foreach inst $touched {
        $inst setPlacementStatus PLACED
    }
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    global_route -start_incremental
    detailed_placement
    check_placement

    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            set start [dict get $start_cells $name]
            if {[$inst getLocation] ne [lindex $start 1] || [$inst getOrient] ne [lindex $start 2]} {
                incr moved
                if {$inst ni $touched} {
                    lappend touched $inst
                }
            }
        }
    }
    set rerouted {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend rerouted $net
        }
    }
    set rerouted [lsort -unique $rerouted]
    foreach net $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$tag: $moved start cells moved, [llength $rerouted] nets to route again"
    global_route -end_incremental -congestion_report_file $congestion_report
}
