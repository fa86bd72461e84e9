# Spare cell islands

set db [ord::get_db]

proc centre_um {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $depth]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    list unknown $depth
}

# Collect the logic cells and the flops with their clocks
set logic {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[string match $tap_cell [$master getName]]} continue
    lassign [centre_um $inst] x y
    lappend logic [list $x $y [$inst getName]]
    set clock_pin [$inst findITerm CLK]
    if {[regexp {__sdf} [$master getName]] && $clock_pin ne "NULL"} {
        lassign [clock_source [$clock_pin getNet]] port depth
        lappend flops [list $x $y $port [expr {$depth == 0}] [$clock_pin getNet]]
    }
}

# Put an island on each grid tile that holds logic, at the logic cell
# nearest the tile's centre, so that the island stands on rows
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set tiles [dict create]
foreach cell $logic {
    lassign $cell x y
    set key [list [expr {int(($x - $core_x) / $spare_island_pitch)}] [expr {int(($y - $core_y) / $spare_island_pitch)}]]
    dict lappend tiles $key $cell
}
set islands {}
foreach key [lsort [dict keys $tiles]] {
    set cells [dict get $tiles $key]
    if {[llength $cells] < $spare_tile_cells} continue
    lassign $key column row
    set centre_x [expr {$core_x + ($column + 0.5) * $spare_island_pitch}]
    set centre_y [expr {$core_y + ($row + 0.5) * $spare_island_pitch}]
    set best ""
    foreach cell $cells {
        lassign $cell x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    lappend islands [lrange $best 1 2]
}

# Cover what the grid left out of reach: add the island that reaches the
# most uncovered cells, taken from a sample of them, until none is left.
# The target leaves room for the cells to move when they are legalized.
proc uncovered_cells {logic islands reach} {
    set uncovered {}
    foreach cell $logic {
        lassign $cell x y
        set covered 0
        foreach island $islands {
            lassign $island island_x island_y
            if {hypot($x - $island_x, $y - $island_y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered $cell
        }
    }
    return $uncovered
}

set grid_islands [llength $islands]
set target [expr {$spare_reach - $spare_reach_margin}]
while {[llength [set uncovered [uncovered_cells $logic $islands $target]]]} {
    set step [expr {max(1, [llength $uncovered] / 200)}]
    set best {-1 0 0}
    for {set candidate 0} {$candidate < [llength $uncovered]} {incr candidate $step} {
        lassign [lindex $uncovered $candidate] x y
        set reached 0
        foreach cell $uncovered {
            lassign $cell cell_x cell_y
            if {hypot($x - $cell_x, $y - $cell_y) <= $target} {
                incr reached
            }
        }
        if {$reached > [lindex $best 0]} {
            set best [list $reached $x $y [lindex $uncovered $candidate 2]]
        }
    }
    lappend islands [lrange $best 1 2]
    puts [format "spares: island %d added at %s for %d cells out of reach" [llength $islands] [lindex $best 3] [lindex $best 0]]
}

# Report the farthest logic cell from its nearest island
set worst 0.0
foreach cell $logic {
    lassign $cell x y
    set nearest 1e9
    foreach island $islands {
        lassign $island island_x island_y
        set nearest [expr {min($nearest, hypot($x - $island_x, $y - $island_y))}]
    }
    set worst [expr {max($worst, $nearest)}]
}
set worst [list $worst]
puts [format "spares: %d islands, %d on the %.0f um grid, farthest logic cell %.1f um from an island" \
    [llength $islands] $grid_islands $spare_island_pitch [lindex $worst 0]]

# Take the clock of most flops within reach, and the net of the nearest
# ungated one, which the tree builder then turns into a leaf
proc island_clock {x y} {
    global flops spare_reach
    set votes [dict create]
    set nearest ""
    foreach flop $flops {
        lassign $flop flop_x flop_y port ungated net
        set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
        if {$distance > $spare_reach} continue
        dict incr votes $port
    }
    if {[dict size $votes] == 0} {
        set port samp_clk
    } else {
        set port [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    }
    foreach flop $flops {
        lassign $flop flop_x flop_y flop_port ungated net
        if {$flop_port ne $port || !$ungated} continue
        set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net]
        }
    }
    if {$nearest eq ""} {
        error "spares: no ungated flop on $port"
    }
    list $port [lindex $nearest 1]
}

# Tie each input to its own island's tie cells, half of the inputs on
# each, and the flop's reset inactive
set tie_master [$db findMaster $spare_tie_cell]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set census [dict create]
set area 0.0
set index 0
foreach island $islands {
    lassign $island x y
    set prefix spare_$index
    lassign [island_clock $x $y] port clock_net

    set ties {}
    set tie_nets {}
    for {set tie 0} {$tie < $spare_ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
        set low [odb::dbNet_create $block ${prefix}_lo$tie]
        set high [odb::dbNet_create $block ${prefix}_hi$tie]
        [$inst findITerm LO] connect $low
        [$inst findITerm HI] connect $high
        lappend ties $inst
        lappend tie_nets [list $low $high]
    }

    # Lay the island out in two rows from its point
    set cells {}
    set offset 0.0
    set row 0
    set input 0
    foreach {cell count} $spare_mix {
        set master [$db findMaster $cell]
        for {set copy 0} {$copy < $count} {incr copy} {
            regsub {^sky130_fd_sc_hd__} $cell {} short
            set inst [odb::dbInst_create $block $master ${prefix}_${short}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                    continue
                }
                lassign [lindex $tie_nets [expr {$input % $spare_ties}]] low high
                $iterm connect [expr {$pin eq "RESET_B" ? $high : $low}]
                incr input
            }
            lappend cells $inst
            dict incr census $cell
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
        }
    }
    set cells [concat $cells $ties]
    dict incr census $spare_tie_cell $spare_ties
    set area [expr {$area + $spare_ties * [$tie_master getWidth] * [$tie_master getHeight] / 1.0e6}]
    set half [expr {([llength $cells] + 1) / 2}]
    foreach inst $cells position [lsearch -all [lrepeat [llength $cells] 0] 0] {
        if {$position == $half} {
            set offset 0.0
            set row 1
        }
        $inst setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu [expr {$y + $row * $row_height}]]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu)}]
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    foreach pair $tie_nets {
        foreach net $pair {
            $net setDoNotTouch 1
        }
    }
    puts [format "spares: island %d at %.1f %.1f on %s (%s)" $index $x $y $port [$clock_net getName]]
    incr index
}

# Join the islands to the rails, legalize them with the rest, then hold
# them where they are. Tie cells keep a site free on each side, as in the
# later stages, since a tie cell abutting some cells breaks the kit's npc.2
# rule and a held island can no longer move apart.
global_connect
set_placement_padding -masters $spare_tie_cell -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
dict for {cell count} $census {
    puts "spares: $count $cell"
}
puts [format "spares: %.0f um2 of spare cells" $area]
