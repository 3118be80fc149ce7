# Standard-cell power over the busy and idle windows at one corner
# Run by scripts/idle_power.sh, with CHECK_ODB, CHECK_CORNER, CHECK_CLASSES and CHECK_SAIF_DIR
# holding busy.saif and idle.saif.

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CHECK_CORNER)
# The Liberty files that the flow and sign-off read, from the flow's configuration
source $root/scripts/libs.tcl
asd_read_libs $root $corner
read_db $::env(CHECK_ODB)
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  # A few drivers (ties, unloaded outputs) have no wire: more than 5% unannotated fails.
  source $root/scripts/extract_corner.tcl
  lassign [extract_corner $corner] unannotated drivers
  if {$drivers == 0 || $unannotated > 0.05 * $drivers} {
    puts "idle_power FAIL: the extraction leaves drivers without parasitics, $unannotated of $drivers"
    exit 1
  }
  puts "idle_power: $corner parasitics, $unannotated of $drivers drivers without extracted wires"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Instance classes of the clock network
set classes [dict create]
set channel [open $::env(CHECK_CLASSES)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} { dict lappend classes [lindex $line 1] [lindex $line 0] }
}
close $channel
set scene [sta::cmd_scene]

# Sequential, combinational and clock groups, macros and pads left out
foreach window {busy idle} {
  read_saif -scope idle_power_window/bench/dut $::env(CHECK_SAIF_DIR)/$window.saif
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {saif\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> missing]
      || $missing > 0.05 * ($annotated + $missing)} {
    puts "idle_power FAIL: the $window SAIF leaves pins without activity: $annotation"
    exit 1
  }
  with_output_to_variable report { report_power -digits 6 }
  set power($window) 0.0
  set groups {}
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]} {
      puts "idle_power FAIL: no $group row in report_power"
      exit 1
    }
    set power($window) [expr {$power($window) + $watts}]
    lappend groups [format "%s %.3f" [string tolower $group] [expr {1e3 * $watts}]]
  }
  puts [format "idle_power: %s %s %.3f mW of standard cells (%s), %d pins annotated, %d not" $corner $window \
    [expr {1e3 * $power($window)}] [join $groups ", "] $annotated $missing]

  # Split by clock network class: dynamic power of each class, leakage of all standard cells
  set leakage 0.0
  set split {}
  set counted 0.0
  set running 0
  foreach name {ahead_buffer clock_gate delay_cell_ahead delay_cell_gated gated_buffer free_flop gated_flop logic} {
    set dynamic 0.0
    set members [expr {[dict exists $classes $name] ? [dict get $classes $name] : {}}]
    foreach cell $members {
      set inst [sta::find_instance $cell]
      if {$inst eq "NULL"} {
        puts "idle_power FAIL: class member $cell is not in the netlist"
        exit 1
      }
      lassign [sta::instance_power $inst $scene] internal switching leak total
      set dynamic [expr {$dynamic + $internal + $switching}]
      set leakage [expr {$leakage + $leak}]
      if {$window eq "idle" && [string match delay_cell* $name] && $internal + $switching > 1e-9} { incr running }
    }
    set counted [expr {$counted + $dynamic}]
    lappend split [format "%s %d cells %.3f" $name [llength $members] [expr {1e3 * $dynamic}]]
  }
  set counted [expr {$counted + $leakage}]
  if {abs($counted - $power($window)) > 0.01 * $power($window)} {
    puts [format "idle_power FAIL: the classes add up to %.3f mW, report_power gives %.3f mW" [expr {1e3 * $counted}] [expr {1e3 * $power($window)}]]
    exit 1
  }
  puts [format "idle_power: %s %s split in mW, dynamic: %s; leakage of all standard cells %.3f" $corner $window [join $split ", "] [expr {1e3 * $leakage}]]
  if {$window eq "idle"} {
    puts "idle_power: $corner idle, $running delay cells of the clock network switch"
  }
}

set ratio [expr {100.0 * $power(idle) / $power(busy)}]
puts [format "idle_power ratio %.2f at %s: idle %.3f mW of busy %.3f mW (netlist SAIF, parasitics %s)" \
  $ratio $corner [expr {1e3 * $power(idle)}] [expr {1e3 * $power(busy)}] [expr {$routed ? "extracted" : "estimated"}]]
