# Post-route repair of slew, capacitance, setup and hold on extracted parasitics
# Only new and resized cells move, and only the nets that they touch are routed again. The ECO
# runs the same stage on the base's routed database, with its netlist change sourced from
# ECO_EDIT_TCL once the start state is recorded.
set route_in [expr {[info exists ::env(ROUTE_IN)] ? $::env(ROUTE_IN) : "$::env(RESULTS_DIR)/5_route.odb"}]
set route_spef [expr {[info exists ::env(ROUTE_SPEF)] ? $::env(ROUTE_SPEF) : "$::env(RESULTS_DIR)/5_route.spef"}]

# Routed database at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $route_in

set ::clock_tree_built 1
read_sdc $::env(ASD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $route_spef
read_spef -corner fast $route_spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Cells and connections before the changes
set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  set cell_state([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set net_pins([$net getName]) [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# Repairs
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {[info exists ::env(ECO_EDIT_TCL)]} {
  source $::env(ECO_EDIT_TCL)
}
# The margins cover sign-off's maximum-RC extraction, about 11% over this one, and the
# macros' tight pin slew limits. The ECO passes smaller ones to keep its cell count down.
set setup_margin [expr {[info exists ::env(REPAIR_SETUP_MARGIN)] ? $::env(REPAIR_SETUP_MARGIN) : 0.3}]
repair_design -slew_margin 30 -cap_margin 20 -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_state($name)] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex $cell_state($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Nets whose pins changed or moved lose their wiring
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_state($name)] || $cell_state($name) ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set changed_cells $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set changed [expr {![info exists net_pins([$net getName])] || $net_pins([$net getName]) ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed_cells [lindex $pin 0]]} { set changed 1 }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "post-route repair: [dict size $changed_cells] cells new or changed, wiring removed from $touched nets"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_repair_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
