# Picture of a placed or routed layout with the units in colour
read_db $::env(IMAGE_ODB)

# Highlights need the GUI, which runs the drawing script and closes again.
gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set colour 0
  foreach pattern {u_coef_mem/* u_seq/* u_bcast/* u_input* u_compare/* u_regs/* u_cdc/* u_ahb/*} {
    select -name $pattern -type Inst -highlight $colour
    incr colour
  }

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] $::env(IMAGE_FILE)

  # Reduced copy for the README, about 1000 px wide
  if {[info exists ::env(IMAGE_SMALL)]} {
    set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
    save_image -resolution [expr {$width / 935.0}] $::env(IMAGE_SMALL)
  }
} false
