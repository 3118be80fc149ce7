# Standard-cell power over the busy and idle windows at the typical corner
# Run by scripts/idle_power.sh, with CHECK_ODB and CHECK_SAIF_DIR holding busy.saif and idle.saif.

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(CHECK_ODB)
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  # The extraction reaches the timer only through a SPEF: without write_spef and read_spef, the
  # figures of runs up to 7 counted pin capacitances alone (8.7 fF on a clock net that sign-off
  # reads at 143 fF).
  # A few drivers (ties, unloaded outputs) have no wire: more than 5% unannotated fails.
  set spef_fd [file tempfile spef_file .spef]
  close $spef_fd
  write_spef $spef_file
  with_output_to_variable annotation { report_parasitic_annotation }
  regexp {Found ([0-9]+) unannotated drivers} $annotation -> drivers
  read_spef $spef_file
  file delete $spef_file
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![info exists drivers] || ![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
      || $drivers == 0 || $unannotated > 0.05 * $drivers} {
    puts "idle_power FAIL: the extraction leaves drivers without parasitics: $annotation"
    exit 1
  }
  puts "idle_power: parasitics, $unannotated of $drivers drivers without extracted wires"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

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
  puts [format "idle_power: %s %.3f mW of standard cells (%s), %d pins annotated, %d not" $window [expr {1e3 * $power($window)}] \
    [join $groups ", "] $annotated $missing]
}

set ratio [expr {100.0 * $power(idle) / $power(busy)}]
set verdict [expr {$ratio <= 15.0 ? "PASS" : "FAIL"}]
puts [format "idle_power %s: idle %.3f mW is %.1f%% of busy %.3f mW, target at most 15%% (typical corner, netlist SAIF, parasitics %s)" \
  $verdict [expr {1e3 * $power(idle)}] $ratio [expr {1e3 * $power(busy)}] [expr {$routed ? "extracted" : "estimated"}]]
exit [expr {$verdict ne "PASS"}]
