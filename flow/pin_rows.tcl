# Pin rows

set met2_pin {0.28 1.0}
set met3_pin {1.0 0.3}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $names
}

# Place a row of pins, each centre on a track, half a pin inside the edge.
# A north row lies on the edge at north_edge_y.
proc place_pin_row {names edge first step} {
    global met2_pin met3_pin north_edge_y
    set position $first
    foreach name $names {
        switch $edge {
            north {
                set x [snap_down $position 0.46 0.23]
                place_pin -pin_name $name -layer met2 -location [list $x [expr {$north_edge_y - 0.5}]] -pin_size $met2_pin
            }
            south {
                set x [snap_down $position 0.46 0.23]
                place_pin -pin_name $name -layer met2 -location [list $x 0.5] -pin_size $met2_pin
            }
            west {
                set y [snap_down $position 0.68 0.34]
                place_pin -pin_name $name -layer met3 -location [list 0.5 $y] -pin_size $met3_pin
            }
        }
        set position [expr {$position + $step}]
    }
}
