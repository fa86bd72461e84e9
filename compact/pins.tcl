# Pin placement of the compact derivative

source flow/pin_rows.tcl
set north_edge_y $die_height

# Sample stream and clock on the north edge, in the base's order, centred
# over the logic that takes them: the ring's middle column, or the spine
set axis_data [port_names {s_axis_tdata[*]}]
set north_pins [concat [lrange $axis_data 0 31] \
    [port_names {s_axis_tvalid samp_rst_n samp_clk s_axis_tready}] [lrange $axis_data 32 end]]
if {[llength $columns] == 3} {
    set north_centre [expr {[lindex $columns 1] + $sram_width / 2}]
} else {
    set north_centre [expr {([lindex $columns 0] + $sram_width + [lindex $columns 1]) / 2}]
}
set north_first [expr {$north_centre - ([llength $north_pins] - 1) * $north_pin_pitch / 2}]
place_pin_row $north_pins north $north_first $north_pin_pitch

# AHB-Lite, fabric clock and interrupt on the west edge, in the channel
# between the lowest two macro rows, beside the spectrum sums, and scan
# south of them, spread evenly on the met3 tracks between the halos
set ahb_pins [port_names {hsel htrans* hwrite hsize* hburst* hprot* hready haddr* hwdata*
    fab_clk fab_rst_n hrdata* hreadyout hresp irq}]
set scan_pins [port_names {scan_en scan_mode scan_in* scan_out*}]
set west_top [expr {[lindex $rows 1] - $macro_halo}]
set west_span [expr {$west_top - [lindex $rows 0] - $sram_height - $macro_halo}]
set west_pitch [snap_down [expr {$west_span / ([llength $ahb_pins] + [llength $scan_pins])}] 0.68]
if {$west_pitch < 2 * 0.68} {
    error "pins: the west edge between the lowest macro rows has no room for [llength $ahb_pins] + [llength $scan_pins] pins"
}
place_pin_row $ahb_pins west $west_top -$west_pitch
set scan_top [expr {$west_top - [llength $ahb_pins] * $west_pitch}]
place_pin_row $scan_pins west $scan_top -$west_pitch

# Phase stream centred on the south edge
set phase_pins [port_names {ph_data* ph_valid ph_ready}]
set phase_first [expr {($die_width - ([llength $phase_pins] - 1) * $phase_pin_pitch) / 2}]
place_pin_row $phase_pins south $phase_first $phase_pin_pitch

set placed [expr {[llength $north_pins] + [llength $ahb_pins] + [llength $scan_pins] + [llength $phase_pins]}]
set ports [llength [get_ports *]]
puts [format "pins: %d of %d placed, pitch %.2f um on the north and %.2f um on the west" $placed $ports $north_pin_pitch $west_pitch]
if {$placed != $ports} {
    error "pins: $placed of $ports ports have a place"
}
