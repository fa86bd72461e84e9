# Metal stepping: the change built from spare cells on the routed layout

set start_from final
set both_corners 1
source flow/setup.tcl
set block [ord::get_db_block]
set eco_dir $::env(ECO_BUILD)
set ::clock_tree_built 1
read_sdc $func_sdc
keep_port_buffers
source $eco_dir/eco_patch.tcl

# The longest wire a patch cell or spare buffer drives
set eco_buffer_reach 250.0

# A released driver drives a patch pin further away than this through a
# spare buffer, since the flow sized it for its own loads alone
set eco_tap_reach 100.0

# Nets with pins this close to a changed net's pins are held as fixed
# shapes while the change is routed
set eco_hold_margin 60.0

# The register whose path is the tightest: its patch cells, and those that
# the patch lists in eco_critical, take the nearest spares first
set eco_critical_home {u_unwrap.lost$_DFFE_PP_}

# Record every cell's master, place and orientation before the change
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    lassign $first first_x first_y
    lassign $second second_x second_y
    expr {abs($first_x - $second_x) + abs($first_y - $second_y)}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Take stock of the unused spares, island by island
set spare_kinds {
    inv {sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__xor2_1}
    aoi21 {sky130_fd_sc_hd__a21oi_1}
    oai21 {sky130_fd_sc_hd__o21ai_1}
    nand2 {sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__a21oi_1}
    nor2 {sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__o21ai_1}
    mux2 {sky130_fd_sc_hd__mux2_1}
    buf {sky130_fd_sc_hd__buf_2}
    flop {sky130_fd_sc_hd__sdfrtp_1}
}
# Leave out spares whose output the production layout's wires shut in,
# which the router can't reach
set shut_spares {spare_4_inv_1_0}

set free [dict create]
set island_place [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> island]} continue
    set master [[$inst getMaster] getName]
    dict lappend island_place $island [centre $inst]
    if {$master eq $spare_tie_cell || [output_net $inst] ne "NULL"} continue
    if {[$inst getName] in $shut_spares} continue
    dict lappend free $island $master $inst
}
foreach island [dict keys $island_place] {
    set points [dict get $island_place $island]
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    dict set island_place $island [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
puts "eco: [dict size $island_place] spare islands"

# Take the nearest island's free cell of a kind, the kind's own cell
# before its stand-ins
proc take_spare {kind home {clock ""}} {
    global free island_place spare_kinds
    set order [lsort -integer -index 1 [lmap island [dict keys $island_place] {
        list $island [distance [dict get $island_place $island] $home]
    }]]
    foreach entry $order {
        set island [lindex $entry 0]
        foreach master [dict get $spare_kinds $kind] {
            set cells [dict get $free $island]
            foreach {cell_master inst} $cells {
                if {$cell_master ne $master} continue
                if {$clock ne "" && [clock_port [[$inst findITerm CLK] getNet]] ne $clock} continue
                set index [lsearch -exact $cells $inst]
                dict set free $island [lreplace $cells [expr {$index - 1}] $index]
                return [list $island $inst]
            }
        }
    }
    error "eco: no free spare for a $kind near $home"
}

# Give each patch cell the nearest free spare of its kind to the cell it
# serves, the cells of the tightest path first and from its endpoint
# backwards. Every spare is chosen, and counted by island, before anything
# is connected.
set kind_of [dict create]
set home_of [dict create]
foreach {name home next} $eco_registers {
    dict set kind_of $name flop
    dict set home_of $name $home
}
foreach {name kind inputs home} $eco_gates {
    dict set kind_of $name $kind
    dict set home_of $name $home
}

set chosen [dict create]
set order [lreverse [dict keys $kind_of]]
set critical [lmap name $order {expr {[dict get $home_of $name] eq $eco_critical_home || $name in $eco_critical ? $name : [continue]}}]
foreach name [concat $critical [lmap name $order {expr {$name in $critical ? [continue] : $name}}]] {
    set kind [dict get $kind_of $name]
    set clock [expr {$kind eq "flop" ? "samp_clk" : ""}]
    lassign [take_spare $kind [centre [$block findInst [dict get $home_of $name]]] $clock] island inst
    dict set chosen $name [list $kind $inst $island]
}

set per_island [dict create]
dict for {name choice} $chosen {
    lassign $choice kind inst island
    dict lappend per_island $island "$name [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]"
}
set report [open $eco_dir/eco_islands.rpt w]
foreach island [lsort -integer [dict keys $per_island]] {
    set line [format "island %-3d at %s: %d cells, %s" $island \
        [lmap value [dict get $island_place $island] {format %.1f [ord::dbu_to_microns $value]}] \
        [llength [dict get $per_island $island]] [join [dict get $per_island $island] {, }]]
    puts $report $line
    puts "eco: $line"
}
close $report

# Connect the spares. A new register is a spare flop, already on the
# tree; its output net takes the register's name.
set changed {}
set new_pins {}
proc join_pin {inst pin net} {
    global changed
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set kept [lmap object [list $inst $old $net] {expr {$object ne "NULL" && [$object isDoNotTouch]}}]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL"} {
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        lappend changed $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend changed $net
    lappend ::new_pins [list $net $iterm]
    foreach object [list $inst $old $net] keep $kept {
        if {$object ne "NULL" && $keep} {
            $object setDoNotTouch 1
        }
    }
}

proc tie_net {inst level} {
    global block
    regexp {^(spare_[0-9]+)_} [$inst getName] -> prefix
    set net [$block findNet ${prefix}_${level}0]
    if {$net eq "NULL"} {
        error "eco: no tie net ${prefix}_${level}0"
    }
    return $net
}

set nets [dict create]
foreach name [dict keys $chosen] {
    set net [odb::dbNet_create $block eco_$name]
    dict set nets $name $net
    set inst [lindex [dict get $chosen $name] 1]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            join_pin $inst [[$iterm getMTerm] getName] $net
        }
    }
}

