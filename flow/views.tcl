# Hand-off views

source flow/settings.tcl
set_thread_count $threads

# Read one corner for a timing view, or the slow one for the rest
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
} else {
    set corner $slow_corner
}
set corner_lib [dict get [list $slow_corner $slow_lib $fast_corner $fast_lib] $corner]
read_liberty $corner_lib
read_liberty $sram_lib
read_db $build_dir/final.odb
set view_dir $build_dir/views

# Time the routed block with its extracted wires. A timing view leaves
# out the port drivers, because it counts the clock port's driver into
# every arc.
set ::clock_tree_built 1
set ::timing_view [info exists ::env(VIEW_CORNER)]
read_sdc constraints/func.sdc
read_spef $build_dir/final_$corner.spef

if {[info exists ::env(VIEW_CORNER)]} {
    write_timing_model -library_name hampi_pna_$corner $view_dir/hampi_pna_$corner.lib
    file copy -force $build_dir/final_$corner.spef $view_dir/hampi_pna_$corner.spef
    puts "views: Liberty and SPEF at $corner"
} else {
    write_abstract_lef -bloat_occupied_layers $view_dir/hampi_pna.lef
    write_sdc -map_hpins $view_dir/hampi_pna_func.sdc
    write_verilog -remove_cells $physical_cells $view_dir/hampi_pna.v
    file copy -force $build_dir/final.gds $view_dir/hampi_pna.gds
    puts "views: LEF, SDC, netlist and GDS"
}
