# routed partition for the run records, its units in the colours of the
# top's group picture
read_db $env(PICTURE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight groups 0 to 3 give the resampler, FFT, scorer and spectrum
# buffer. Flattened names keep the unit as a prefix up to the first '/',
# and the FFT's sub-units join it with a dot (u_fft.u_stage4/...).
set colour 0
foreach unit {u_resampler u_fft u_scorer u_spectrum_buffer} {
  set found 0
  foreach pattern [list "$unit/*" "$unit.*"] {
    if {![catch {select -type Inst -name $pattern -highlight $colour} count] && $count ne ""} {
      incr found $count
    }
  }
  puts "picture: $unit $found instances in group $colour"
  if {$found == 0} { error "picture: no instance of $unit" }
  incr colour
}
save_image -area $area -width $env(PICTURE_WIDTH) $env(PICTURE_PNG)
