# SRAM clock pins

# Return the clock gate that drives a macro pin's net, if any
proc pin_clock_gate {net} {
    global clock_gate_cells
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match $clock_gate_cells [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Return a spot outside the halo, opposite the pin's macro edge
proc beside_pin {inst iterm} {
    global macro_halo
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set x [ord::dbu_to_microns $pin_x]
    set y [ord::dbu_to_microns $pin_y]
    set reach [expr {$macro_halo + 10.0}]
    set distances [list \
        [list west [expr {$x - [ord::dbu_to_microns [$box xMin]]}]] \
        [list east [expr {[ord::dbu_to_microns [$box xMax]] - $x}]] \
        [list south [expr {$y - [ord::dbu_to_microns [$box yMin]]}]] \
        [list north [expr {[ord::dbu_to_microns [$box yMax]] - $y}]]]
    switch [lindex [lsort -real -index 1 $distances] 0 0] {
        west { set x [expr {[ord::dbu_to_microns [$box xMin]] - $reach}] }
        east { set x [expr {[ord::dbu_to_microns [$box xMax]] + $reach}] }
        south { set y [expr {[ord::dbu_to_microns [$box yMin]] - $reach}] }
        north { set y [expr {[ord::dbu_to_microns [$box yMax]] + $reach}] }
    }
    list $x $y
}
