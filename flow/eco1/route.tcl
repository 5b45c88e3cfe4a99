# ECO 1 step 5 (and each repair round's routing), route: the touched nets again

# The nets whose pins changed in the steps before (property eco1_touched)
# lose their wires and are routed again incrementally: global_route
# -start_incremental, then -end_incremental, then detailed_route on the
# routed database. Every other wire stays. The router's DRT-1231 (a pin
# without access point) ends the session with status 3 after it has written
# the named pins' nets to ECO1_ROUTE_EXTRA; eco/stage.mk then runs the step
# again from its input with those nets' wires destroyed too.
#
# Inputs: ECO1_IN, ECO1_OUT, ECO1_RECORD, ECO1_ROUTE_EXTRA (optional).

source [file join [file dirname [info script]] common.tcl]

set input_odb [eco_require_env ECO1_IN]
set output_odb [eco_require_env ECO1_OUT]
set record_file [eco_require_env ECO1_RECORD]

read_db $input_odb
set rerouted [eco_route $output_odb route]
eco_write_record $record_file [concat [list "nets_rerouted [llength $rerouted]"] [lmap name $rerouted {string cat "net " $name}]]
write_db $output_odb
puts "route: wrote $output_odb"
