# Layout picture

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# Show cells, macros, blockages and the grid
proc save_layout_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1000.0}] $::env(IMAGE)
}

# Draw it in a hidden window
gui::show save_layout_picture false
puts "picture: wrote $::env(IMAGE)"
