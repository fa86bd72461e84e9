# SRAM address, mask and write-data drivers

source flow/settings.tcl
set_thread_count $threads
set placed_def [expr {[info exists ::env(DRIVER_DEF)] ? $::env(DRIVER_DEF) : "$build_dir/place.def"}]
set report_file [expr {[info exists ::env(DRIVER_REPORT)] ? $::env(DRIVER_REPORT) : "$build_dir/sram_input_drivers.rpt"}]

puts "sram_input_drivers: reading $placed_def"
read_liberty $slow_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $placed_def
set block [ord::get_db_block]

# Estimate the wires at ss in the functional mode, as the placement report does
read_sdc $::env(FLOW_FUNC_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

proc centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the driver of a net: a cell output or an input port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [centre [$iterm getBBox]]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [$bterm getName] [centre [$bterm getBBox]]]
        }
    }
    return {}
}

# Measure each pin to its driver, along x plus along y, and take the
# transition at the pin
set out [open $report_file w]
puts $out [format "%-18s %-6s %4s %6s %10s %9s  %s" macro group pins over worst_um slew_ns worst_pin]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        dict set macros [$inst getName] $inst
    }
}
if {[dict size $macros] != 8} {
    error "sram_input_drivers: found [dict size $macros] SRAMs, expected 8"
}
set pins 0
set over 0
set worst 0.0
set worst_name {}
set slowest 0.0
foreach name [lsort [dict keys $macros]] {
    set inst [dict get $macros $name]
    foreach group {addr0 addr1 wmask0 din0} {
        set group_pins 0
        set group_over 0
        set group_worst 0.0
        set group_worst_pin {}
        set group_slew 0.0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match "$group\\\[*" $pin]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "sram_input_drivers: [$inst getName]/$pin is not connected"
            }
            set found [net_driver $net]
            if {$found eq {}} {
                error "sram_input_drivers: [$inst getName]/$pin has no driver"
            }
            lassign $found driver_name driver_xy
            lassign $driver_xy x0 y0
            lassign [centre [$iterm getBBox]] x1 y1
            set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set slew [get_property [get_pins [$inst getName]/$pin] slew_max]
            set group_slew [expr {max($group_slew, $slew)}]
            incr group_pins
            if {$distance > $sram_input_reach} {
                incr group_over
            }
            if {$distance > $group_worst} {
                set group_worst $distance
                set group_worst_pin "$pin from $driver_name"
            }
        }
        if {$group_pins == 0} {
            error "sram_input_drivers: [$inst getName] has no $group pins"
        }
        puts $out [format "%-18s %-6s %4d %6d %10.1f %9.3f  %s" [$inst getName] $group $group_pins $group_over $group_worst $group_slew $group_worst_pin]
        set slowest [expr {max($slowest, $group_slew)}]
        incr pins $group_pins
        incr over $group_over
        if {$group_worst > $worst} {
            set worst $group_worst
            set worst_name "[$inst getName] $group_worst_pin"
        }
    }
}
set summary [format "sram_input_drivers: %d pins, %d over %.0f um, worst %.1f um (%s), slowest transition %.3f ns" \
    $pins $over $sram_input_reach $worst $worst_name $slowest]
puts $out $summary
close $out
puts $summary

# Add the worst transition of the whole design
report_check_types -max_slew >> $report_file
puts "sram_input_drivers: written to $report_file"
if {$over > 0} {
    puts "sram_input_drivers: FAIL, $over drivers beyond $sram_input_reach um"
    exit 1
}
