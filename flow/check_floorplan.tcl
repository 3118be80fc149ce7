# Floorplan and scan check of a placed database: CHECK_ODB=placed.odb openroad -exit -no_init THIS

set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Flow settings
set settings [dict create]
set config [open $root/flow/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO UTILIZATION_TARGET UTILIZATION_TOLERANCE
  SCAN_CHAINS SCAN_HCLK_CHAINS} {
  if {![dict exists $settings $name]} { fail "flow/config.mk sets no $name" }
}
if {$failures} { exit 1 }
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y

# Routing layers
# Signals stay on Metal2 to Metal5, the grid uses Metal1, Metal4 vias, Metal5 and TopMetal1, and
# TopMetal2 stays empty for the chip.
if {[dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} { fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not Metal5" }
set fastroute [open $root/flow/fastroute.tcl]
set text [read $fastroute]
close $fastroute
if {![regexp -line {^set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5$} $text]} {
  fail "flow/fastroute.tcl does not hold signals and clocks to Metal2-Metal5"
}

# The plan's utilization counts the netlist at floorplan, 2_floorplan.odb beside the placed one
set db_file $::env(CHECK_ODB)
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : [file join [file dirname $db_file] 2_floorplan.odb]}]
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set max_signal_level [[$tech findLayer Metal5] getRoutingLevel]
set grid_layers {Metal1 Metal4 Metal5 TopMetal1}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $grid_layers} { fail "supply net [$net getName] has a wire on $layer" }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
      }
    }
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $max_signal_level} {
          fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
}

# Macros: R0 or MX, on the manufacturing grid, inside the core, apart from each other
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} { fail "macro $name has orientation [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus]" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
if {[llength $macros] != 14} { fail "[llength $macros] macros, expected 14" }
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Halos: no standard cell within the halo of a macro
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
    [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      if {[incr intruders] <= 5} { fail "cell [$inst getName] lies within the halo of $name" }
    }
  }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells within macro halos" }

# Pin sides
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    s_axis_* { set expected west }
    m_axis_* { set expected east }
    h* { set expected [expr {$name in {hclk hresetn} ? "south" : "north"}] }
    default { set expected south }
  }
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[[$box getTechLayer] getRoutingLevel] > $max_signal_level} { fail "pin $name on [[$box getTechLayer] getName]" }
    }
  }
  if {$sides ne [list $expected]} { fail "pin $name is on side {$sides}, expected $expected" }
}

# Utilization on the plan's basis: macros and the netlist at floorplan over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
set target [dict get $settings UTILIZATION_TARGET]
set tolerance [dict get $settings UTILIZATION_TOLERANCE]
puts [format "utilization %.1f%% on the plan's basis (%.0f um2 of macros and cells at floorplan), target %s +- %s" $utilization [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}] $target $tolerance]
if {abs($utilization - $target) > $tolerance} { fail [format "utilization %.1f%% is outside %s +- %s" $utilization $target $tolerance] }
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
if {abs($width / $height - 1.5) > 0.05} { fail [format "core %.1f x %.1f um is not near 3:2" $width $height] }

# Scan chains traced from scan_in to scan_out, through buffers
# Every scan flip-flop is on a chain. Chains 0 to 6 hold only clk flip-flops and chain 7 only
# hclk ones, lengths within a clock differ by at most one, and no chain ends on a
# synchronizer's first stage. Every scan enable and clock-gate test enable comes from scan_en.
proc loads_through_buffers {net} {
  set iterms {}
  set bterms {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend iterms $iterm
      }
    }
    foreach bterm [$net getBTerms] { lappend bterms [$bterm getName] }
  }
  return [list $iterms $bterms]
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$source findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
  if {[string match sg13g2_*df* [[$inst getMaster] getName]] && [$inst findITerm SCD] eq "NULL"} {
    fail "flip-flop [$inst getName] is no scan flip-flop"
  }
}
set enabled [dict create]
foreach iterm [lindex [loads_through_buffers [[$block findBTerm scan_en] getNet]] 0] {
  if {[[$iterm getMTerm] getName] eq "SCE"} { dict set enabled [[$iterm getInst] getName] 1 }
}
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && ![dict exists $enabled [$inst getName]]} { fail "[$inst getName]/SCE is not driven from scan_en" }
}

set chain_count [dict get $settings SCAN_CHAINS]
set ahb_chains [dict get $settings SCAN_HCLK_CHAINS]
set lengths [dict create clk {} hclk {}]
for {set c 0} {$c < $chain_count} {incr c} {
  set expected_clock [expr {$c < $chain_count - $ahb_chains ? "clk" : "hclk"}]
  set input [$block findBTerm "scan_in\[$c\]"]
  if {$input eq "NULL"} { fail "no port scan_in\[$c\]"; continue }
  set net [$input getNet]
  set length 0
  set last ""
  while {1} {
    set next {}
    foreach iterm [lindex [loads_through_buffers $net] 0] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { fail "chain $c branches after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
    set last [[lindex $next 0] getInst]
    if {[dict get $scan_flops [$last getName]]} { fail "chain $c loops at [$last getName]"; break }
    dict set scan_flops [$last getName] 1
    set clock [clock_port $last]
    if {$clock ne $expected_clock} { fail "chain $c holds [$last getName] on '$clock'" }
    incr length
    set net [[$last findITerm Q] getNet]
  }
  set ends [lsearch -all -inline -glob [lindex [loads_through_buffers $net] 1] scan_out*]
  if {$ends ne [list "scan_out\[$c\]"]} { fail "chain $c ends at {$ends}, not scan_out\[$c\]" }
  if {$last ne "" && [string match *stage1* [$last getName]]} { fail "chain $c ends on synchronizer stage [$last getName]" }
  dict lappend lengths $expected_clock $length
  puts "chain $c on $expected_clock: $length flip-flops"
}
dict for {clock list} $lengths {
  if {[llength $list] && [tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 1} {
    fail "chains on $clock are unbalanced: $list"
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} { fail "$unchained scan flip-flops are on no chain" }

# Clock gates keep the kit's latch gate with test enable
# The platform lists sg13g2_slgcp_1 as dont-use, so repair never adds one, and its footprint is
# its own, so repair never swaps one. Every gate of the netlist must still be there.
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} { incr gates }
  if {$master eq "sg13g2_lgcp_1"} { fail "clock gate [$inst getName] lost its test enable" }
}
set netlist_gates 0
foreach inst [$floorplan_block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { incr netlist_gates }
}
puts "clock gates: $gates placed, $netlist_gates in the netlist"
if {$gates != $netlist_gates || $gates == 0} { fail "$gates clock gates placed, $netlist_gates in the netlist" }

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