proc net_of {name} {
    global block nets
    if {[dict exists $nets $name]} {
        return [dict get $nets $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

foreach {name kind inputs home} $eco_gates {
    set inst [lindex [dict get $chosen $name] 1]
    set master [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    set input_nets [lmap input $inputs {net_of $input}]
    switch $master {
        inv_1 - buf_2 { join_pin $inst A [lindex $input_nets 0] }
        xor2_1 {
            join_pin $inst A [lindex $input_nets 0]
            join_pin $inst B [tie_net $inst hi]
        }
        nand2_1 - nor2_1 {
            join_pin $inst A [lindex $input_nets 0]
            join_pin $inst B [lindex $input_nets 1]
        }
        a21oi_1 {
            join_pin $inst A1 [lindex $input_nets 0]
            join_pin $inst A2 [lindex $input_nets 1]
            join_pin $inst B1 [expr {[llength $input_nets] == 3 ? [lindex $input_nets 2] : [tie_net $inst lo]}]
        }
        o21ai_1 {
            join_pin $inst A1 [lindex $input_nets 0]
            join_pin $inst A2 [lindex $input_nets 1]
            join_pin $inst B1 [expr {[llength $input_nets] == 3 ? [lindex $input_nets 2] : [tie_net $inst hi]}]
        }
        mux2_1 {
            join_pin $inst A0 [lindex $input_nets 0]
            join_pin $inst A1 [lindex $input_nets 1]
            join_pin $inst S [lindex $input_nets 2]
        }
        default { error "eco: no pin map for $master" }
    }
}

# Each new register: data from the patch, reset from the home register's
# domain, scan enable from the nearest leaf with room, and the scan chain
# through it, ahead of the nearest chained flop of its clock
proc nearest_leaf {place} {
    global block fanout_limit
    set best ""
    foreach inst [$block getInsts] {
        if {![string match scan_enable_1_* [$inst getName]]} continue
        set net [output_net $inst]
        if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
        set gap [distance [centre $inst] $place]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    if {$best eq ""} {
        error "eco: no scan enable leaf with room"
    }
    lindex $best 1
}

set chain_changes {}
foreach {name home next} $eco_registers {
    set flop [lindex [dict get $chosen $name] 1]
    set place [centre $flop]
    join_pin $flop D [net_of $next]

    set reset [[[$block findInst $eco_reset($name)] findITerm RESET_B] getNet]
    if {[llength [$reset getITerms]] - 1 >= $fanout_limit} {
        error "eco: reset net [$reset getName] has no room for $name"
    }
    join_pin $flop RESET_B $reset
    join_pin $flop SCE [nearest_leaf $place]

    set follower ""
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {__sdf} $master] || [string match spare_* [$inst getName]]} continue
        if {[regexp {stage1|stage2|_sync\.q} [$inst getName]]} continue
        if {[clock_port [[$inst findITerm CLK] getNet]] ne "samp_clk"} continue
        set gap [distance [centre $inst] $place]
        if {$follower eq "" || $gap < [lindex $follower 0]} {
            set follower [list $gap $inst]
        }
    }
    set follower [lindex $follower 1]
    set scan_net [[$follower findITerm SCD] getNet]
    join_pin $flop SCD $scan_net
    join_pin $follower SCD [dict get $nets $name]
    lappend chain_changes [list [$flop getName] [$follower getName]]
    puts "eco: $name is [$flop getName], ahead of [$follower getName] in its chain"
}

# Take over the pins that the patch drives
foreach {cell pin name} $eco_rewires {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "eco: no cell $cell"
    }
    join_pin $inst $pin [net_of $name]
}

# Drive each long patch wire through spare buffers, island to island
# along the way from the driver to the far pins, each hop within
# eco_buffer_reach where an island allows it and every hop nearer the
# pins. A wire that taps a routed net takes its first buffer in the
# island nearest that net's driver, or with none within reach, in the
# nearest one on the way, so that the driver sees a short wire where the
# islands allow it. Where no island lies nearer the pins, the last buffer
# or the driver drives them directly.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc free_buffer_islands {} {
    global free island_place
    set islands {}
    foreach island [dict keys $island_place] {
        if {[lsearch -exact [dict get $free $island] sky130_fd_sc_hd__buf_2] >= 0} {
            lappend islands $island
        }
    }
    return $islands
}

