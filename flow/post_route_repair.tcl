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

# Parasitics: every net first gets an estimate from its placement, then the extraction replaces
# it on the nets that the routing has. A net that the repairs change or add is estimated again
# from its placement. With the extraction alone, the resizer timed changed nets by wire-load
# models (EST-0027), as if they had no wire, and buffered long nets with cells too weak for
# their routes (a buf_1 on 390 fF in run 6). Estimates from global routes served in a first
# round, but stopped the second (RSZ-0074, a route to three of a net's four pins).
# Sign-off extracts with the same rules and via resistances, and scales every capacitance by 1.12
# at the slow corner and by 0.88 at the fast one; the repair reads the extraction so scaled.
# With the nominal extraction at both corners, the second round of run 7's first build left
# 0.27 ns of setup at sign-off on paths that it read as met.
proc corner_spef {spef scale out} {
  set in [open $spef r]
  set fd [open $out w]
  set replaced 0
  while {[gets $in line] >= 0} {
    if {!$replaced && $line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set replaced 1
      puts $fd $line
      fcopy $in $fd
      break
    }
    puts $fd $line
  }
  close $in
  close $fd
  if {!$replaced} { error "post-route repair: no '*C_UNIT 1 PF' line in $spef" }
}
corner_spef $route_spef 1.12 $::env(RESULTS_DIR)/repair_slow.spef
corner_spef $route_spef 0.88 $::env(RESULTS_DIR)/repair_fast.spef

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The ECO's netlist change comes ahead of the parasitics: made after them, it left the estimator
# inconsistent (EST-0104 in repair_design). Its new nets are estimated, and the nets that it
# reconnected keep their extraction less the pins that left them.
if {[info exists ::env(ECO_EDIT_TCL)]} {
  source $::env(ECO_EDIT_TCL)
}
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/repair_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/repair_fast.spef

# The SDC is read again with the parasitics in place: at_mean_arrival picks each port's reference
# register when it is read, and picked without them, the port paths of run 7's first build read
# +0.026 ns here where sign-off read -0.295 ns. Read again, they read -0.291 ns.
read_sdc $::env(ASD_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# Repairs

# The margins cover the estimates of the nets that the repairs change, until the next round
# extracts them, and the macros' tight pin slew limits. The ECO passes a smaller setup margin
# to keep its cell count down.
# repair_design also readies the placer that insert_buffer below needs with these parasitics.
repair_design -slew_margin 30 -cap_margin 20 -verbose

# Macro outputs
# repair_design leaves a macro's output net alone where its own estimate of the net stays under
# the pin's limit and the extraction does not: the mean SRAM's A_DOUT[9] drove 62.5 fF here and
# 69.8 fF at sign-off, against 64 fF, in runs 6 and 7. Each macro output net over 45 fF gets a
# buffer at its driver.
set macro_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    set net_name [get_full_name $net]
    set report_file $::env(OBJECTS_DIR)/macro_output_net.txt
    report_net -digits 4 $net_name > $report_file
    set fd [open $report_file]
    set net_report [read $fd]
    close $fd
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $net_report -> cap]
        && ![regexp {Total capacitance: ([0-9.]+)} $net_report -> cap]} {
      error "post-route repair: no capacitance for $net_name"
    }
    if {$cap <= 0.045} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name macrobuf_$macro_buffers \
      -net_name macronet_$macro_buffers -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr macro_buffers
  }
}
puts "post-route repair: $macro_buffers buffers on macro outputs over 45 fF"

