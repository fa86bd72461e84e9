# Synchronizer stage pairs

# Pair each first stage with the one flop that its output feeds
proc synchronizer_pairs {} {
    set block [ord::get_db_block]
    set pairs {}
    foreach inst [$block getInsts] {
        if {![regexp {\.stage1\$} [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
        set net [[$inst findITerm Q] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            error "synchronizers: [$inst getName] feeds [llength $loads] flops"
        }
        lappend pairs [list $inst [lindex $loads 0] $net]
    }
    if {[llength $pairs] == 0} {
        error "synchronizers: no first stage found"
    }
    return $pairs
}

# Put each second stage beside its first stage, and keep the repairs off
# the net between them, so that the first stage has the whole cycle to
# settle
proc place_synchronizers {} {
    foreach pair [synchronizer_pairs] {
        lassign $pair first second net
        set box [$first getBBox]
        $second setLocation [$box xMax] [$box yMin]
        $second setPlacementStatus PLACED
        $net setDoNotTouch 1
        puts "synchronizers: [$second getName] beside [$first getName], [$net getName] kept out of the repairs"
    }
}

# Put back beside its first stage every second stage that the later
# placement steps moved further than the given distance between centres,
# and return how many moved
proc rejoin_synchronizers {distance} {
    set moved 0
    foreach pair [synchronizer_pairs] {
        lassign $pair first second
        set first_box [$first getBBox]
        set second_box [$second getBBox]
        set apart [ord::dbu_to_microns [expr {round(hypot(([$second_box xMin] + [$second_box xMax] - [$first_box xMin] - [$first_box xMax]) / 2.0,
                                                     ([$second_box yMin] + [$second_box yMax] - [$first_box yMin] - [$first_box yMax]) / 2.0))}]]
        if {$apart <= $distance} continue
        $second setLocation [$first_box xMax] [$first_box yMin]
        $second setPlacementStatus PLACED
        puts "synchronizers: [$second getName] [format %.1f $apart] um from [$first getName], put back beside it"
        incr moved
    }
    return $moved
}

proc clock_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr sinks
        }
    }
    return $sinks
}

# Put both stages of each pair on one leaf of the built tree. Move the
# stage whose leaf has the more sinks, so that no leaf grows past the
# cluster size.
proc join_synchronizer_leaves {cluster_size} {
    foreach pair [synchronizer_pairs] {
        lassign $pair first second
        set first_clock [$first findITerm CLK]
        set second_clock [$second findITerm CLK]
        set first_leaf [$first_clock getNet]
        set second_leaf [$second_clock getNet]
        if {$first_leaf eq $second_leaf} {
            puts "synchronizers: [$first getName] and its second stage share [$first_leaf getName]"
            continue
        }
        if {[clock_sinks $first_leaf] <= [clock_sinks $second_leaf]} {
            set move $second_clock
            set target $first_leaf
        } else {
            set move $first_clock
            set target $second_leaf
        }
        if {[clock_sinks $target] >= $cluster_size} {
            error "synchronizers: [$target getName] has no room for [[$move getInst] getName]"
        }
        $move disconnect
        $move connect $target
        puts "synchronizers: [[$move getInst] getName] moved to [$target getName] beside its pair"
    }
}
