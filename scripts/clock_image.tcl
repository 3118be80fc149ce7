# Picture of the clock nets over the floorplan
# IMAGE_ODB=<database> IMAGE_FILE=<png> openroad -no_init scripts/clock_image.tcl (QT_QPA_PLATFORM=offscreen)
# Nets ahead of the clock gates are drawn in the first highlight colour and nets behind them in the
# second; unrouted nets are drawn as flight lines from driver to loads.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# Clock nets by side of the gates
set sides [dict create]
set todo {}
foreach port {clk hclk} {
  lappend todo [list [[$block findBTerm $port] getNet] 0]
}
while {[llength $todo] > 0} {
  set todo [lassign $todo item]
  lassign $item net gated
  if {[dict exists $sides [$net getName]]} continue
  dict set sides [$net getName] $gated
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match sg13g2_*df* $master]} continue
    if {[string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} continue
    set next $gated
    if {[string match sg13g2_*lgcp* $master]} {
      if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
      set next 1
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [list [$out getNet] $next] }
    }
  }
}

gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  dict for {name gated} $sides {
    select -type Net -name [string map {\[ \\\[ \] \\\] \\ \\\\} $name] -highlight [expr {$gated ? 1 : 0}]
  }

  set width [ord::dbu_to_microns [[$block getBBox] getDX]]
  save_image -resolution [expr {$width / 1000.0}] $::env(IMAGE_FILE)
} false
