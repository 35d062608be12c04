# a copy of a placed database with its first macro moved 5 um west, for the
# floorplan check to fail on
read_db $::env(MOVE_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 5000}] $y
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] 5 um west"
    break
  }
}
write_db $::env(MOVE_TARGET)
