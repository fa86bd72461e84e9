# SRAM input buffers beside their pins

set tie_cell sky130_fd_sc_hd__conb_1
set reach [ord::microns_to_dbu $sram_input_reach]

# Find the rows, as boxes in database units
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# Find the lower left corner of the row site nearest to a pin for a cell
# of the given size, and its distance along x plus along y
proc nearest_site {pin_x pin_y width height} {
    global row_boxes
    set best {}
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < $width} continue
        set x [expr {min(max($pin_x - $width / 2, $x0), $x1 - $width)}]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y0 + $height / 2 - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 2]} {
            set best [list $x $y0 $distance]
        }
    }
    return $best
}

# Find the cell output that drives a pin's net
proc pin_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return {}
}

proc pin_distance {first second} {
    lassign [$first getAvgXY] found x0 y0
    lassign [$second getAvgXY] found x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Give each address and write-data pin whose driver lies beyond the reach
# a buffer of its own at the nearest row site, where that site is nearer
# than the driver. A mask pin's tie cell drives that pin alone, so it is
# moved there instead.
set buffer_master [[ord::get_db] findMaster $sram_input_buffer_cell]
set held {}
set buffers 0
set ties 0
set pins 0
set beyond 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regsub {\.u_macro$} [$inst getName] {} wrapper
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|addr1|wmask0|din0)\[([0-9]+)\]$} $pin -> group bit]} continue
        incr pins
        set driver [pin_driver $iterm]
        if {$driver ne {} && [pin_distance $driver $iterm] <= $reach} continue
        incr beyond
        lassign [$iterm getAvgXY] found pin_x pin_y
        set tie [expr {$driver ne {} && [[[$driver getInst] getMaster] getName] eq $tie_cell && [llength [[$iterm getNet] getITerms]] == 2}]
        set master [expr {$tie ? [[$driver getInst] getMaster] : $buffer_master}]
        lassign [nearest_site $pin_x $pin_y [$master getWidth] [$master getHeight]] x y distance
        if {$driver ne {} && $distance >= [pin_distance $driver $iterm]} continue
        if {$tie} {
            set cell [$driver getInst]
            incr ties
        } else {
            insert_buffer -buffer_cell $sram_input_buffer_cell -load_pins [get_pins [$inst getName]/$pin] \
                -buffer_name ${wrapper}_${group}_${bit}_in -net_name ${wrapper}_${group}_${bit}_in
            set cell [[pin_driver $iterm] getInst]
            $cell setDoNotTouch 1
            incr buffers
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend held [list $cell $iterm]
    }
}

# Legalize around them and hold them through the repairs. Tie cells keep
# a site free on each side, as the spare islands do, because a held tie
# cell can no longer move apart from a neighbour that breaks the kit's
# npc.2 rule.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
set farthest 0
foreach pair $held {
    lassign $pair cell iterm
    $cell setPlacementStatus FIRM
    set farthest [expr {max($farthest, [pin_distance [pin_driver $iterm] $iterm])}]
}
puts [format "sram_input_buffers: %d of %d pins driven from beyond %.0f um, %d buffers and %d tie cells held beside them, farthest %.1f um" \
    $beyond $pins $sram_input_reach $buffers $ties [ord::dbu_to_microns $farthest]]
