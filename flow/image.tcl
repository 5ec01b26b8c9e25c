source flow/config/common.tcl
set out $::env(FLOW_BUILD)
set stage $::env(STAGE)
read_db $out/$stage.odb

# PICTURE
# About 900 pixels wide, for the README. The GUI leaves out cells under a
# pixel, so KLayout draws the picture from a DEF, without the supply nets.
set def_file $out/${stage}_image.def
write_def $def_file
exec klayout -zz -rd def_file=$def_file -rd png_file=$out/$stage.png \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=[join [concat $tech_lef [cell_lefs] [macro_lefs]]] -r flow/image.py
file delete $def_file
