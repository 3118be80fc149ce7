# Cells and area by top-level instance, and utilization on the plan's basis

# Top-level instance of a cell: the scope before the first '/' (kept modules) or, for modules
# flattened into the top, the leading scope of its name (g_lane[3].u_pixel_buf, u_output).
# Gates of flattened modules carry no scope and count under asd_top.
proc instance_unit {name} {
  set name [string map {\\ {}} $name]
  set scopes [split [lindex [split $name /] 0] .]
  if {[llength $scopes] == 1 && [string first / $name] < 0} { return asd_top }
  if {[string match g_* [lindex $scopes 0]] && [llength $scopes] > 1} { return [join [lrange $scopes 0 1] .] }
  return [lindex $scopes 0]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set ties [dict create]
set flops [dict create]
set areas [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set unit [instance_unit [$inst getName]]
  dict incr counts $unit 0
  dict incr ties $unit 0
  dict incr flops $unit 0
  switch -glob [$master getName] {
    sg13g2_tie* { dict incr ties $unit }
    sg13g2_*df* { dict incr flops $unit; dict incr counts $unit }
    default { dict incr counts $unit }
  }
  dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]

set report [open $::env(REPORTS_DIR)/units.txt w]
puts $report "Cells of the netlist at floorplan, buffers from synthesis removed and scan flip-flops in."
puts $report "Cells exclude tie cells, which are counted apart."
puts $report [format "%-32s %8s %8s %8s %12s" unit cells flops ties area_um2]
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-32s %8d %8d %8d %12.0f" $unit [dict get $counts $unit] [dict get $flops $unit] \
    [dict get $ties $unit] [dict get $areas $unit]]
}
puts $report [format "%-32s %8d %8d %8d %12.0f" total [tcl::mathop::+ {*}[dict values $counts]] \
  [tcl::mathop::+ {*}[dict values $flops]] [tcl::mathop::+ {*}[dict values $ties]] $cell_area]
puts $report [format "macro area %.0f um2, core area %.0f um2, utilization %.1f%%" \
  $macro_area $core_area $utilization]
close $report
puts "units: [dict size $counts] top-level instances, cells [tcl::mathop::+ {*}[dict values $counts]], utilization [format %.1f $utilization]%"
