# Power grid

set start_from floorplan
source flow/setup.tcl
set block [ord::get_db_block]

# Connect every supply pin, SRAMs included
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Put the met5 straps, the block's supply pins, on the chip's pitch from the
# die origin. pdngen counts the offset of a strap's centre from the core edge.
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set strap5_offset [expr {$vpwr_strap5_y - $core_bottom}]
set strap5_spacing [expr {$vgnd_strap5_y - $vpwr_strap5_y - $strap5_width}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch \
    -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch \
    -offset $strap5_offset -spacing $strap5_spacing -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the met5 straps to the SRAMs' met4 supply stripes
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Check that every supply pin reaches the straps
check_power_grid -net VPWR
check_power_grid -net VGND

stage_end pdn

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
