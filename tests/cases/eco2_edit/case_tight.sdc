# tests/test_eco2_edit.py: the bad input of flow/eco2/setup_through.tcl,
# case.sdc with a 120 ps clock: the worst paths through four of the five nets
# that gained pins (a, b, rqn0, so) fail setup at SS; en keeps +5.2 ps.
# Written by hand.
create_clock -name clk -period 120 [get_pins u_clk/u_gate_core/u_icg/GCLK]
set_input_delay 50 -clock clk [get_ports {a b en se si}]
set_output_delay 50 -clock clk [get_ports {y so u}]
