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

# The resizer times a net that it has changed by wire-load models (EST-0027), which reads
# optimistic after routing, so a second round on a new extraction follows in the flow.
# Estimating before reading the SPEF stops insert_buffer (EST-0104).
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

# Early port registers (not in the ECO, whose clock tree is frozen)
# Port budgets count from the mean clock arrival, and a few free-running port registers of the
# input stage share leaves with later sinks, so the tree hook leaves them early. Each clk port
# register more than 0.3 ns before the mean gets delay cells on its own clock pin.
if {![info exists ::env(PORT_CLOCK_DELAY)] || $::env(PORT_CLOCK_DELAY)} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 1 && [get_property $clocks name] eq "clk"} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  set mean_arrival [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
  set port_registers {}
  foreach path [find_timing_paths -from [get_ports {s_axis_* m_axis_tready}] -path_delay max \
      -group_path_count 5000 -endpoint_path_count 1] {
    lappend port_registers [file dirname [get_full_name [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast s_axis_tready}] \
      -path_delay max -group_path_count 5000 -endpoint_path_count 1000] {
    lappend port_registers [file dirname [get_full_name [get_property $path startpoint]]]
  }
  set port_delays 0
  set delay_index [llength [get_cells -quiet portdly_*]]
  foreach register [lsort -unique $port_registers] {
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin eq "" || ![string match sg13g2_*df* [get_property [get_cells $register] ref_name]]} continue
    set deficit [expr {$mean_arrival - [get_property $clock_pin arrival_max_rise]}]
    if {$deficit < 0.3} continue
    set masters [lrepeat [expr {int($deficit / 0.5)}] sg13g2_dlygate4sd3_1]
    if {$deficit - 0.5 * [llength $masters] > 0.2} { lappend masters sg13g2_dlygate4sd1_1 }
    foreach master $masters {
      insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin -buffer_cell $master \
        -buffer_name portdly_$delay_index -net_name clknet_portdly_$delay_index
      set clock_pin [get_pins portdly_$delay_index/A]
      incr delay_index
      incr port_delays
    }
  }
  puts [format "post-route repair: mean clk arrival %.3f ns, %d delay cells on early port registers" \
    $mean_arrival $port_delays]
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
