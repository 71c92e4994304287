# a level may keep its cells apart for pin access
if {[info exists place_padding]} {
  set_placement_padding -global -left $place_padding -right $place_padding
}
