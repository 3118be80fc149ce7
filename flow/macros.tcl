# Macro placement of asd_top
# Coordinates are in um from the core's lower left corner, on the row and site grid.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Macros of one master in index order
# The index is the generate index in the instance name (g_lane[3]...), else a trailing _N.
proc macros_by_index {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [$inst getName]
    set numbers [regexp -all -inline {\\?\[(\d+)\\?\]} $name]
    if {[llength $numbers]} {
      set index [lindex $numbers end]
    } elseif {[regexp {_(\d+)(?:\W|$)} $name -> index]} {
    } elseif {$count == 1} {
      set index 0
    } else {
      error "macros.tcl: no index in the name of $master_name instance $name"
    }
    lappend found [list [scan $index %d] $inst]
  }
  set found [lsort -integer -index 0 $found]
  set indices [lmap entry $found {lindex $entry 0}]
  set expected {}
  for {set i 0} {$i < $count} {incr i} { lappend expected $i }
  if {$indices ne $expected} {
    error "macros.tcl: $master_name instances have indices {$indices}, expected {$expected}"
  }
  return [lmap entry $found {lindex $entry 1}]
}

# Lower left corner on the site grid, in core coordinates
# place_macro may then shift a macro by up to a track to put its pins on tracks.
proc place_at {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set snapped_x [expr {[$core xMin] + int(floor($x * $dbu / [$site getWidth])) * [$site getWidth]}]
  set snapped_y [expr {[$core yMin] + int(floor($y * $dbu / [$site getHeight])) * [$site getHeight]}]
  set location [list [format %.3f [expr {$snapped_x / double($dbu)}]] [format %.3f [expr {$snapped_y / double($dbu)}]]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
  puts "macro [$inst getName] at $location $orient"
}

set coef_master RM_IHPSG13_1P_512x64_c2_bm_bist
set buffer_master RM_IHPSG13_2P_256x16_c2_bm_bist
set mean_master RM_IHPSG13_1P_256x16_c2_bm_bist
set lanes [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $buffer_master]]
set coef_macros [macros_by_index $block $coef_master 5]
set buffer_macros [macros_by_index $block $buffer_master $lanes]
set mean_macro [lindex [macros_by_index $block $mean_master 1] 0]

set coef_width [expr {[[[ord::get_db] findMaster $coef_master] getWidth] / double($dbu)}]
set coef_height [expr {[[[ord::get_db] findMaster $coef_master] getHeight] / double($dbu)}]
set buffer_width [expr {[[[ord::get_db] findMaster $buffer_master] getWidth] / double($dbu)}]
set buffer_height [expr {[[[ord::get_db] findMaster $buffer_master] getHeight] / double($dbu)}]
set mean_height [expr {[[[ord::get_db] findMaster $mean_master] getHeight] / double($dbu)}]

# Coefficient column
# Pins sit on a macro's bottom edge in R0 and its top edge in MX. From the top: C0 (R0) and C1
# (MX) face channel A, C2 (R0) and C3 (MX) face channel B, and C4 (R0) faces channel C. C1 and
# C2, and C3 and C4, stand back to back. The band above the column holds the AHB slave, the
# crossing and the registers under the north pins, and the clock entry takes the rest below.
# Channels of 90 um overflowed global routing at their mouths, so they are 110 um.
set channel 110.0
set back_to_back 20.0
set ahb_band 150.0
set column_x [expr {($core_width - $coef_width) / 2}]
set top [expr {$core_height - $ahb_band}]
foreach {index orient below} {0 R0 channel 1 MX back 2 R0 channel 3 MX back 4 R0 channel} {
  set y [expr {$top - $coef_height}]
  place_at [lindex $coef_macros $index] $column_x $y $orient
  set top [expr {$y - ($below eq "back" ? $back_to_back : $channel)}]
}
if {$top < 0} { error "macros.tcl: the coefficient column does not fit the core height" }

# Lane tiles
# Lanes 0 to LANES/2-1 are west and the rest east, stacked from the top, two tiles in each
# quarter and a band at mid-height between the quarters. Each pixel buffer sits at its tile's
# outer edge and faces the lane logic: at the top of an upper tile (R0, pins down) and at the
# bottom of a lower tile (MX, pins up).
set band 175.0
if {$lanes % 2} { error "macros.tcl: $lanes lanes do not split evenly between the sides" }
set side_lanes [expr {$lanes / 2}]
set upper_lanes [expr {($side_lanes + 1) / 2}]
set tile_height [expr {($core_height - $band) / $side_lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set slot [expr {$lane % $side_lanes}]
  set x [expr {$lane < $side_lanes ? 0.0 : $core_width - $buffer_width - 1.0}]
  if {$slot < $upper_lanes} {
    set tile_top [expr {$core_height - $slot * $tile_height}]
    set y [expr {$tile_top - $buffer_height}]
    set orient R0
  } else {
    set below [expr {$side_lanes - 1 - $slot}]
    set y [expr {$below * $tile_height}]
    set orient MX
  }
  place_at [lindex $buffer_macros $lane] $x $y $orient
}

# Mean macro
# West band, set back from the edge so that the pixel pins reach the input stage beside it.
set band_bottom [expr {($side_lanes - $upper_lanes) * $tile_height}]
place_at $mean_macro 120.0 [expr {$band_bottom + ($band - $mean_height) / 2}] R0

foreach inst [concat $coef_macros $buffer_macros [list $mean_macro]] {
  $inst setPlacementStatus FIRM
}
