# tests/test_eco2_edit.py: constraints of the spare_assign case for
# flow/eco2/setup_through.tcl. The clock is created at the core root gate's
# output: that gate's ENA and SE sit on the netlist's constants, which the
# timer takes as a disabled clock arc. Every path has over 150 ps of setup
# slack at SS. Written by hand.
create_clock -name clk -period 300 [get_pins u_clk/u_gate_core/u_icg/GCLK]
set_input_delay 50 -clock clk [get_ports {a b en se si}]
set_output_delay 50 -clock clk [get_ports {y so u}]
