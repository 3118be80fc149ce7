# Antenna diodes at the macros
# The router's antenna check reads an SRAM pin's gate and metal from its LEF only, and the
# macro's own wire can take up to 41% of the limit. Every macro input and every cell input that a
# macro drives gets an sg13g2_antennanp beside it before global routing, so that the router joins
# the diode to the pin on a low metal, wherever the net itself goes.

# ORFS sources this hook inside a procedure, so the procedures below share globals.
global diode_block diode_master diode_core
set diode_block [ord::get_db_block]
set block $diode_block
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set diode_core [$block getCoreArea]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_diode {net x y} {
  global diode_block diode_master diode_core
  set name "macro_diode_$::macro_diodes"
  incr ::macro_diodes
  set diode [odb::dbInst_create $diode_block $diode_master $name]
  [$diode findITerm A] connect $net
  set x [expr {max([$diode_core xMin], min($x, [$diode_core xMax] - [$diode_master getWidth]))}]
  set y [expr {max([$diode_core yMin], min($y, [$diode_core yMax] - [$diode_master getHeight]))}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend ::diode_targets [list $diode $x $y]
}

set ::macro_diodes 0
set ::diode_targets {}
set input_diodes 0
set load_diodes 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
}
set macros [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]

foreach macro $macros {
  set box [$macro getBBox]
  set iterms [lsort -index 0 [lmap iterm [$macro getITerms] {list [[$iterm getMTerm] getName] $iterm}]]
  foreach entry $iterms {
    set iterm [lindex $entry 1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [[$iterm getMTerm] getIoType]

    # Macro input: the diode goes just off the pin's edge, and legalization takes it to the first
    # row beyond the halo
    if {$direction eq "INPUT"} {
      lassign [pin_centre $iterm] x y
      set distances [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
        [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
      set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      switch $edge {
        bottom { set y [expr {[$box yMin] - $diode_height}] }
        top    { set y [expr {[$box yMax]}] }
        left   { set x [expr {[$box xMin] - $diode_width}] }
        right  { set x [expr {[$box xMax]}] }
      }
      add_diode $net [expr {$x - $diode_width / 2}] $y
      incr input_diodes
    }

    # Macro output: a diode at every cell input on the net
    if {$direction eq "OUTPUT"} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load getInst] eq $macro || ![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} continue
        lappend loads [list "[[$load getInst] getName]/[[$load getMTerm] getName]" $load]
      }
      foreach load_entry [lsort -index 0 $loads] {
        lassign [pin_centre [lindex $load_entry 1]] x y
        add_diode $net [expr {$x - $diode_width / 2}] [expr {$y - $diode_height / 2}]
        incr load_diodes
      }
    }
  }
}
puts "diodes: $input_diodes at macro inputs, $load_diodes at cell inputs driven by macros"

# Supplies and legal sites
global_connect
detailed_placement
check_placement

set worst 0
set total 0
foreach target $::diode_targets {
  lassign $target diode x y
  lassign [$diode getLocation] placed_x placed_y
  set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set total [expr {$total + $moved}]
  if {$moved > $worst} { set worst $moved }
}
puts [format "diodes: %d placed, mean move %.1f um, largest %.1f um" $::macro_diodes \
  [expr {$::macro_diodes ? $total / $::macro_diodes : 0}] $worst]
