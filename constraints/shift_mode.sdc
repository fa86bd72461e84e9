# Scan shift mode, at the limits of the revision

source constraints/clocks.sdc

# Pass every reset pin through its synchronizer in scan
set_case_analysis 1 [get_ports scan_mode]

source constraints/ports.sdc
source /opt/signoff/sdc.tcl
set samp_outside [at_mean_arrival samp_clk]
set fab_outside [at_mean_arrival fab_clk]

# The tester drives and samples every port with a fifth of the period outside
set tester_budget [expr {0.2 * $samp_period}]

# Time the scan enable, the chain inputs and the resets on both clocks, so
# that the switch into and out of shift is checked at every register
set test_inputs [get_ports {scan_en scan_in* samp_rst_n fab_rst_n}]
set_input_delay {*}$samp_outside -max $tester_budget $test_inputs
set_input_delay {*}$samp_outside -min 0.0 $test_inputs
set_input_delay {*}$fab_outside -max $tester_budget -add_delay $test_inputs
set_input_delay {*}$fab_outside -min 0.0 -add_delay $test_inputs

# Sample-domain ports and chains 0 to 6
set samp_inputs [get_ports {s_axis_tdata* s_axis_tvalid ph_ready}]
set samp_outputs [get_ports {s_axis_tready ph_data* ph_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$samp_outside -max $tester_budget $samp_inputs
set_input_delay {*}$samp_outside -min 0.0 $samp_inputs
set_output_delay {*}$samp_outside -max $tester_budget $samp_outputs
set_output_delay {*}$samp_outside -min 0.0 $samp_outputs

# Fabric-domain ports and chain 7
set fab_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set fab_outputs [get_ports {hreadyout hrdata* hresp irq scan_out[7]}]
set_input_delay {*}$fab_outside -max $tester_budget $fab_inputs
set_input_delay {*}$fab_outside -min 0.0 $fab_inputs
set_output_delay {*}$fab_outside -max $tester_budget $fab_outputs
set_output_delay {*}$fab_outside -min 0.0 $fab_outputs

source constraints/crossings.sdc
