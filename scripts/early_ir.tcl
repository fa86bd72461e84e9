# Static IR drop estimate of a placed layout

source flow/settings.tcl
set_thread_count $threads
set layout_dir $::env(IR_LAYOUT)
set report_file $::env(IR_REPORT)
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]

read_liberty $slow_lib
read_liberty $sram_lib
read_db $layout_dir/$stage.odb
read_sdc $::env(FLOW_FUNC_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Switch every net at a fixed share of the sample clock, since no
# workload activity exists before routing
set ir_activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.1}]
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity

# Draw the limit's power in each SRAM, in place of its typical model
set ir_sram_mw [expr {[info exists ::env(IR_SRAM_MW)] ? $::env(IR_SRAM_MW) : 4.0}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_sram_mw * 1e-3}]
    }
}

# Feed each met5 strap at its west end, as the chip does
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set stream [open $report_file w]
puts $stream "layout $layout_dir/$stage.odb, activity $ir_activity, $ir_sram_mw mW per SRAM"
close $stream
report_power >> $report_file
foreach net_name {VPWR VGND} first [list $vpwr_strap5_y $vgnd_strap5_y] volts {1.8 0.0} {
    set source_file $layout_dir/ir_sources_$net_name.txt
    set sources [open $source_file w]
    for {set y $first} {$y < $core_top} {set y [expr {$y + $strap5_pitch}]} {
        puts $sources [format "%.1f, %.1f, %.1f, %.1f" [expr {$strap5_width / 2}] $y $strap5_width $volts]
    }
    close $sources
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    puts "early_ir: $net_name fed at [llength [split [string trim [exec cat $source_file]] \n]] strap ends"
    analyze_power_grid -net $net_name -vsrc $source_file
}
