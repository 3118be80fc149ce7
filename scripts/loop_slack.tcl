# Worst setup slack at the ends of the sequencer loop, and the root gates' clock arrival
# CHECK_ODB=<routed database> openroad -exit -no_init scripts/loop_slack.tcl
# Slow corner, the extraction scaled as sign-off scales it.

set root [file normalize [file join [file dirname [info script]] ..]]
set corner slow
# The Liberty files that the flow and sign-off read, from the flow's configuration
source $root/scripts/libs.tcl
asd_read_libs $root $corner
read_db $::env(CHECK_ODB)
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
source $root/scripts/extract_corner.tcl
lassign [extract_corner $corner] unannotated drivers
if {$drivers == 0 || $unannotated > 0.05 * $drivers} {
  puts "loop_slack FAIL: the extraction leaves drivers without parasitics, $unannotated of $drivers"
  exit 1
}

# Endpoint classes
set classes {
  "C0 and C1 enables and address"  {u_coef_mem/channel_a_enable* u_coef_mem/channel_a_address* u_coef_mem/channel_a_write*}
  "C2 and C3 enables and address"  {u_coef_mem/channel_b_enable* u_coef_mem/channel_b_address* u_coef_mem/channel_b_write*}
  "C4 enable and address"          {u_coef_mem/channel_c_enable* u_coef_mem/channel_c_address* u_coef_mem/channel_c_write*}
  "first broadcast stage"          {u_bcast/root_*}
}
set failed 0
foreach {name patterns} $classes {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
        lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "loop_slack FAIL: no registers for $name"
    set failed 1
    continue
  }
  set slacks [lmap pin $pins {get_property $pin slack_max}]
  set worst [tcl::mathfunc::min {*}$slacks]
  set where [get_full_name [lindex $pins [lsearch -exact $slacks $worst]]]
  puts [format "loop_slack: %s, %d registers, worst setup slack %+.3f ns at %s" $name [llength $pins] $worst $where]
}

# Root clock gates: enable slack and clock arrival against the registers' mean
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[string match sg13g2_*df* [get_property [$pin instance] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
foreach gate {lane norm coef} {
  set cell [get_cells -quiet u_seq/u_${gate}_gate.u_cell]
  if {[llength $cell] != 1 || ![string match sg13g2_slgcp* [get_property $cell ref_name]]} {
    puts "loop_slack FAIL: no clock gate cell u_seq/u_${gate}_gate.u_cell"
    set failed 1
    continue
  }
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
  set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  puts [format "loop_slack: root gate %s, enable slack %+.3f ns, clock arrival %.3f ns against the flip-flops' mean %.3f ns" \
    $gate [get_property $enable slack_max] [get_property $clock arrival_max_rise] $mean]
}
exit $failed
