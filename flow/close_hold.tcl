# Hold closure of a routed, repaired database on sign-off's terms, one step a session
#
# The post-route repair times both corners in one session. Its SDC then picks each port's
# reference register (at_mean_arrival) as the one nearest the mean arrival at both corners, while
# sign-off, with one corner loaded, picks the one nearest the fast corner's mean. In run r19 the
# two registers differ, and the path from m_axis_tready to u_output.result_sent met hold by 0.03 ns
# in the repair and missed it by 0.023 ns at sign-off's fast corner. This stage times each
# corner alone, as sign-off does, and puts a delay cell ahead of each endpoint that misses.
#
# Sign-off also holds every port register within 0.5 ns of the mean clock arrival, the first
# flip-flop of each scan chain among them, since it times scan_in to that flip-flop's SCD. In run
# r19 the head of chain 2, g_lane[1].u_norm/count_down[4], sits behind two clock gates and was
# clocked 0.523 ns after the mean at the slow corner. A head more than 0.48 ns from the mean
# gives its place to the first flip-flop down its chain within 0.3 ns of the mean: three
# scan-data pins change nets, and the chain keeps its length.
#
# CLOSE_STEP:
#   extract  parasitics of CLOSE_IN, with sign-off's via resistances (a session of its own, since
#            extraction reorders the wires and the router then refuses them)
#   find     at the fast corner, the endpoints of mode CLOSE_MODE under the hold margin
#            -> close_hold_<mode>.txt
#   setup    at the slow corner, the setup slack at each of them -> close_setup.txt; stops if a
#            delay cell would leave less than the setup floor; the scan chains' heads against the
#            mean clock arrival -> close_swap.txt
#   edit     the delay cells and the head swaps, legalised and routed; writes 5_route.odb for the
#            flow's finish
#   verify   at the fast corner, the worst hold slack of mode CLOSE_MODE; stops if it misses

set step $::env(CLOSE_STEP)
set results $::env(RESULTS_DIR)
set hold_margin 0.03
set setup_floor 0.6
set delay_master sg13g2_dlygate4sd1_1

source $::env(ASD_ROOT)/scripts/libs.tcl

# Sign-off scales the extraction by 1.12 at the slow corner and 0.88 at the fast one.
proc scaled_spef {corner} {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set in [open $::results/close_nominal.spef r]
  set out $::results/close_$corner.spef
  set fd [open $out w]
  set replaced 0
  while {[gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $fd "*C_UNIT $scale PF"
      fcopy $in $fd
      set replaced 1
      break
    }
    puts $fd $line
  }
  close $in
  close $fd
  if {!$replaced} { error "close: no '*C_UNIT 1 PF' line in the extraction" }
  return $out
}

# One corner and one mode, as sign-off times them
proc load_corner {corner odb} {
  asd_read_libs $::env(ASD_ROOT) $corner
  read_db $odb
  read_spef [scaled_spef $corner]
}

proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc $::env(ASD_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

# The scan-data pin that a net reaches through buffers and delay cells, with the net that ends
# at it: {net pin}. Stops unless there is exactly one.
proc scan_data_load {start} {
  set nets [list $start]
  set found {}
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[lindex [split [get_full_name $load] /] end] eq "SCD"} {
        lappend found [list [get_full_name $net] [get_full_name $load]]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  if {[llength $found] != 1} { error "close: net [get_full_name $start] reaches [llength $found] scan-data pins" }
  return [lindex $found 0]
}

# A name as a get_pins pattern: brackets escaped
proc esc {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Sign-off sets each port register's clock arrival against the mean arrival, both without the
# SDC's 5% late derate, which every clock cell and wire takes alike.
proc clock_arrival {inst} {
  return [expr {[get_property [get_pins [esc $inst/CLK]] arrival_max_rise] / 1.05}]
}

# Database objects of names that STA prints, which the database may hold with escaped brackets
proc db_inst {name} {
  foreach pattern [list [esc $name] $name] {
    set cell [get_cells -quiet $pattern]
    if {[llength $cell] == 1} { return [sta::sta_to_db_inst $cell] }
  }
  error "close: no instance $name"
}

proc db_net {name} {
  foreach pattern [list $name [esc $name]] {
    set net [get_nets -quiet $pattern]
    if {[llength $net] == 1} { return [sta::sta_to_db_net $net] }
  }
  error "close: no net $name"
}

proc read_list {file} {
  set fd [open $file r]
  set lines [split [string trim [read $fd]] \n]
  close $fd
  return [lsearch -all -inline -not -exact $lines ""]
}

switch $step {
  extract {
    read_db $::env(CLOSE_IN)
    dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/close_nominal.spef
  }

  find {
    load_corner fast $::env(CLOSE_IN)
    set mode $::env(CLOSE_MODE)
    read_mode $mode
    set fd [open $results/close_hold_$mode.txt w]
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
        -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[get_ports -quiet $name] ne "" || ![string match */D $name]} {
        error "close: hold $slack ns at $name, which is not a flip-flop's D input"
      }
      puts [format "close: %s hold %.4f ns at %s" $mode $slack $name]
      puts $fd "$name $slack"
      incr count
    }
    close $fd
    puts "close: $mode, $count endpoints under the hold margin of $hold_margin ns at the fast corner"
  }

  setup {
    load_corner slow $::env(CLOSE_IN)
    read_mode func
    set fd [open $results/close_setup.txt w]
    set holds [dict create]
    foreach mode {func shift} {
      foreach line [read_list $results/close_hold_$mode.txt] {
        lassign $line name hold
        if {![dict exists $holds $name] || $hold < [dict get $holds $name]} { dict set holds $name $hold }
      }
    }
    dict for {name hold} $holds {
      set path [find_timing_paths -to [get_pins [esc $name]] -path_delay max -group_path_count 1]
      if {$path eq ""} { error "close: no setup path to $name" }
      set slack [get_property $path slack]
      puts [format "close: setup %.4f ns at %s" $slack $name]
      if {$slack < $setup_floor} {
        error "close: $name has $slack ns of setup at the slow corner, under the floor of $setup_floor ns"
      }
      puts $fd "$name $hold $slack"
    }
    close $fd

    # Scan chains' heads against the mean clk arrival of the flip-flops
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
      if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_property $clocks name] eq "clk"} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals] / 1.05}]
    puts [format "close: mean clk arrival %.3f ns over %d flip-flops, without the derate" $mean [llength $arrivals]]
    set fd [open $results/close_swap.txt w]
    foreach port [get_ports scan_in*] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "close: no net at port [get_full_name $port]" }
      lassign [scan_data_load [get_nets [[$bterm getNet] getName]]] net0 scd0
      set head [file dirname $scd0]
      set head_clock [get_pins -quiet [esc $head/CLK]]
      if {$head_clock eq ""} { error "close: no clock pin $head/CLK" }
      set clocks [get_property $head_clock clocks]
      puts "close: [get_full_name $port] reaches $head, clocked by [llength $clocks] clocks"
      if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} continue
      set offset [expr {[clock_arrival $head] - $mean}]
      puts [format "close: %s head %s at %+.3f ns from the mean" [get_full_name $port] $head $offset]
      if {abs($offset) <= 0.48} continue
      # The first flip-flop down the chain within 0.3 ns of the mean moves to its head
      set previous_net $net0
      set current $head
      set chosen ""
      for {set position 1} {$position <= 64} {incr position} {
        lassign [scan_data_load [get_nets -of_objects [get_pins [esc $current/Q]]]] net scd
        set next [file dirname $scd]
        if {$chosen ne ""} {
          set third $next
          set net2 $net
          break
        }
        set next_offset [expr {[clock_arrival $next] - $mean}]
        if {abs($next_offset) <= 0.3} {
          set chosen $next
          set second $next
          set net1 $net
        }
        set current $next
      }
      if {$chosen eq ""} { error "close: no flip-flop within 0.3 ns of the mean among the first 64 of the chain" }
      puts [format "close: %s head becomes %s (%+.3f ns, place %d of the chain), %s follows it" \
        [get_full_name $port] $second [expr {[clock_arrival $second] - $mean}] $position $head]
      puts $fd [list $head $second $third $net0 $net1 $net2]
    }
    close $fd
  }

  edit {
    asd_read_libs $::env(ASD_ROOT) slow
    read_db $::env(CLOSE_IN)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    remove_fillers
    foreach inst [$block getInsts] {
      set cell_state([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
      set net_pins([$net getName]) [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
    }
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental

    set index 0
    foreach line [read_list $results/close_setup.txt] {
      set name [lindex $line 0]
      set pin [get_pins [esc $name]]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $delay_master \
        -buffer_name closedly_$index -net_name closenet_$index \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[get_property [get_cells -of_objects $driver] ref_name] ne $delay_master} {
        error "close: no $delay_master ahead of $name"
      }
      puts "close: $delay_master [get_full_name [get_cells -of_objects $driver]] ahead of $name"
      incr index
    }

    # Head moves: the chain ran net0 -> head, ..., net1 -> second, net2 -> third, with net2 driven
    # from the second's Q. It runs net0 -> second, net2 -> head, ..., net1 -> third.
    foreach line [read_list $results/close_swap.txt] {
      lassign $line head second third net0 net1 net2
      set nets [dict create]
      foreach {inst net} [list $second $net0 $head $net2 $third $net1] { dict set nets $inst [db_net $net] }
      foreach inst [list $head $second $third] { [[db_inst $inst] findITerm SCD] disconnect }
      dict for {inst db_net} $nets { [[db_inst $inst] findITerm SCD] connect $db_net }
      puts "close: scan chain now $second, $head, $third"
    }
    # The old head, clocked up to 0.8 ns after its new predecessor, gets two delay cells ahead of its
    # scan-data pin for hold in shift; the verify step times it.
    set scan_delays 0
    foreach line [read_list $results/close_swap.txt] {
      set pin [get_pins [esc [lindex $line 0]/SCD]]
      foreach n {0 1} {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 \
          -buffer_name closescan_$scan_delays -net_name closescannet_$scan_delays \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set delay_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[get_property $delay_cell ref_name] ne "sg13g2_dlygate4sd3_1"} {
          error "close: no delay cell ahead of [get_full_name $pin]"
        }
        set pin [get_pins -of_objects $delay_cell -filter "direction == input"]
        incr scan_delays
      }
    }
    puts "close: $scan_delays delay cells ahead of moved scan heads"

    # Only the new cells move
    set locked {}
    foreach inst [$block getInsts] {
      if {[info exists cell_state([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    # Nets whose pins changed or moved lose their wiring
    set touched 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
      set changed [expr {![info exists net_pins([$net getName])] || $net_pins([$net getName]) ne $pins}]
      foreach p $pins {
        if {![info exists cell_state([lindex $p 0])]} { set changed 1 }
      }
      if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
    puts "close: $index delay cells, [llength [read_list $results/close_swap.txt]] head moves, wiring removed from $touched nets"

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_close.rpt
    set_thread_count $::env(NUM_CORES)
    detailed_route -output_drc $::env(REPORTS_DIR)/close_drc.rpt -verbose 1
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < 3} {
      repair_antennas
      detailed_route -output_drc $::env(REPORTS_DIR)/close_drc.rpt -verbose 1
      incr antenna_rounds
    }
    check_antennas -report_file $::env(REPORTS_DIR)/close_antennas.log
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $results/5_route.odb
  }

  verify {
    load_corner fast $::env(CLOSE_IN)
    set mode $::env(CLOSE_MODE)
    read_mode $mode
    # One path a path group; the worst of them
    set slack 1e9
    foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      if {[get_property $path slack] < $slack} {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$slack == 1e9} { error "close: no hold path in mode $mode" }
    puts [format "close: %s worst hold %.4f ns at the fast corner, at %s" $mode $slack $endpoint]
    if {$slack < 0} { error "close: $mode hold still misses by [expr {-$slack}] ns at the fast corner" }
  }

  default { error "close: unknown step $step" }
}
