# Clock arrival spread and insertion delay at the flip-flops, per clock and corner
# CHECK_ODB=<database after the clock tree> openroad -exit -no_init scripts/clock_skew.tcl

set root [file normalize [file join [file dirname [info script]] ..]]

# One session a corner
# The script runs itself once for each corner, because an arrival read back from a pin is the
# worst over every corner loaded.
if {![info exists ::env(CHECK_CORNER)]} {
  set failed 0
  foreach corner {slow typ fast} {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -exit -no_init -threads 4 [info script] 2>@1} output]} { set failed 1 }
    set lines [lsearch -all -inline [split $output \n] "clock_skew*"]
    if {[llength $lines] == 0} {
      set failed 1
      puts [join [lrange [split $output \n] end-10 end] \n]
    }
    puts [join $lines \n]
  }
  puts "clock_skew [expr {$failed ? "FAIL" : "PASS"}]: figures above, at the slow, typical and fast corners (the specification sets no skew limit)"
  exit $failed
}

# Libraries of one corner: those that the flow and sign-off read, from the flow's configuration
set corner $::env(CHECK_CORNER)
source $root/scripts/libs.tcl
asd_read_libs $root $corner

# Design, propagated clocks and parasitics
read_db $::env(CHECK_ODB)
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  # A few drivers (ties, unloaded outputs) have no wire: more than 5% unannotated fails.
  source $root/scripts/extract_corner.tcl
  lassign [extract_corner $corner] unannotated drivers
  if {$drivers == 0 || $unannotated > 0.05 * $drivers} {
    puts "clock_skew $corner: FAIL, the extraction leaves drivers without parasitics, $unannotated of $drivers"
    exit 1
  }
  puts "clock_skew $corner: parasitics, $unannotated of $drivers drivers without extracted wires"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set buffers 0
set flops 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} { incr buffers }
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} { incr flops }
}
if {$buffers == 0} {
  puts "clock_skew $corner: FAIL, [file tail $::env(CHECK_ODB)] holds no clock tree"
  exit 1
}

# Setup skew as the tool reports it, with derate, uncertainty and reconvergence
with_output_to_variable report { report_clock_skew -setup }

# Nominal arrivals at the flip-flops' clock pins, OCV derate removed
unset_timing_derate
set failed 0
set clocked 0
foreach clock {clk hclk} {
  set arrivals {}
  set names {}
  set unclocked 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match sg13g2_*df* [get_property [$pin instance] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e9} { incr unclocked; continue }
    lappend arrivals $arrival
    lappend names [get_full_name $pin]
  }
  incr clocked [llength $arrivals]
  set skew NA
  regexp "Clock $clock\n(?:\[^\n\]*\n)*?\\s*(\[-0-9.\]+) setup skew" $report -> skew
  if {[llength $arrivals] == 0 || $unclocked || $skew eq "NA"} { set failed 1 }
  set low [tcl::mathfunc::min {*}$arrivals 1e9]
  set high [tcl::mathfunc::max {*}$arrivals -1e9]
  set order [lsort -real -indices $arrivals]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}]
  puts [format "clock_skew %s %s: %d flip-flops, insertion %.3f to %.3f ns (mean %.3f), arrival spread %.3f ns, report_clock_skew %s ns, %d unclocked, parasitics %s, earliest %s, latest %s" \
    $corner $clock [llength $arrivals] $low $high $mean [expr {$high - $low}] $skew $unclocked [expr {$routed ? "extracted" : "estimated"}] \
    [lindex $names [lindex $order 0]] [lindex $names [lindex $order end]]]
}

# Delay cells of the clock network, ahead of the clock gates and behind them
source $root/scripts/clock_classes.tcl
set channel [file tempfile classes_file .txt]
close $channel
write_clock_classes $block $classes_file
set channel [open $classes_file]
set counts [dict create delay_cell_ahead 0 delay_cell_gated 0 clock_gate 0 ahead_buffer 0 gated_buffer 0]
foreach line [split [read $channel] \n] {
  if {[dict exists $counts [lindex $line 1]]} { dict incr counts [lindex $line 1] }
}
close $channel
file delete $classes_file
puts "clock_skew $corner: clock network of [dict get $counts ahead_buffer] buffers ahead of the gates, [dict get $counts clock_gate] gates,\
  [dict get $counts gated_buffer] buffers behind them, delay cells [dict get $counts delay_cell_ahead] ahead and [dict get $counts delay_cell_gated] behind the gates"

if {$clocked != $flops} {
  puts "clock_skew $corner: FAIL, [expr {$flops - $clocked}] of $flops flip-flops have no clock arrival"
  set failed 1
}
exit $failed
