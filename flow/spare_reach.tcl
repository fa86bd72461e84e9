# Spare island reach

# Move each logic cell that stands beyond reach of every island back onto
# the line to the nearest island's centroid, margin inside the reach. The
# caller legalizes afterwards.
proc draw_into_reach {reach margin} {
    set block [ord::get_db_block]
    set sums [dict create]
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signals 1
                break
            }
        }
        if {!$signals} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
            dict lappend sums $island [list $x $y]
        } else {
            lappend logic [list $inst $x $y]
        }
    }

    # Find the island centroids
    set centroids {}
    dict for {island points} $sums {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend centroids [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    if {$centroids eq {}} {
        error "spare_reach: no spare island in the block"
    }

    # Move the cells beyond reach
    set moved {}
    set farthest 0.0
    foreach cell $logic {
        lassign $cell inst x y
        set nearest {}
        foreach centroid $centroids {
            lassign $centroid island_x island_y
            set distance [expr {hypot($x - $island_x, $y - $island_y)}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $island_x $island_y]
            }
        }
        lassign $nearest distance island_x island_y
        if {$distance <= $reach - $margin / 2.0} continue
        set farthest [expr {max($farthest, $distance)}]
        set share [expr {($reach - $margin) / $distance}]
        set new_x [expr {$island_x + ($x - $island_x) * $share}]
        set new_y [expr {$island_y + ($y - $island_y) * $share}]
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] + [ord::microns_to_dbu [expr {$new_x - $x}]]}] \
            [expr {[$box yMin] + [ord::microns_to_dbu [expr {$new_y - $y}]]}]
        puts [format "spare_reach: %s moved from %.1f to %.1f um of an island" [$inst getName] $distance [expr {$reach - $margin}]]
        lappend moved $inst
    }
    puts [format "spare_reach: %d cells moved into reach of %.0f um, the farthest from %.1f um" [llength $moved] $reach $farthest]
    return $moved
}
