# pictures for the run records: the top's sink groups, and its clock tree
read_db $env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# groups: banks, window reader (E1), distribution (E2) and capture
# registers of the mouths, skid buffer, selector
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set colour 0
foreach pattern {g_bank* u_reader/* *u_dist/* *u_mouth/* u_skid/* {u_select/* *u_select_input/*} u_writer/*} {
  foreach name $pattern {
    select -type Inst -name $name -highlight $colour
  }
  incr colour
}
save_image -area $area -width $env(PICTURE_WIDTH) $env(PICTURE_GROUPS)
gui::clear_highlights -1
gui::clear_selections

# clock tree: the clock nets' wiring and the clock buffers
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach pattern {clk_* clkbuf_* clkdelay_* clkload*} {
  select -type Inst -name $pattern -highlight 0
}
save_image -area $area -width $env(PICTURE_WIDTH) $env(PICTURE_CLOCK)
exit
