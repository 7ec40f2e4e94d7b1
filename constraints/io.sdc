source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NOC PORTS
set noc_inputs [get_ports {req*_valid req*_flit* rsp*_credit}]
set_input_delay {*}$outside -max 500 $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs

set noc_outputs [get_ports {req*_credit rsp*_valid rsp*_flit*}]
set_output_delay {*}$outside -max 555 $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs

# CHANNEL PORTS
set channel_inputs [get_ports {ch*_cpl_valid ch*_cpl_tag* ch*_cpl_data*}]
set_input_delay {*}$outside -max 445 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs

set channel_outputs [get_ports {ch*_cmd* ch*_cpl_credit}]
set_output_delay {*}$outside -max 390 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# RESET
# rst_n is asynchronous at the pin. Its wire to the synchronizer is bounded
# to one functional period, and it has no hold check because no clock
# launches it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1111
set_false_path -hold -from [get_ports rst_n]
