# Spare flops on the nearest ungated leaves

# Take the spare flops that lie within reach of an ungated register off
# the clock nets before the tree is built, so that the tree builder spends
# no branch on a lone flop in a far island. The rest stay sinks of the
# tree builder.
proc take_spare_flops_off {reach} {
    global block
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set port [ungated_port [$clock_pin getNet]]
        if {$port eq ""} continue
        lassign [instance_centre $inst] x y
        lappend registers [list $port $x $y]
    }
    set taken {}
    set kept 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set port [ungated_port [$clock_pin getNet]]
        lassign [instance_centre $inst] flop_x flop_y
        set near 0
        foreach register $registers {
            lassign $register register_port x y
            if {$register_port eq $port && abs($x - $flop_x) + abs($y - $flop_y) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            incr kept
            continue
        }
        lappend taken [list $inst $port]
        $clock_pin disconnect
    }
    puts "spare_leaves: [llength $taken] spare flops taken off the clock nets, $kept beyond $reach um of an ungated register left to the tree"
    return $taken
}

# Follow a clock net up to its port, through clock buffers only
proc ungated_port {net} {
    global clock_gate_cells
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match $clock_gate_cells [[$driver getMaster] getName]]} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Hang each spare flop on the ungated leaf of its clock whose nearest sink
# lies nearest to it and that has room for one more load, so that the leaf
# grows by a short wire. A net that feeds a clock gate is a trunk, earlier
# than the leaves by the gate's share of the tree, and takes no spare flop.
proc join_spare_flops {taken} {
    global block fanout_limit clock_gate_cells
    set leaves [dict create]
    set trunks [dict create]
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        set net [$clock_pin getNet]
        set name [$net getName]
        if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
            dict set trunks $name 1
            continue
        }
        if {![dict exists $leaves $name]} {
            set port [ungated_port $net]
            dict set leaves $name [list $net $port {}]
        }
        lassign [dict get $leaves $name] net port sinks
        if {$port eq ""} continue
        lappend sinks [instance_centre $inst]
        dict set leaves $name [list $net $port $sinks]
    }
    foreach name [dict keys $trunks] {
        dict unset leaves $name
    }
    global spare_leaf_choices
    set spare_leaf_choices [dict create]
    set farthest 0.0
    set joined {}
    foreach entry $taken {
        lassign $entry inst port
        lassign [instance_centre $inst] flop_x flop_y
        set choices {}
        dict for {name leaf} $leaves {
            lassign $leaf net leaf_port sinks
            if {$leaf_port ne $port} continue
            if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
            set nearest ""
            foreach sink $sinks {
                lassign $sink x y
                set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            lappend choices [list $nearest $net]
        }
        if {$choices eq ""} {
            error "spare_leaves: no ungated leaf of $port has room for [$inst getName]"
        }
        set choices [lsort -real -index 0 $choices]
        dict set spare_leaf_choices [$inst getName] [lrange $choices 1 4]
        [$inst findITerm CLK] connect [lindex $choices 0 1]
        lappend joined $inst
        set farthest [expr {max($farthest, [lindex $choices 0 0])}]
    }
    puts [format "spare_leaves: %d spare flops on ungated leaves, farthest %.0f um from a sink of its leaf" \
        [llength $taken] $farthest]
    return $joined
}

# Give each leaf that a spare flop has slowed beyond the tree's slew aim
# the next larger clock buffer
proc mend_spare_leaves {joined cells slew_limit} {
    set resized 0
    for {set pass 0} {$pass < 2} {incr pass} {
        estimate_parasitics -placement
        foreach inst $joined {
            set pin [get_pins [$inst getName]/CLK]
            if {[get_property $pin slew_max] <= $slew_limit} continue
            set driver ""
            foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set index [lsearch -exact $cells [[$driver getMaster] getName]]
            if {$index < 0 || $index == [llength $cells] - 1} continue
            replace_cell [$driver getName] [lindex $cells [expr {$index + 1}]]
            incr resized
        }
    }
    # Move a flop that still sees a slow edge to the next nearest leaf
    # that gives it one within the aim
    global spare_leaf_choices
    estimate_parasitics -placement
    set moved 0
    foreach inst $joined {
        set pin [get_pins [$inst getName]/CLK]
        if {[get_property $pin slew_max] <= $slew_limit} continue
        set clock_pin [$inst findITerm CLK]
        set best [list [get_property $pin slew_max] [$clock_pin getNet]]
        $inst setDoNotTouch 0
        foreach choice [dict get $spare_leaf_choices [$inst getName]] {
            lassign $choice distance net
            if {[llength [$net getITerms]] - 1 >= $::fanout_limit} continue
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            set slew [get_property $pin slew_max]
            if {$slew < [lindex $best 0]} {
                set best [list $slew $net]
            }
            if {$slew <= $slew_limit} break
        }
        if {[$clock_pin getNet] ne [lindex $best 1]} {
            $clock_pin disconnect
            $clock_pin connect [lindex $best 1]
            estimate_parasitics -placement
        }
        $inst setDoNotTouch 1
        incr moved
    }
    set worst 0.0
    foreach inst $joined {
        set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_limit} {
            puts [format "spare_leaves: %s clock slew %.3f ns on %s" [$inst getName] $slew [[[$inst findITerm CLK] getNet] getName]]
        }
    }
    puts [format "spare_leaves: %d leaf buffers made larger, %d flops moved to another leaf, worst spare flop clock slew %.3f ns" \
        $resized $moved $worst]
}