# Slew left over
# repair_design also leaves a net alone where its own estimate of the route meets the limit and
# the extraction does not: in run 7's second round a nand2_2 still drove 470 um to one buffer
# (1.15 ns, limit 1 ns), and the coefficient write data reached two SRAMs' A_DIN[24] at 0.74 ns
# (limit 0.595 ns, 0.476 ns at the typical corner). A macro input over 0.45 ns gets a buffer
# beside it for the loads of its net within 100 um. Any other load over 0.85 ns gets one for the
# same loads: beside the driver where that is weaker than a buf_4, so that the driver sees only a
# short wire, and halfway from the driver otherwise. Put halfway behind a weak driver, as before
# run r11, the buffer left that driver half of the wire: in run r09 a nand2_2 still drove 458 um
# (252 fF, 1.23 ns) after three rounds, each of which halved its wire.
proc slew_buffer {pin location} {
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x0 y0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    if {abs($x - $x0) + abs($y - $y0) <= 100 * $dbu} { lappend loads $load }
  }
  insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_4 \
    -buffer_name slewbuf_$::slew_buffers -net_name slewnet_$::slew_buffers \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  incr ::slew_buffers
}
set ::slew_buffers 0
set macro_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_nets -quiet -of_objects $pin] eq "" || [get_property $pin slew_max] <= 0.45} continue
    if {[string match *CLK [get_full_name $pin]]} continue
    lappend macro_pins $pin
  }
}
foreach pin $macro_pins {
  if {[get_property $pin slew_max] <= 0.45} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  slew_buffer $pin [list $x $y]
}
set cell_pins {}
foreach pin [get_pins -hierarchical -filter "direction == input"] {
  if {[get_property $pin slew_max] > 0.85 && [llength [get_property $pin clocks]] == 0
      && ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend cell_pins $pin
  }
}
foreach pin $cell_pins {
  if {[get_property $pin slew_max] <= 0.85} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
  if {[lsearch -exact {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
         [get_property [get_cells -of_objects $driver] ref_name]] < 0} {
    slew_buffer $pin [list $dx $dy]
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  slew_buffer $pin [list [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]]
}
puts "post-route repair: $::slew_buffers buffers on loads still over their slew limits"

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
  # Every port counts, the host's and the scan chains' too: sign-off holds scan_en at 0 but still
  # times scan_in to a chain's first flip-flop and its last one to scan_out, so the ends of the
  # chains are port registers (u_coef_mem/host_fields[40] was 0.66 ns early in run 7's first
  # build). The enables and resets have no port registers.
  set test_ports [get_ports {scan_en test_mode rst_n hresetn}]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $test_ports $port] < 0} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[lsearch -exact $test_ports $port] < 0} { lappend outputs $port }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max \
      -group_path_count 20000 -endpoint_path_count 1] {
    lappend port_registers [file dirname [get_full_name [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 20000 \
      -endpoint_path_count 1000] {
    lappend port_registers [file dirname [get_full_name [get_property $path startpoint]]]
  }
  set port_delays 0
  set delay_index [llength [get_cells -quiet portdly_*]]
  foreach register [lsort -unique $port_registers] {
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin eq "" || ![string match sg13g2_*df* [get_property [get_cells $register] ref_name]]} continue
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} continue
    set deficit [expr {$mean_arrival - [get_property $clock_pin arrival_max_rise]}]
    if {$deficit < 0.3} continue
    set masters [lrepeat [expr {int($deficit / 0.5)}] sg13g2_dlygate4sd3_1]
    if {$deficit - 0.5 * [llength $masters] > 0.2} { lappend masters sg13g2_dlygate4sd1_1 }
    # insert_buffer ignores the names given for a single load, so each new cell is found as the
    # driver of the clock pin's net, and the next one goes ahead of its input.
    foreach master $masters {
      insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin -buffer_cell $master \
        -buffer_name portdly_$delay_index -net_name clknet_portdly_$delay_index
      set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
      set delay_cell [get_cells -of_objects $driver]
      if {[get_property $delay_cell ref_name] ne $master} {
        error "post-route repair: no $master ahead of [get_full_name $clock_pin]"
      }
      set clock_pin [get_pins -of_objects $delay_cell -filter "direction == input"]
      incr delay_index
      incr port_delays
    }
  }
  puts [format "post-route repair: mean clk arrival %.3f ns, %d delay cells on early port registers" \
    $mean_arrival $port_delays]
}
set setup_margin [expr {[info exists ::env(REPAIR_SETUP_MARGIN)] ? $::env(REPAIR_SETUP_MARGIN) : 0.3}]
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
