# Netlist and scan chain polarity of a layout

source flow/settings.tcl
set check_dir $::env(CHECK_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set prefix [expr {$stage eq "place" ? "" : "${stage}_"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Write the netlist without the cells that hold no logic
set empty_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(tap|fill|decap|diode)} $master] && $master ni $empty_cells} {
        lappend empty_cells $master
    }
}
write_verilog -remove_cells $empty_cells $check_dir/$stage.v
puts "netlist: $check_dir/$stage.v, left out [join $empty_cells {, }]"

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Trace each chain back from scan_out to scan_in. Count the scan flops and
# the inverters that repair may have put between them.
set polarity_file [open $check_dir/${prefix}scan_polarity.txt w]
for {set index 0} {$index < $scan_chains_samp + $scan_chains_fab} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops 0
    set inverters 0
    while 1 {
        if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "trace: chain $index stops at net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__sdf} $master]} {
            if {[[$driver getMTerm] getName] ne "Q"} {
                error "trace: chain $index leaves [$inst getName] by [[$driver getMTerm] getName]"
            }
            incr flops
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {__((clk)?inv|bufinv)_} $master]} {
            incr inverters
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "trace: chain $index passes [$inst getName] ($master)"
        }
    }
    puts $polarity_file "chain $index flops $flops inverters $inverters"
    puts "trace: chain $index has $flops flops and $inverters inverters"
}
close $polarity_file
