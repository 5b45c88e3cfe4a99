# Wire models for the placed clock report

# The platform's estimate, with clock wires on M5 as the flow's CTS steps use
# (flow/hooks/post_cts.tcl): the global router keeps clocks on M4 and above.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