proc take_buffer {island} {
    global free
    set cells [dict get $free $island]
    set index [lsearch -exact $cells sky130_fd_sc_hd__buf_2]
    set inst [lindex $cells [expr {$index + 1}]]
    dict set free $island [lreplace $cells $index [expr {$index + 1}]]
    return $inst
}

proc next_hop {point target reach tap} {
    global island_place
    set best ""
    foreach island [free_buffer_islands] {
        set place [dict get $island_place $island]
        set near [expr {[distance $place $point] <= $reach}]
        set ahead [expr {[distance $place $target] < [distance $point $target]}]
        if {$tap} {
            if {!$near && !$ahead} continue
            set score [expr {($near ? 0 : 1000000000) + [distance $place $point]}]
        } elseif {!$ahead} {
            continue
        } elseif {$near} {
            set score [distance $place $target]
        } else {
            set score [expr {1000000000 + [distance $place $point]}]
        }
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $island]
        }
    }
    lindex $best 1
}

proc nearest_island {point} {
    global island_place
    set best ""
    dict for {island place} $island_place {
        if {$best eq "" || [distance $place $point] < [lindex $best 0]} {
            set best [list [distance $place $point] $island]
        }
    }
    lindex $best 1
}

# A spare flop drives its own island only: its other pins, beyond
# eco_flop_reach, are driven through buffers that start in that island.
# The far pins of a net are grouped by the island nearest them, each group
# with its own buffers.
set eco_flop_reach 50.0
set tap_reach [ord::microns_to_dbu $eco_tap_reach]
set reach [ord::microns_to_dbu $eco_buffer_reach]
set flop_reach [ord::microns_to_dbu $eco_flop_reach]
set far [dict create]
foreach entry $new_pins {
    lassign $entry net iterm
    if {[$iterm isOutputSignal] || [regexp {^spare_[0-9]+_(lo|hi)[0-9]+$} [$net getName]]} continue
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            set flop [string match *sdfrtp* [[$inst getMaster] getName]]
            set driver [list [pin_place $other] [expr {[string match spare_* [$inst getName]] && !$flop}] $flop]
        }
    }
    if {$driver eq "" || [$iterm getNet] ne $net} continue
    set length [distance [lindex $driver 0] [pin_place $iterm]]
    if {$length > $reach || ([lindex $driver 2] && $length > $flop_reach) || (![lindex $driver 1] && $length > $tap_reach)} {
        dict lappend far [list [$net getName] [nearest_island [pin_place $iterm]]] [list [lrange $driver 0 1] $iterm]
    }
}
set buffers 0
dict for {group entries} $far {
    lassign $group name destination
    set net [$block findNet $name]
    lassign [lindex $entries 0 0] driver from_spare
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
        lassign [pin_place [lindex $entry 1]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set target [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
    set source $net
    set point $driver
    set stage 0
    set hops {}
    while {([distance $point $target] > $reach || ($stage == 0 && !$from_spare)) && $stage < 8} {
        incr stage
        set island [next_hop $point $target $reach [expr {$stage == 1 && !$from_spare}]]
        if {$island eq ""} {
            incr stage -1
            break
        }
        set buffer [take_buffer $island]
        set output [odb::dbNet_create $block eco_${name}_${destination}_buf$stage]
        join_pin $buffer A $source
        join_pin $buffer X $output
        set source $output
        set point [dict get $island_place $island]
        lappend hops "$island ([format %.0f [ord::dbu_to_microns [distance $point $target]]])"
        incr buffers
    }
    foreach entry $entries {
        set iterm [lindex $entry 1]
        join_pin [$iterm getInst] [[$iterm getMTerm] getName] $source
    }
    puts [format "eco: %s buffered in %d stages to %d pins %.0f um away, through islands %s" $name $stage \
        [llength $entries] [ord::dbu_to_microns [distance $driver $target]] [join $hops {, }]]
}
puts "eco: $buffers spare buffers on long wires"

# Write the chain order with the new registers in it
set chains_in [open $::env(ECO_CHAINS_IN)]
set chains_out [open $eco_dir/scan_chains.txt w]
set chain_lines [split [string trim [read $chains_in]] "\n"]
close $chains_in
set header ""
set members {}
proc write_chain {} {
    global chains_out header members chain_changes
    if {$header eq ""} return
    foreach change $chain_changes {
        lassign $change flop follower
        set index [lsearch -exact $members $follower]
        if {$index >= 0} {
            set members [linsert $members $index $flop]
        }
    }
    puts $chains_out "[lrange $header 0 1] [llength $members]"
    foreach member $members {
        puts $chains_out "  $member"
    }
}
foreach line $chain_lines {
    if {[regexp {^chain } $line]} {
        write_chain
        set header $line
        set members {}
    } else {
        lappend members [string trim $line]
    }
}
write_chain
close $chains_out

# Drop the tie nets that no input reads any more, leaving the tie output
# open as on any unused spare
set changed [lsort -unique [lmap net $changed {$net getName}]]
foreach name $changed {
    set net [$block findNet $name]
    if {![regexp {^spare_[0-9]+_(lo|hi)[0-9]+$} $name] || [llength [$net getITerms]] > 1} continue
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
    }
    odb::dbNet_destroy $net
    puts "eco: tie net $name left without loads, removed"
}
set changed [lmap name $changed {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]

# Hold the other nets' wires. Each signal net whose pins lie near the
# change becomes special for this session, its wires fixed shapes that the
# router routes round and never moves; the router moves a routed net's
# wires otherwise, dont_touch or not. The final layout takes every net but
# the changed ones from the start layout, as it was.
proc pin_box {net} {
    set box ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
            [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
    }
    foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        set x [$pin xMin]
        set y [$pin yMin]
        set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
            [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
    }
    return $box
}

proc overlaps {first second margin} {
    lassign $first x0 y0 x1 y1
    lassign $second u0 v0 u1 v1
    expr {$x0 - $margin <= $u1 && $u0 <= $x1 + $margin && $y0 - $margin <= $v1 && $v0 <= $y1 + $margin}
}

proc hold_net {net} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set windows [lmap name $changed {pin_box [$block findNet $name]}]
set margin [ord::microns_to_dbu $eco_hold_margin]
set held {}
foreach net [$block getNets] {
    if {[$net getName] in $changed || [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set box [pin_box $net]
    if {$box eq ""} continue
    foreach window $windows {
        if {$window ne "" && [overlaps $box $window $margin]} {
            hold_net $net
            lappend held $net
            break
        }
    }
}
puts "eco: [llength $held] nets near the change held as fixed shapes"

# Route the changed nets alone
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
puts "eco: [llength $changed] nets to route: [join $changed { }]"

# Route in detail, and cure antenna violations with metal bridges alone,
# since a diode would be a new cell
detailed_route -output_drc $eco_dir/eco_drc.rpt -droute_time_limit $route_time_limit -or_seed $route_seed -bridge_antennas

# Check that no cell was added, removed, moved or resized
set counts [dict create added 0 removed 0 moved 0 resized 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        dict incr counts added
        puts "eco: added [$inst getName] [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        dict incr counts resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        dict incr counts moved
    }
}
dict for {name count} $counts {
    if {$count} {
        error "eco: $count cells $name"
    }
}
puts "eco: no cell added, removed, moved or resized"

# Write the routed change and the list of nets it routed, for the final
# layout. The held nets drop their fixed shapes first, since the final
# layout takes their wires from the start layout.
foreach net $held {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    $net clearSpecial
}
write_def $eco_dir/eco_routed.def
set out [open $eco_dir/eco_nets.txt w]
puts $out [join $changed "\n"]
close $out
