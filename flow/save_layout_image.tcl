# Layout picture of a database

# Inputs come from the environment: ANTHEM_ODB (database) and ANTHEM_PNG
# (picture). The picture is drawn by the GUI without a display.
read_db $::env(ANTHEM_ODB)

set image_script [file join [file dirname [info script]] layout_image_view.tcl]
gui::show "source $image_script" false
