# PORTS
set inputs [get_ports {en scan_in d0 d1}]
set_input_delay -clock clk -max 400 $inputs
set_input_delay -clock clk -min 100 $inputs
set_output_delay -clock clk -max 400 [get_ports q]
set_output_delay -clock clk -min 100 [get_ports q]
