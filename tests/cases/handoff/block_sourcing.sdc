# block functional mode: sources the arrival helper
create_clock -name clk -period 941.176 [get_ports clk]
source /opt/signoff/sdc.tcl
