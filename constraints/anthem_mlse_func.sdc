# ANTHEM-MLSE functional mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# core clock
create_clock -name clk_core -period 941.176 [get_ports clk_core]

# divided clocks on the root gates
# The div2 root gate passes one core pulse in two, so clk_div2 rises on a core
# rising edge and stays high for one core half period.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clk/u_gate_div2/u_icg/GCLK]
# The div4 root gate passes one core pulse in four, on a clk_div2 rising edge,
# and is high for one core half period.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_clk/u_gate_div4/u_icg/GCLK]

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_div2]
set_clock_uncertainty -setup 80 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_div2 clk_div4}]

# test controls
# Functional mode: the clock mux passes clk_core to all three root gates.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes D, and only the functional enables open the clock gates.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAM has only a typical view, so its delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

set_input_delay {*}$core_outside -max 470 [all_inputs -no_clocks]
set_input_delay {*}$core_outside -min 0 [all_inputs -no_clocks]

set_output_delay {*}$core_outside -max 425 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
