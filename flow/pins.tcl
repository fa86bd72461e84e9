# Pin placement

source flow/pin_rows.tcl
set north_edge_y $notch_y

# Sample stream and clock on the notch edge, DUT channel to the west
set axis_data [port_names {s_axis_tdata[*]}]
set notch_pins [concat [lrange $axis_data 0 31] \
    [port_names {s_axis_tvalid samp_rst_n samp_clk s_axis_tready}] [lrange $axis_data 32 end]]
set notch_span [expr {$die_width - $notch_x - 2 * $pin_edge_clearance}]
set notch_pitch [expr {$notch_span / ([llength $notch_pins] - 1)}]
place_pin_row $notch_pins north [expr {$notch_x + $pin_edge_clearance}] $notch_pitch

# AHB-Lite, fabric clock and interrupt on the west edge below the spectrum
# sums, and scan south of them, spread evenly on the met3 tracks
set ahb_pins [port_names {hsel htrans* hwrite hsize* hburst* hprot* hready haddr* hwdata*
    fab_clk fab_rst_n hrdata* hreadyout hresp irq}]
set scan_pins [port_names {scan_en scan_mode scan_in* scan_out*}]
set west_top [expr {$lower_row_y - $macro_halo}]
set west_span [expr {$west_top - $pin_edge_clearance}]
set west_pitch [snap_down [expr {$west_span / ([llength $ahb_pins] + [llength $scan_pins])}] 0.68]
if {$west_pitch < 2 * 0.68} {
    error "pins: the west edge below the spectrum sums has no room for [llength $ahb_pins] + [llength $scan_pins] pins"
}
place_pin_row $ahb_pins west $west_top -$west_pitch
set scan_top [expr {$west_top - [llength $ahb_pins] * $west_pitch}]
place_pin_row $scan_pins west $scan_top -$west_pitch

# Phase stream centred on the south edge
set phase_pins [port_names {ph_data* ph_valid ph_ready}]
set phase_first [expr {($die_width - ([llength $phase_pins] - 1) * $phase_pin_pitch) / 2}]
place_pin_row $phase_pins south $phase_first $phase_pin_pitch

set placed [expr {[llength $notch_pins] + [llength $ahb_pins] + [llength $scan_pins] + [llength $phase_pins]}]
set ports [llength [get_ports *]]
puts [format "pins: %d of %d placed, pitch %.2f um on the notch and %.2f um on the west" $placed $ports $notch_pitch $west_pitch]
if {$placed != $ports} {
    error "pins: $placed of $ports ports have a place"
}
