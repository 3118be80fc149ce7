# Clock tree by level: cells, drive, fanout and wire of each level, ahead of and behind the gates
# CHECK_ODB=<database after the clock tree> openroad -exit -no_init scripts/clock_tree_levels.tcl
# A level counts the buffers, delay cells and gates between the port and a net. Wire is the
# routed length on a routed database, else each net's half perimeter.

set block [ord::get_db_block]
if {$block eq "NULL"} {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
}
set dbu [$block getDbUnitsPerMicron]

# Routed lengths from the router's report, one file for every clock net
proc routed_lengths {nets} {
  set channel [file tempfile report_file .txt]
  close $channel
  # The report takes timing names, without the database's escapes
  report_wire_length -net [lmap net $nets {string map {\\ {}} [$net getName]}] -detailed_route -file $report_file
  set channel [open $report_file]
  set lengths [dict create]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "drt:"} { dict set lengths [lindex $line 1] [lindex $line 2] }
  }
  close $channel
  file delete $report_file
  return $lengths
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} { return 0.0 }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# Walk from each clock port
set rows [dict create]
set clock_nets {}
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "clock_tree_levels FAIL: no clock port $port"
    exit 1
  }
  set todo [list [list [$bterm getNet] 0 0]]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item net level gated
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    lappend clock_nets $net
    set side [expr {$gated ? "behind" : "ahead"}]
    set key [list $port $side $level]
    if {![dict exists $rows $key]} {
      dict set rows $key [dict create nets 0 wire 0.0 sinks 0 flops 0 macros 0 masters {} members {}]
    }
    set row [dict get $rows $key]
    dict incr row nets
    dict lappend row members $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      dict incr row sinks
      if {[$inst isBlock]} {
        dict incr row macros
      } elseif {[string match sg13g2_*df* $master]
                || ([string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master])} {
        dict incr row flops
      } else {
        set next $gated
        if {[string match sg13g2_*lgcp* $master]} {
          if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
          set next 1
        }
        set masters [dict get $row masters]
        dict incr masters $master
        dict set row masters $masters
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [list [$out getNet] [expr {$level + 1}] $next]
          }
        }
      }
    }
    dict set rows $key $row
  }
}

# Wire of each level
set routed 0
foreach net $clock_nets {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} { set lengths [routed_lengths $clock_nets] }
set total_wire 0.0
foreach key [dict keys $rows] {
  set row [dict get $rows $key]
  set wire 0.0
  foreach net [dict get $row members] {
    if {!$routed} {
      set length [half_perimeter $net]
    } elseif {[dict exists $lengths [string map {\\ {}} [$net getName]]]} {
      set length [dict get $lengths [string map {\\ {}} [$net getName]]]
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      set length 0.0
    } else {
      puts "clock_tree_levels FAIL: no routed length for [$net getName]"
      exit 1
    }
    set wire [expr {$wire + $length}]
  }
  dict set row wire $wire
  dict set rows $key $row
  set total_wire [expr {$total_wire + $wire}]
}

# One line a level: nets, wire, sinks, and the cells that the level's nets drive
foreach key [lsort -index 2 -integer [lsort -index 1 [lsort -index 0 [dict keys $rows]]]] {
  lassign $key port side level
  set row [dict get $rows $key]
  set cells {}
  foreach {master count} [dict get $row masters] { lappend cells "$count [string map {sg13g2_ {}} $master]" }
  puts [format "clock_tree_levels %s %s level %d: %d nets, %.0f um wire (%.0f a net), %d sinks (%.1f a net), %d flops, %d macros, drives %s" \
    $port $side $level [dict get $row nets] [dict get $row wire] [expr {[dict get $row wire] / [dict get $row nets]}] \
    [dict get $row sinks] [expr {[dict get $row sinks] / double([dict get $row nets])}] [dict get $row flops] [dict get $row macros] \
    [expr {[llength $cells] ? [join $cells ", "] : "no cells"}]]
}
puts [format "clock_tree_levels: %.0f um of clock wire in all, %s" $total_wire [expr {$routed ? "routed" : "half perimeters"}]]
