# Layout picture

source flow/settings.tcl
set_thread_count $threads
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_FILE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

# Show cells, macros, pins and signal wires without the supply wires, with
# the placement density unless the picture is of a routed layout
set density [expr {[info exists ::env(PICTURE_DENSITY)] ? $::env(PICTURE_DENSITY) : "true"}]
save_image -resolution 5.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option [list {Heat Maps/Placement Density} $density] $image_file
