# Cells of the frozen layout are locked, those resized in place too, so that
# only new cells move and every other net keeps its pins. Needs $block and
# $cells_before.
proc legalize_new_cells {} {
  global block cells_before place_pad
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $place_pad -right $place_pad
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells
