source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN PORTS
# The tester gets 40% of the period on either side of the chains, in every
# mode, so the scan ports are timed at the functional period in the flow.
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]

set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
