# Functional mode, at the periods and limits of the revision

source constraints/clocks.sdc

# Hold scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Use the reset synchronizers in functional operation
set_case_analysis 0 [get_ports scan_mode]

source constraints/ports.sdc
source /opt/signoff/sdc.tcl
set samp_outside [at_mean_arrival samp_clk]
set fab_outside [at_mean_arrival fab_clk]

# Sample stream, from the abutting acquisition block
set axis_inputs [get_ports {s_axis_tdata* s_axis_tvalid}]
set_input_delay {*}$samp_outside -max 4.9 $axis_inputs
set_input_delay {*}$samp_outside -min 0.0 $axis_inputs
set_output_delay {*}$samp_outside -max 4.9 [get_ports s_axis_tready]
set_output_delay {*}$samp_outside -min 0.0 [get_ports s_axis_tready]

# Phase stream
set phase_outputs [get_ports {ph_data* ph_valid}]
set_input_delay {*}$samp_outside -max 6.1 [get_ports ph_ready]
set_input_delay {*}$samp_outside -min 0.0 [get_ports ph_ready]
set_output_delay {*}$samp_outside -max 6.1 $phase_outputs
set_output_delay {*}$samp_outside -min 0.0 $phase_outputs

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp irq}]
set_input_delay {*}$fab_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# Scan ports, chains 0 to 6 on the sample clock and chain 7 on the fabric
# clock, each with a fifth of the sample period outside
set scan_budget [expr {0.2 * $samp_period}]
set samp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set samp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$samp_outside -max $scan_budget $samp_scan_inputs
set_input_delay {*}$samp_outside -min 0.0 $samp_scan_inputs
set_output_delay {*}$samp_outside -max $scan_budget $samp_scan_outputs
set_output_delay {*}$samp_outside -min 0.0 $samp_scan_outputs
set_input_delay {*}$fab_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[7]}]

# Reset pins are asserted at any time and reach only their synchronizer's
# two stages in this mode. Bound that wire to half a sample period.
set_max_delay [expr {$samp_period / 2}] -from [get_ports {samp_rst_n fab_rst_n}]
# The synchronizer releases the reset, so the pin has no hold relation.
set_false_path -hold -from [get_ports {samp_rst_n fab_rst_n}]

source constraints/crossings.sdc
