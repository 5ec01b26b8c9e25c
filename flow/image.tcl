set out $::env(FLOW_BUILD)
set stage $::env(STAGE)
read_db $out/$stage.odb

# PICTURE
# About 900 pixels wide, for the README.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width_um [expr {double([$die dx]) / $dbu}]
save_image -resolution [expr {$width_um / 900.0}] [file normalize $out/$stage.png]
