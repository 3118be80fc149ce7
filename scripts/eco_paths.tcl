# Setup slack of every path through the ECO's cells, slow corner
# CHECK_ODB=<ECO database> [CHECK_SPEF=<sign-off's slow SPEF>] openroad -exit -no_init scripts/eco_paths.tcl
# With CHECK_SPEF, the parasitics are sign-off's own extraction of the database; without it, the
# database is extracted here and scaled as sign-off scales it. The target is at least 0.1 ns on
# every path through the change. The worst path is printed with its cells and wire delays.

set root [file normalize [file join [file dirname [info script]] ..]]
set corner slow
set margin 0.1
source $root/scripts/libs.tcl
asd_read_libs $root $corner
read_db $::env(CHECK_ODB)
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  # Sign-off writes its SPEF with '|' as the divider, and reads it so
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CHECK_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(CHECK_SPEF)
  sta::set_path_divider /
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    puts "eco_paths FAIL: no parasitic annotation report"
    exit 1
  }
  set drivers [llength [get_nets -quiet *]]
} else {
  source $root/scripts/extract_corner.tcl
  lassign [extract_corner $corner] unannotated drivers
}
if {$unannotated > 0.05 * $drivers} {
  puts "eco_paths FAIL: $unannotated drivers without parasitics"
  exit 1
}

# The change's cells: the gates and the flip-flop that flow/eco_edit.tcl adds
set cells [get_cells -quiet {u_input/eco_* u_compare/eco_* u_compare/skipping$_DFF_PN0_}]
if {[llength $cells] < 20} {
  puts "eco_paths FAIL: [llength $cells] ECO cells found, fewer than the edit adds"
  exit 1
}
set worst_slack 1e9
set worst_pin ""
set failed 0
foreach cell $cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      puts "eco_paths FAIL: [get_full_name $pin] is not timed"
      set failed 1
      continue
    }
    puts [format "eco_paths: %-44s %+.3f ns" [get_full_name $pin] $slack]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin $pin
    }
  }
}
if {$worst_pin eq ""} {
  puts "eco_paths FAIL: no timed output pin among the ECO cells"
  exit 1
}
puts "eco_paths: worst path through the change"
report_checks -through $worst_pin -path_delay max -format full_clock_expanded \
  -fields {input_pins slew cap fanout} -digits 3
if {$worst_slack < $margin} { set failed 1 }
puts [format "eco_paths %s: worst setup slack through the change %+.3f ns at %s over %d cells, target at least %+.3f ns" \
  [expr {$failed ? "FAIL" : "PASS"}] $worst_slack [get_full_name $worst_pin] [llength $cells] $margin]
exit $failed
