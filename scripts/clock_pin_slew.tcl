# Clock gate and SRAM clock pin slew of a routed layout at tt, on
# sign-off's extraction at that corner. Sign-off's clock pin slew covers
# the registers' clock pins alone; this measures the clock pins of the
# clock gates and of the SRAMs and counts those over the same limit. It
# is a measurement, not a pass or fail: it fails only when a file can't
# be read, a pin has no net, or it finds no pin of either kind.

source flow/settings.tcl
set_thread_count $threads
set layout_dir $::env(SLEW_LAYOUT)
set spef_file $::env(SLEW_SPEF)
set report_file $::env(SLEW_REPORT)
set limit $::env(SLEW_LIMIT)
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

foreach file [list $typical_lib $sram_lib $layout_dir/final.odb $spef_file] {
    if {![file readable $file]} {
        error "clock_pin_slew: FAIL, $file can't be read"
    }
}
read_liberty $typical_lib
read_liberty $sram_lib
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
read_spef $spef_file
set block [ord::get_db_block]

set out [open $report_file w]
puts $out [format "%-60s %-30s %9s" pin cell slew_ns]
set counts [dict create gate 0 sram 0]
set over [dict create gate 0 sram 0]
set worst [dict create gate {0.0 none} sram {0.0 none}]
set slow_gates {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match $clock_gate_cells $cell]} {
        set kind gate
        set pins CLK
    } elseif {[string match *sky130_sram* $cell]} {
        set kind sram
        set pins {clk0 clk1}
    } else {
        continue
    }
    foreach pin_name $pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "clock_pin_slew: FAIL, [$inst getName]/$pin_name has no net"
        }
        set pin [get_pins [$inst getName]/$pin_name]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        dict incr counts $kind
        if {$slew > $limit} {
            dict incr over $kind
            if {$kind eq "gate"} {
                lappend slow_gates [list [get_full_name $pin] $slew [$iterm getNet] [$inst getName]]
            }
        }
        if {$slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew [get_full_name $pin]]
        }
        puts $out [format "%-60s %-30s %9.4f" [get_full_name $pin] $cell $slew]
    }
}
# List each gate over the limit with its clock net's routed length and
# the setup slack of its enable
puts $out ""
puts $out [format "%-60s %9s %10s %11s" slow_gate_pin slew_ns net_um enable_ns]
foreach entry [lsort -real -decreasing -index 1 $slow_gates] {
    lassign $entry pin_name slew net inst_name
    set length 0.0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [ord::dbu_to_microns [$wire getLength]]
    }
    set paths [find_timing_paths -to [get_pins $inst_name/GATE] -path_delay max]
    if {[llength $paths] == 0} {
        error "clock_pin_slew: FAIL, no timing path to $inst_name/GATE"
    }
    set enable_slack [get_property [lindex $paths 0] slack]
    puts $out [format "%-60s %9.4f %10.1f %11.3f" $pin_name $slew $length $enable_slack]
}
puts $out ""

set summary {}
foreach kind {gate sram} name {"clock gate" "SRAM"} {
    lassign [dict get $worst $kind] slew pin
    if {[dict get $counts $kind] == 0} {
        close $out
        error "clock_pin_slew: FAIL, no $name clock pin found"
    }
    lappend summary [format "%s clock pins: %d of %d over %.3f ns, worst %.4f ns at %s" \
        $name [dict get $over $kind] [dict get $counts $kind] $limit $slew $pin]
}
set line "clock_pin_slew: measured at tt, [join $summary {; }]"
puts $out $line
close $out
puts $line
