# Port drivers and loads

# Drive the inputs as the neighbours do. A timing view of the block is
# written without the driver, which it would count into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
