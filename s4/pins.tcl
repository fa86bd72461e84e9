# Pin placement of the four-slot derivative

source flow/pin_rows.tcl
set north_edge_y $notch_y

# Sample clock and reset at the notch's inner corner, nearest the
# butterfly engine and the clock root, then the handshake and the stream
# data, DUT channel first
set notch_pins [concat [port_names {samp_clk samp_rst_n s_axis_tvalid s_axis_tready}] \
    [port_names {s_axis_tdata[*]}]]
set notch_span [expr {$die_width - $notch_x - 2 * $pin_edge_clearance}]
set notch_pitch [expr {$notch_span / ([llength $notch_pins] - 1)}]
place_pin_row $notch_pins north [expr {$notch_x + $pin_edge_clearance}] $notch_pitch

# Scan at the south end of the west edge, then the fabric clock, reset
# and interrupt, then AHB-Lite up to the lower spectrum sum macro, spread
# evenly on the met3 tracks
set scan_pins [port_names {scan_en scan_mode scan_in* scan_out*}]
set ahb_pins [port_names {fab_clk fab_rst_n irq hsel htrans* hwrite hsize* hburst* hprot* hready hreadyout hresp
    haddr* hwdata* hrdata*}]
set west_top [expr {$lower_row_y - $macro_halo}]
set west_span [expr {$west_top - $pin_edge_clearance}]
set west_pitch [snap_down [expr {$west_span / ([llength $ahb_pins] + [llength $scan_pins])}] 0.68]
if {$west_pitch < 2 * 0.68} {
    error "pins: the west edge below the spectrum sums has no room for [llength $ahb_pins] + [llength $scan_pins] pins"
}
place_pin_row $scan_pins west $pin_edge_clearance $west_pitch
place_pin_row $ahb_pins west [expr {$pin_edge_clearance + [llength $scan_pins] * $west_pitch}] $west_pitch

# Phase stream on the south edge under the middle column, handshake first
set phase_pins [port_names {ph_valid ph_ready ph_data*}]
set phase_centre [expr {($xspec_x + $sram_width + $zoom_west_x) / 2}]
set phase_first [expr {$phase_centre - ([llength $phase_pins] - 1) * $phase_pin_pitch / 2}]
place_pin_row $phase_pins south $phase_first $phase_pin_pitch

set placed [expr {[llength $notch_pins] + [llength $ahb_pins] + [llength $scan_pins] + [llength $phase_pins]}]
set ports [llength [get_ports *]]
puts [format "pins: %d of %d placed, pitch %.2f um on the notch and %.2f um on the west" $placed $ports $notch_pitch $west_pitch]
if {$placed != $ports} {
    error "pins: $placed of $ports ports have a place"
}
