read_db $env(PICTURE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# cells, macros and ports, without supply and signal wiring
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Nets/*" visible false

# fence members stand out against the other cells
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    gui::highlight_inst [$inst getName] 2
  }
}
save_image -area $area -width 2400 $env(PICTURE_PNG)
