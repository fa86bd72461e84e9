# SRAM read paths of a routed layout

source flow/settings.tcl
set_thread_count $threads
set layout_dir $::env(READ_LAYOUT)
set report_file $::env(READ_REPORT)

read_liberty $slow_lib
read_liberty $sram_lib
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
read_spef $layout_dir/final_$slow_corner.spef
set block [ord::get_db_block]

proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Find each wrapper's read registers by name, bit by bit
set read_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z]+_[0-9])\.p([01])_rdata\\?\[([0-9]+)\\?\]\$} [$inst getName] -> wrapper port bit]} {
        dict set read_registers $wrapper $port $bit $inst
    }
}

# Write the worst setup slack from each macro's read data, and the
# farthest of its read registers from that bit's read pin
set out [open $report_file w]
puts $out [format "%-10s %-6s %4s %9s %12s" wrapper port bits slack_ns farthest_um]
set farthest_all 0.0
foreach wrapper [lsort [dict keys $read_registers]] {
    set macro [$block findInst $wrapper.u_macro]
    foreach port [lsort [dict keys [dict get $read_registers $wrapper]]] {
        set farthest 0.0
        dict for {bit register} [dict get $read_registers $wrapper $port] {
            lassign [pin_centre [$macro findITerm "dout$port\[$bit\]"]] x0 y0
            lassign [pin_centre [$register findITerm D]] x1 y1
            set farthest [expr {max($farthest, abs($x1 - $x0) + abs($y1 - $y0))}]
        }
        set paths [find_timing_paths -through [get_pins $wrapper.u_macro/dout${port}*] -path_delay max]
        if {[llength $paths] == 0} {
            error "sram_read_paths: no timed path from $wrapper.u_macro/dout$port"
        }
        set slack [get_property [lindex $paths 0] slack]
        puts $out [format "%-10s dout%-2s %4d %9.3f %12.1f" $wrapper $port \
            [dict size [dict get $read_registers $wrapper $port]] $slack $farthest]
        set farthest_all [expr {max($farthest_all, $farthest)}]
    }
}
puts $out [format "farthest read register %.1f um, limit %s" $farthest_all \
    [expr {$read_register_reach > 0 ? "$read_register_reach um" : "none"}]]
close $out
puts "sram_read_paths: written to $report_file"
if {$read_register_reach > 0 && $farthest_all > $read_register_reach} {
    error "sram_read_paths: a read register lies [format %.1f $farthest_all] um from its read pin"
}
