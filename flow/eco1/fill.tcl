# ECO 1, fill: fill and decap cells in the sites that the ECO left empty

# The place and repair steps take out only the fill under their new cells;
# filler_placement fills what stays empty beside them, with a prefix of its
# own so that no name of the start database is taken again.
#
# Inputs: ECO1_IN, ECO1_OUT, ECO1_RECORD, ECO1_FILL_CELLS (ORFS's FILL_CELLS).

source [file join [file dirname [info script]] common.tcl]

set input_odb [eco_require_env ECO1_IN]
set output_odb [eco_require_env ECO1_OUT]
set record_file [eco_require_env ECO1_RECORD]
set fill_cells [eco_require_env ECO1_FILL_CELLS]

read_db $input_odb
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set places_before [eco_start_places]
filler_placement -prefix ECO1_FILL_ $fill_cells
check_placement -verbose
eco_check_unmoved $places_before fill
# supply pins of every new cell
global_connect
set added [expr {[llength [$block getInsts]] - $before}]
eco_write_record $record_file [list "fill_added $added"]
puts "fill: $added fill cells added"
write_db $output_odb
puts "fill: wrote $output_odb"
