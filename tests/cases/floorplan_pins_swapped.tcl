# Half-depth slice placement with the pins of req_key[0] and req_key[1]
# swapped, and tbl_we moved 0.02 um east, off its M5 track.
read_db build/lpm_slice_n512/4_place.odb
set block [ord::get_db_block]
file mkdir build/checks/bad

proc pin_box {name} {
  return [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
}

proc move_pin {name dx} {
  set bpin [lindex [[$::block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [expr {[$box xMin] + $dx}]
  set y0 [$box yMin]
  set x1 [expr {[$box xMax] + $dx}]
  set y1 [$box yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
}

set first [pin_box {req_key[0]}]
set second [pin_box {req_key[1]}]
set shift [expr {[$second xMin] - [$first xMin]}]
move_pin {req_key[0]} $shift
move_pin {req_key[1]} [expr {-$shift}]
move_pin tbl_we 20
write_def build/checks/bad/lpm_slice_n512_pins_swapped.def
