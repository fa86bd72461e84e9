# Planned scan enable tree

set scan_enable_port [$block findBTerm scan_en]
set port_buffer [[lindex [[$scan_enable_port getNet] getITerms] 0] getInst]
set root_net [[$port_buffer findITerm X] getNet]

proc tree_cell {inst} {
    regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]
}

proc inverting {inst} {
    regexp {__(inv|clkinv)_} [[$inst getMaster] getName]
}

# Collect the loads of the tree that the placer's repair left, with the
# number of inversions above each
set loads {}
set inverted_loads {}
set old_cells {}
set old_nets {}
set pending [list [list $root_net 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            lappend old_cells $inst
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            lappend old_nets $output
            lappend pending [list $output [expr {$inversions + [inverting $inst]}]]
        } else {
            if {$inversions % 2 == 0} {
                lappend loads $iterm
            } elseif {$scan_enable_inverted_loads} {
                lappend inverted_loads $iterm
            } else {
                error "scan_enable_tree: [$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
            }
        }
    }
}

# Take the old tree out, loads first
set nodes [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
}]
foreach iterm [concat $loads $inverted_loads] {
    $iterm disconnect
}
foreach inst $old_cells {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}
puts "scan_enable_tree: [llength $old_cells] cells of the repair's tree removed, [llength $loads] loads to place"

# Split nodes into groups of at most limit, cutting across the wider side
proc split_groups {nodes limit} {
    if {[llength $nodes] <= $limit} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $nodes]
    set groups [expr {int(ceil([llength $nodes] / double($limit)))}]
    set half [expr {int(ceil($groups / 2.0)) * [llength $nodes] / $groups}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]
}

proc group_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach node $group {
        set sum_x [expr {$sum_x + [lindex $node 1]}]
        set sum_y [expr {$sum_y + [lindex $node 2]}]
    }
    list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
}

# Drive the loads that take scan_en inverted, such as the SRAM port
# gates' select terms, from one inverter at their centre, itself a load
# of the tree
if {[llength $inverted_loads]} {
    if {[llength $inverted_loads] > $fanout_limit} {
        error "scan_enable_tree: [llength $inverted_loads] inverted loads are over the fanout limit"
    }
    set inverted_nodes [lmap iterm $inverted_loads {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
    lassign [group_centre $inverted_nodes] x y
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_inverter_cell] scan_enable_inverter]
    set inverted_net [odb::dbNet_create $block scan_enable_inverted]
    [$inverter findITerm Y] connect $inverted_net
    foreach iterm $inverted_loads {
        $iterm connect $inverted_net
    }
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set inverter_input [$inverter findITerm A]
    lassign [$inverter_input getAvgXY] found x y
    lappend nodes [list $inverter_input $x $y]
    puts "scan_enable_tree: [llength $inverted_loads] inverted loads on one $scan_enable_inverter_cell"
}

# Add a buffer at x y that drives the given input pins
proc add_tree_buffer {name master x y inputs} {
    global block tree_buffers tree_nets
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $net
    foreach iterm $inputs {
        $iterm connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend tree_buffers $inst
    lappend tree_nets $net
    return $inst
}

# Cluster the loads by location, put a buffer at each cluster's centre,
# and cluster those buffers again until one group is left for the trunk.
# Branches take fewer loads than leaves, because their loads lie far apart
# and a wide star of long wires misses the slew target on any driver.
set tree_buffers {}
set tree_nets [list $root_net]
set level 0
set limit $scan_enable_leaf_loads
while {[llength $nodes] > $limit} {
    incr level
    set groups [split_groups $nodes $limit]
    set master [expr {$level == 1 ? $scan_enable_leaf_cell : $scan_enable_branch_cell}]
    set limit $scan_enable_branch_fanout
    set next {}
    set index 0
    foreach group $groups {
        lassign [group_centre $group] x y
        set inst [add_tree_buffer scan_enable_${level}_$index $master $x $y [lmap node $group {lindex $node 0}]]
        lappend next [list [$inst findITerm A] $x $y]
        incr index
    }
    puts "scan_enable_tree: level $level, [llength $groups] $master buffers"
    set nodes $next
}

# Lay the trunk from the port buffer to the centre of the top group, one
# repeater every trunk pitch, the last one driving the top group
lassign [group_centre $nodes] top_x top_y
set port_box [$port_buffer getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]
set trunk_length [ord::dbu_to_microns [expr {abs($top_x - $port_x) + abs($top_y - $port_y)}]]
set repeaters [expr {max(1, int(ceil($trunk_length / $scan_enable_trunk_pitch)))}]
set inputs [lmap node $nodes {lindex $node 0}]
for {set step $repeaters} {$step >= 1} {incr step -1} {
    set x [expr {round($port_x + ($top_x - $port_x) * $step / double($repeaters))}]
    set y [expr {round($port_y + ($top_y - $port_y) * $step / double($repeaters))}]
    set inst [add_tree_buffer scan_enable_trunk_$step $scan_enable_trunk_cell $x $y $inputs]
    set inputs [list [$inst findITerm A]]
}
[lindex $inputs 0] connect $root_net

# Connect the new buffers to the supplies
global_connect
puts [format "scan_enable_tree: trunk of %d %s over %.0f um from the port buffer" $repeaters $scan_enable_trunk_cell $trunk_length]

# Upsize each buffer whose slowest load is over the target slew, a step at a time
set ladder {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set scan_enable_pins [get_ports scan_en]
unset_case_analysis $scan_enable_pins
estimate_parasitics -placement
proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
for {set round 1} {$round <= 4} {incr round} {
    set resized 0
    foreach inst [concat [list $port_buffer] $tree_buffers] {
        set net [[$inst findITerm X] getNet]
        if {[worst_load_slew $net] <= $scan_enable_slew} continue
        set step [lsearch $ladder [[$inst getMaster] getName]]
        if {$step < 0 || $step == [llength $ladder] - 1} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
        incr resized
    }
    puts "scan_enable_tree: round $round, $resized buffers upsized"
    if {$resized == 0} break
    estimate_parasitics -placement
}

# Report the worst slew and fanout on the tree
set worst_slew 0.0
set worst_net ""
set widest 0
foreach net $tree_nets {
    set slew [worst_load_slew $net]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_net [$net getName]
    }
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
set_case_analysis 0 $scan_enable_pins
puts [format "scan_enable_tree: %d buffers, worst load slew %.3f ns on %s, widest net %d loads" \
    [llength $tree_buffers] $worst_slew $worst_net $widest]
if {$widest > $fanout_limit} {
    error "scan_enable_tree: a net of $widest loads is over the fanout limit"
}

# Keep the later repairs off the tree, which they would rebuild
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
set_dont_touch [get_cells [lmap inst $tree_buffers {$inst getName}]]
