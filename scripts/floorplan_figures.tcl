# Utilization and outline aspect ratio of a placed or routed database
# CHECK_ODB=<database> openroad -exit -no_init scripts/floorplan_figures.tcl

set root [file normalize [file join [file dirname [info script]] ..]]

# Utilization from the flow check
# Its figure and verdict are taken as they stand. The check's other findings are left to it.
catch {exec openroad -exit -no_init $root/flow/check_floorplan.tcl 2>@1} report
if {![regexp {utilization ([0-9.]+)% on the plan's basis \(([0-9]+) um2 of macros and cells at floorplan\), target ([0-9.]+) \+- ([0-9.]+)} $report -> utilization area target tolerance]} {
  puts "floorplan_figures FAIL: flow/check_floorplan.tcl gave no utilization"
  puts $report
  exit 1
}
set utilization_ok [expr {![string match "*FAIL: utilization*" $report]}]

# Outline
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$width / $height}]
set aspect_ok [expr {abs($aspect - 1.5) <= 0.05}]

set verdict [expr {$utilization_ok && $aspect_ok ? "PASS" : "FAIL"}]
puts [format "floorplan_figures %s: utilization %.1f%% (target %s +- %s), outline %.2f x %.2f um, aspect %.3f (target 1.5 +- 0.05), core %.2f x %.2f um" \
  $verdict $utilization $target $tolerance $width $height $aspect [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
exit [expr {$verdict ne "PASS"}]
