# Sample-clock arrival at every register, for tracing the clock spread
#
# Writes one line per register clock pin of samp_clk: the pin, its rising
# arrival at the slow corner without derates, the leaf net that drives it,
# and its place. On the tree stage's database the wires are estimated from
# placement, as the tree builder saw them; on the final database they come
# from the revision's own extraction.

source flow/settings.tcl
set_thread_count $threads
set layout_dir $::env(SPREAD_LAYOUT)
set stage $::env(SPREAD_STAGE)
set out_file $::env(SPREAD_OUT)

read_liberty $slow_lib
read_liberty $sram_lib
read_db $layout_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
if {$stage eq "final"} {
    read_spef $layout_dir/final_$slow_corner.spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}
unset_timing_derate

set out [open $out_file w]
puts $out "# stage $stage, corner $slow_corner, no derates: pin arrival_ns leaf_net x_um y_um"
set count 0
foreach pin [get_pins */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "samp_clk"} continue
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    puts $out [format "%s %.4f %s %.3f %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [get_full_name [get_nets -of_objects $pin]] \
        [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
    incr count
}
close $out

# Every net of the sample-clock tree, with its capacitance as timed here
# and, once routed, its wire length
set out [open $::env(SPREAD_NETS_OUT) w]
puts $out "# stage $stage, corner $slow_corner: net capacitance_pf routed_length_um"
foreach net [get_nets -hierarchical clknet_*] {
    set name [get_full_name $net]
    set wire [[[ord::get_db_block] findNet $name] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
    puts $out [format "%s %.5f %.1f" $name [get_property $net capacitance] $length]
}
close $out
if {$count == 0} {
    puts "clock spread trace: no sample-clock register found"
    exit 1
}
puts "clock spread trace: $count registers written to $out_file"
