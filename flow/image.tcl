source flow/config/common.tcl
set out $::env(FLOW_BUILD)
set stage $::env(STAGE)

# PICTURE
# The picture is the unit map of flow/unit_map.py. The Tcl shell has no Python, so
# the map runs in an openroad -python session of its own and reads the database again.
set ::env(MAP_INPUT) $out/$stage.odb
set ::env(MAP_OUTPUT) $out/$stage.png
exec [info nameofexecutable] -python -no_init -threads $threads flow/unit_map.py >@ stdout 2>@ stderr
