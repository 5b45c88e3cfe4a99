# block functional mode

create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clk/u_gate/GCLK]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_div2}]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 470 [all_inputs -no_clocks]
set_input_delay {*}$core_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_outside -max 425 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
