# ANTHEM-MLSE scan shift mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# scan clock
create_clock -name tck -period 10000 [get_ports tck]

# uncertainty
set_clock_uncertainty -setup 100 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# test controls
# Shift mode: the clock mux passes tck to all three root gates.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes SI, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# Half the tck period lies outside the block on every port.
source /opt/signoff/sdc.tcl
set tck_outside [at_mean_arrival tck]

set_input_delay {*}$tck_outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$tck_outside -min 0 [all_inputs -no_clocks]

set_output_delay {*}$tck_outside -max 5000 [all_outputs]
set_output_delay {*}$tck_outside -min 0 [all_outputs]
