# Layout picture

source flow/settings.tcl
set_thread_count $threads
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_FILE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# Show cells, macros and pins without the supply wires
save_image -resolution 5.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Heat Maps/Placement Density} true} $image_file
