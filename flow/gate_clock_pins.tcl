# Clock gates' clock pins

# The tree builder hangs a clock gate high in the tree, where its own
# subtree makes up the stages below, so a gate's clock pin can share a
# long branch net with the next level's buffers and see a slower edge
# than any register. Give the gates whose clock pin is over the tree's
# slew aim a buffer of their own: the slow gates of one net that lie
# within the cluster diameter of each other share one buffer at their
# centre, the smaller cell for up to six gates.
proc mend_gate_clock_pins {slew_limit small_cell large_cell diameter} {
    global block clock_gate_cells
    estimate_parasitics -placement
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
    set buffers 0
    set moved 0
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
            insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                -buffer_name gate_pin_$buffers -net_name gate_pin_$buffers
            incr buffers
            incr moved $count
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
    puts [format "gate_pins: %d of %d clock gates behind %d new buffers; worst gate clock slew %.3f ns before, %.3f ns after, %d over %.3f ns" \
        $moved $gates $buffers $worst_before $worst_after $over $slew_limit]
}
