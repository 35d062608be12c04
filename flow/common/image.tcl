# placement picture: cells, macros and pins, no wiring
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# one highlight colour for each block named in IMAGE_BLOCKS
set group 0
foreach name $::env(IMAGE_BLOCKS) {
  select -type Inst -name "$name/*" -highlight $group
  select -type Inst -name "$name.*" -highlight $group
  incr group
}
save_image -area $area -resolution [expr {([lindex $area 3] - [lindex $area 1]) / $::env(IMAGE_HEIGHT)}] \
  $::env(IMAGE_FILE)
exit
