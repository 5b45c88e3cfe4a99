# Constraints of the clock cases in tests/cases/clock_report

# The clocks of constraints/anthem_mlse_func.sdc, on the same pins. The
# divided clocks' root gates take clk_core straight from its port here.
create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clk/u_gate_div2/u_icg/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_clk/u_gate_div4/u_icg/GCLK]

# Functional mode: only the enables open the clock gates.
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation, as the design's SDC sets it
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
