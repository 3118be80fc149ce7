# Pins by edge and layer, supply pins and straps of a routed database
# CHECK_ODB=<6_final.odb> openroad -exit -no_init scripts/integration_figures.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Signal pins by edge and layer
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      dict lappend edges "$edge [[$box getTechLayer] getName]" [$bterm getName]
    }
  }
}
foreach key [lsort [dict keys $edges]] {
  set names [lsort -unique [dict get $edges $key]]
  puts "pins $key: [llength $names] ([join [lrange [lsort -dictionary $names] 0 5] {, }] ...)"
}

# Supply pins and straps
foreach net {VDD VSS} {
  set shapes [dict create]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  dict for {layer boxes} $shapes {
    set columns [lsort -unique -real [lmap box $boxes {lindex $box 0}]]
    set rows [lsort -unique -real [lmap box $boxes {lindex $box 1}]]
    set first [lindex $boxes 0]
    puts [format "supply %s %s: %d pin shapes of %.2f um, in %d columns from x %.2f to %.2f (pitch %.2f), at y %s" $net $layer \
      [llength $boxes] [expr {[lindex $first 2] - [lindex $first 0]}] [llength $columns] [lindex $columns 0] [lindex $columns end] \
      [expr {[lindex $columns 1] - [lindex $columns 0]}] [join $rows {, }]]
  }
}
puts [format "die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
