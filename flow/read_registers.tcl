# Read registers beside their macros

# Find each wrapper's read registers by name, bit by bit
set read_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z]+_[0-9])\.p([01])_rdata\\?\[([0-9]+)\\?\]\$} [$inst getName] -> wrapper port bit]} {
        dict set read_registers $wrapper,$port,$bit $inst
    }
}

# Put each one just outside the rows cut beside its read pin, on the side
# the pin faces, a bit in one of three rows so that neighbours do not pile
# up, then legalize around them and hold them while the placer runs again
set moved {}
foreach key [lsort [dict keys $read_registers]] {
    lassign [split $key ,] wrapper port bit
    set register [dict get $read_registers $key]
    set macro [$block findInst $wrapper.u_macro]
    set pin [$macro findITerm "dout$port\[$bit\]"]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set reach [ord::microns_to_dbu [expr {$row_cut_height + 2.72 * ($bit % 3) + 1.0}]]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y [expr {[$box yMin] - $reach - [[$register getMaster] getHeight]}]
    } else {
        set y [expr {[$box yMax] + $reach}]
    }
    $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
    $register setPlacementStatus PLACED
    lappend moved $register
}
detailed_placement
foreach register $moved {
    $register setPlacementStatus FIRM
}
puts "read_registers: [llength $moved] read registers placed beside their read pins"
