# block functional mode at SS: stand-alone hand-off constraints
create_clock -name clk -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_input_delay -clock clk -max 974.086 [get_ports d[0]]
set_output_delay -clock clk -max -79.086 [all_outputs]
