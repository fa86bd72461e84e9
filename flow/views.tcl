# Hand-off views

source flow/settings.tcl
set_thread_count $threads
set layout_dir $::env(VIEW_LAYOUT)
set view_name $::env(VIEW_NAME)
set view_dir $layout_dir/views

# Read one corner for a timing view, or the slow one for the rest
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
} else {
    set corner $slow_corner
}
set corner_lib [dict get [list $slow_corner $slow_lib $fast_corner $fast_lib] $corner]
read_liberty $corner_lib
read_liberty $sram_lib
read_db $layout_dir/final.odb

# Put a title naming the generator in place of the writer's own first line
proc write_title {file_name open_comment close_comment} {
    set stream [open $file_name]
    set text [read $stream]
    close $stream
    if {[string match "*generated-by:*" [lindex [split $text \n] 0]]} {
        set text [string range $text [expr {[string first \n $text] + 1}] end]
    }
    set title "$open_comment Written by flow/views.tcl (make views) from $::layout_dir/final.odb,\
        revision $::view_name. Tool versions: tools/README.rst. $close_comment"
    set stream [open $file_name w]
    puts -nonewline $stream "[string trimright $title]\n$text"
    close $stream
}

# Time the routed block with its extracted wires. A timing view leaves
# out the port drivers, because it counts the clock port's driver into
# every arc.
set ::clock_tree_built 1
set ::timing_view [info exists ::env(VIEW_CORNER)]
read_sdc $::env(FLOW_FUNC_SDC)
read_spef $layout_dir/final_$corner.spef

if {[info exists ::env(VIEW_CORNER)]} {
    set lib_file $view_dir/${view_name}_$corner.lib
    write_timing_model -library_name ${view_name}_$corner $lib_file
    write_title $lib_file "/*" "*/"
    file copy -force $layout_dir/final_$corner.spef $view_dir/${view_name}_$corner.spef
    puts "views: $view_name Liberty and SPEF at $corner"
    exit
}

# Take the notch as the floorplan cuts it, by its own size where the
# settings give one, else by its share of the die
if {$notch_width > 0.0} {
    set notch_x [expr {$die_width - $notch_width}]
    set notch_y [expr {$die_height - $notch_height}]
} else {
    set notch_x [expr {floor((1.0 - $notch_width_share) * $die_width / 0.005 + 1e-6) * 0.005}]
    set notch_y [expr {floor((1.0 - $notch_height_share) * $die_height / 0.005 + 1e-6) * 0.005}]
}

# Write the abstract. The writer covers the whole bounding box, so on an
# L each full obstruction is cut to the L, leaving the notch to the
# neighbour.
set lef_file $view_dir/$view_name.lef
write_abstract_lef -bloat_occupied_layers $lef_file
if {$notch_width > 0.0 || $notch_width_share > 0} {
    set full_box [format "RECT  0 0 %g %g ;" $die_width $die_height]
    set l_boxes [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" $die_width $notch_y $notch_y $notch_x $die_height]
    set stream [open $lef_file]
    set text [read $stream]
    close $stream
    set cuts [regsub -all -- [string map {. \\.} $full_box] $text $l_boxes text]
    if {$cuts == 0} {
        error "views: no full obstruction in $lef_file to cut to the L"
    }
    set stream [open $lef_file w]
    puts -nonewline $stream $text
    close $stream
    puts "views: $cuts obstructions cut to the L, notch from ($notch_x, $notch_y)"
}
write_title $lef_file "#" ""

# Write the constraints of both modes, the netlist and the GDS
write_sdc -map_hpins $view_dir/${view_name}_func.sdc
set_mode shift
read_sdc $::env(FLOW_SHIFT_SDC)
write_sdc -map_hpins $view_dir/${view_name}_shift.sdc
write_verilog -remove_cells $physical_cells $view_dir/$view_name.v
file copy -force $layout_dir/final.gds $view_dir/$view_name.gds
puts "views: $view_name LEF, SDC of both modes, netlist and GDS"
