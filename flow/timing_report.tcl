# Timing of a placed stage (REPORT_STAGE, 3_place or 4_cts), functional mode
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$stage ne "3_place"} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/${stage}_timing.txt
set report [open $report_file w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

puts $report "$stage, functional mode, placement parasitics"
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "setup WNS %.3f ns, TNS %.3f ns (slow corner), hold WNS %.3f ns (both corners)" $wns $tns $hold]

# Worst paths: logic depth and wire length
# Depth counts cell outputs along the path; length adds the Manhattan distance from each
# driver to the pin it reaches.
proc pin_location {pin dbu} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] }
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return {}
}

puts $report [format "\n%8s %6s %8s  %-50s %s" slack levels wire_um startpoint endpoint]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set levels 0
  set length 0.0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr levels }
    set here [pin_location $pin $dbu]
    if {[llength $previous] && [llength $here] && [get_property $pin direction] eq "input"} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  puts $report [format "%8.3f %6d %8.0f  %-50s %s" [get_property $path slack] $levels $length \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format end >> $report_file
if {$stage ne "3_place"} { report_clock_skew >> $report_file }
puts "timing report: $report_file"
