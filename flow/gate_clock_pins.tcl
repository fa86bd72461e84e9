# Clock gates' clock pins

# The tree builder hangs a clock gate high in the tree, where its own
# subtree makes up the stages below, so a gate's clock pin can share a
# long branch net with the next level's buffers and see a slower edge
# than any register. Give the gates whose clock pin is over the tree's
# slew aim a buffer of their own: the slow gates of one net that lie
# within the cluster diameter of each other share one buffer at their
# centre, the smaller cell for up to six gates.
#
# The buffer adds a stage above each gate's subtree. With balance set,
# each buffer is tried in two places, inline on the gates' net and as a
# sibling of their old driver on the net above it, and kept in the place
# that leaves every clock's register arrivals within their range before
# the mend (the earliest and latest, with the tolerance given), the one
# with the nearer latest arrival where both do; where neither does, the
# gates keep their old edge.
proc mend_gate_clock_pins {slew_limit small_cell large_cell diameter balance tolerance} {
    global block clock_gate_cells
    estimate_parasitics -placement
    set range [register_arrival_range]
    set slow [dict create]
    set gates 0
    set worst_before 0.0
    foreach inst [$block getInsts] {
        if {![string match $clock_gate_cells [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        incr gates
        set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
        set worst_before [expr {max($worst_before, $slew)}]
        if {$slew <= $slew_limit} continue
        dict lappend slow [[$clock_pin getNet] getName] [list $inst {*}[instance_centre $inst]]
    }
    set counts [dict create inline 0 sibling 0 kept 0]
    set buffers 0
    dict for {net_name members} $slow {
        set members [lsort -real -index 1 $members]
        while {[llength $members] > 0} {
            lassign [lindex $members 0] seed seed_x seed_y
            set group {}
            set rest {}
            foreach member $members {
                lassign $member inst x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $diameter} {
                    lappend group $member
                } else {
                    lappend rest $member
                }
            }
            set members $rest
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach member $group {
                lassign $member inst x y
                lappend pins [get_pins [$inst getName]/CLK]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $group]
            set cell [expr {$count <= 6 ? $small_cell : $large_cell}]
            set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            set old_net [$block findNet $net_name]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                -buffer_name gate_pin_$buffers -net_name gate_pin_$buffers]
            incr buffers
            if {!$balance} {
                dict incr counts inline $count
                continue
            }
            set buffer_inst [$block findInst [get_full_name $buffer]]
            set input [$buffer_inst findITerm A]
            estimate_parasitics -placement
            set choices {}
            set inline_range [register_arrival_range]
            if {[within_range $inline_range $range $tolerance]} {
                lappend choices [list [latest_arrival $inline_range] inline]
            }
            set parent NULL
            if {![catch {net_driver $old_net} old_driver]} {
                set parent_input [[$old_driver getInst] findITerm A]
                if {$parent_input ne "NULL"} {
                    set parent [$parent_input getNet]
                }
            }
            set sibling_range {}
            if {$parent ne "NULL"} {
                $input disconnect
                $input connect $parent
                estimate_parasitics -placement
                set sibling_range [register_arrival_range]
                if {[within_range $sibling_range $range $tolerance]} {
                    lappend choices [list [latest_arrival $sibling_range] sibling]
                }
            }
            set choice kept
            if {$choices ne ""} {
                set choice [lindex [lsort -real -index 0 $choices] 0 1]
            }
            if {$choice eq "inline" && $parent ne "NULL"} {
                $input disconnect
                $input connect $old_net
            }
            if {$choice eq "kept"} {
                # Take the buffer out again: the gates go back to their net
                set output_net [[$buffer_inst findITerm X] getNet]
                foreach iterm [$output_net getITerms] {
                    if {[$iterm getInst] ne $buffer_inst} {
                        $iterm disconnect
                        $iterm connect $old_net
                    }
                }
                $input disconnect
                odb::dbInst_destroy $buffer_inst
                odb::dbNet_destroy $output_net
            }
            dict incr counts $choice $count
            puts [format "gate_pins: %s, %d gates: %s; latest register arrival %.3f ns before the mend, %.3f inline, %s as a sibling" \
                $net_name $count $choice [latest_arrival $range] [latest_arrival $inline_range] \
                [expr {$sibling_range eq "" ? "none" : [format %.3f [latest_arrival $sibling_range]]}]]
        }
    }
    estimate_parasitics -placement
    set worst_after 0.0
    set over 0
    foreach inst [$block getInsts] {
        if {![string match $clock_gate_cells [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
        set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
        set worst_after [expr {max($worst_after, $slew)}]
        if {$slew > $slew_limit} {
            incr over
            puts [format "gate_pins: %s clock slew %.3f ns" [$inst getName] $slew]
        }
    }
    puts [format "gate_pins: of %d slow clock gates, %d behind an inline buffer, %d behind a sibling buffer, %d kept as they were" \
        [dict size $slow] [dict get $counts inline] [dict get $counts sibling] [dict get $counts kept]]
    puts [format "gate_pins: %d clock gates; worst gate clock slew %.3f ns before, %.3f ns after, %d over %.3f ns" \
        $gates $worst_before $worst_after $over $slew_limit]
    dict for {clock bounds} [register_arrival_range] {
        lassign $bounds early late
        lassign [dict get $range $clock] early_before late_before
        puts [format "gate_pins: %s register arrivals %.3f to %.3f ns, before the mend %.3f to %.3f ns" \
            $clock $early $late $early_before $late_before]
    }
}

# The earliest and latest clock arrival at the registers of each clock
proc register_arrival_range {} {
    set range [dict create]
    foreach pin [get_pins */CLK] {
        if {![get_property $pin is_register_clock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set clock [get_full_name [lindex $clocks 0]]
        set arrival [get_property $pin arrival_max_rise]
        if {[dict exists $range $clock]} {
            lassign [dict get $range $clock] early late
            dict set range $clock [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
        } else {
            dict set range $clock [list $arrival $arrival]
        }
    }
    return $range
}

proc within_range {range limits tolerance} {
    dict for {clock bounds} $range {
        lassign $bounds early late
        lassign [dict get $limits $clock] low high
        if {$early < $low - $tolerance || $late > $high + $tolerance} {
            return 0
        }
    }
    return 1
}

proc latest_arrival {range} {
    set latest 0.0
    dict for {clock bounds} $range {
        set latest [expr {max($latest, [lindex $bounds 1])}]
    }
    return $latest
}

# Move each clock gate whose clock pin is over the slew aim beside the
# driver of its clock net, at the larger gate cell, so that its clock pin
# takes the edge at the driver and the gate drives the wire to its subtree.
# A move is kept only where the gate's pin then meets the aim and every
# clock's register arrivals stay within their range before the moves,
# with the tolerance given.
proc place_gates_by_drivers {slew_limit gate_cell tolerance} {
    global block clock_gate_cells
    estimate_parasitics -placement
    set range [register_arrival_range]
    set slow {}
    set gates 0
    set worst_before 0.0
    foreach inst [$block getInsts] {
        if {![string match $clock_gate_cells [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        incr gates
        set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
        set worst_before [expr {max($worst_before, $slew)}]
        if {$slew > $slew_limit} {
            lappend slow [list $inst $slew]
        }
    }
    set moved 0
    set kept 0
    foreach entry [lsort -real -decreasing -index 1 $slow] {
        lassign $entry inst slew
        set name [$inst getName]
        set driver [net_driver [[$inst findITerm CLK] getNet]]
        set driver_box [[$driver getInst] getBBox]
        lassign [$inst getLocation] old_x old_y
        set old_master [[$inst getMaster] getName]
        $inst setLocation [$driver_box xMax] [$driver_box yMin]
        if {$old_master ne $gate_cell} {
            replace_cell $name $gate_cell
        }
        estimate_parasitics -placement
        set new_slew [get_property [get_pins $name/CLK] slew_max]
        set new_range [register_arrival_range]
        if {$new_slew <= $slew_limit && [within_range $new_range $range $tolerance]} {
            incr moved
            puts [format "gate_pins: %s moved beside %s, clock slew %.3f ns, was %.3f ns" \
                $name [[$driver getInst] getName] $new_slew $slew]
            continue
        }
        $inst setLocation $old_x $old_y
        if {$old_master ne $gate_cell} {
            replace_cell $name $old_master
        }
        incr kept
        puts [format "gate_pins: %s kept, clock slew %.3f ns beside its driver, latest register arrival %.3f ns" \
            $name $new_slew [latest_arrival $new_range]]
    }
    estimate_parasitics -placement
    set worst_after 0.0
    set over 0
    foreach inst [$block getInsts] {
        if {![string match $clock_gate_cells [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
        set worst_after [expr {max($worst_after, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
        if {[get_property [get_pins [$inst getName]/CLK] slew_max] > $slew_limit} {
            incr over
        }
    }
    puts [format "gate_pins: %d clock gates, %d over the aim: %d moved beside their drivers, %d kept; worst gate clock slew %.3f ns before, %.3f ns after, %d over %.3f ns" \
        $gates [llength $slow] $moved $kept $worst_before $worst_after $over $slew_limit]
}
