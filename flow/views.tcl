# Hand-off views of one revision, one step of one corner or one mode a session
# A session holds a single corner, because with several loaded the fast model took the slow
# corner's clock-to-output and hid hold misses at the top.
set out $::env(VIEW_DIR)
set step $::env(VIEW_STEP)
set corner $::env(VIEW_CORNER)
set header "asd_top $::env(VIEW_REVISION) $::env(VIEW_RUN), written by make views (flow/views.tcl)"
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Each written file starts with the header. Nothing else in the committed files changes from one
# run of the same database to the next, so they can be compared byte for byte.
proc write_with_header {from to comment} {
  set in [open $from r]
  set text [read $in]
  close $in
  set fd [open $to w]
  puts $fd [format $comment $::header]
  puts -nonewline $fd $text
  close $fd
  file delete $from
}

# Libraries of the corner
# The flow's configuration names them: the platform's standard cells, as in the flow and in
# sign-off (the kit's own copy is a later revision with other pin capacitances), and the SRAM views.
source $::env(ASD_ROOT)/scripts/libs.tcl
asd_read_libs $::env(ASD_ROOT) $corner
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1

# Parasitics, abstract and netlist
if {$step eq "parasitics"} {
  # Sign-off extracts with the platform's rules, after setting the cut layers to the kit's via
  # resistances (the flow's set_layer_rc leaves other values in the database), and then scales
  # every capacitance by 1.12 at the slow corner and by 0.88 at the fast one. The views do the
  # same. The scale goes into the SPEF's capacitance unit, as in sign-off's own files.
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/asd_top_$corner.nominal.spef
  set cap_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set in [open $out/asd_top_$corner.nominal.spef r]
  set fd [open $out/asd_top_$corner.spef w]
  while {[gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $fd "*C_UNIT $cap_scale PF"
      fcopy $in $fd
      set scaled 1
      break
    }
    puts $fd $line
  }
  close $in
  close $fd
  if {![info exists scaled]} { error "views: no '*C_UNIT 1 PF' line in the extraction" }
  file delete $out/asd_top_$corner.nominal.spef

  if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $out/asd_top.lef.new
    write_with_header $out/asd_top.lef.new $out/asd_top.lef "# %s"
    write_verilog $out/asd_top.v.new
    write_with_header $out/asd_top.v.new $out/asd_top.v "// %s"
  }
  exit
}

# Constraints of one mode
# The mode's SDC is read with the typical parasitics and written back with every reference pin
# resolved, so that the top reads it without the sign-off's Tcl.
if {$step eq "sdc"} {
  read_spef $out/asd_top_$corner.spef
  set mode $::env(VIEW_MODE)
  read_sdc $::env(ASD_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $out/asd_top_$mode.sdc.new
  write_with_header $out/asd_top_$mode.sdc.new $out/asd_top_$mode.sdc "# %s"
  exit
}

# Model constraints
# The model is written from the functional SDC without its port drivers and loads, so that the
# top's own loads apply, and the port driver is set below. The session that times the drivers
# alone also leaves out the port delays, because a port delay with a reference pin can't be
# replaced.
proc write_sdc_without {to commands} {
  set sdc_in [open $::env(ASD_ROOT)/constraints/func.sdc r]
  set sdc_out [open $to w]
  puts $sdc_out "# $::header\n# constraints/func.sdc without [join $commands {, }]"
  set dropped [dict create {*}[concat {*}[lmap command $commands { list $command 0 }]]]
  while {[gets $sdc_in line] >= 0} {
    set command [lindex [split [string trim $line]] 0]
    if {[dict exists $dropped $command]} {
      if {[string index $line end] eq "\\"} { error "views: a $command in constraints/func.sdc goes on over several lines" }
      dict incr dropped $command
      continue
    }
    puts $sdc_out $line
  }
  close $sdc_in
  close $sdc_out
  dict for {command count} $dropped {
    if {$count == 0} { error "views: constraints/func.sdc has no $command, so $to is not what it should be" }
  }
}
if {$step eq "model"} {
  read_spef $out/asd_top_$corner.spef
  write_sdc_without $out/asd_top_model.sdc {set_driving_cell set_load}
  write_sdc_without $out/asd_top_drivers.sdc {set_driving_cell set_load set_input_delay set_output_delay}
  read_sdc $out/asd_top_model.sdc
} elseif {$step eq "drivers"} {
  read_sdc $out/asd_top_drivers.sdc
} else {
  error "views: no step $step"
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# The specification's port driver
# Every input is characterized behind sg13g2_buf_4 on its extracted net, as flat timing at the
# top sees it. Without a driver, the port nets' wire delays and slews came from an ideal source,
# and the clock reached the registers later than it does at the top.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Timing model with the driver in every arc
if {$step eq "model"} {
  write_timing_model -library_name asd_top_$corner -cell_name asd_top $out/asd_top_$corner.lib.raw
  set model_in [open $out/asd_top_$corner.lib.raw r]
  set arcs {}
  foreach line [split [read $model_in] \n] {
    regexp {^\s*pin\("(.+)"\) \{} $line -> pin
    regexp {related_pin : "(\S+)";} $line -> clock
    if {[regexp {timing_type : (setup_rising|hold_rising|rising_edge);} $line -> type]} { dict set arcs [list $pin $clock $type] 1 }
  }
  close $model_in

  # Setup and hold requirements of the inputs, per edge
  # write_timing_model leaves the SDC's derates out, and at the top the derates reach only the
  # model's delay arcs, never its check values. The requirements are therefore timed here with and
  # without the derates, and their difference goes into the setup and hold values.
  proc requirements {arcs} {
    set figures {}
    dict for {key unused} $arcs {
      lassign $key pin clock type
      if {$type ni {setup_rising hold_rising}} continue
      set side [expr {$type eq "setup_rising" ? "max" : "min"}]
      set port [get_ports $pin]
      set_input_delay 0 -clock $clock $port
      foreach edge {rise fall} {
        set slacks {}
        foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 10] {
          set end_clock [get_property $path endpoint_clock]
          if {$end_clock ne "NULL" && [get_name $end_clock] eq $clock} { lappend slacks [get_property $path slack] }
        }
        if {$slacks ne ""} { dict set figures [list $pin $clock $side $edge] [expr {-[tcl::mathfunc::min {*}$slacks]}] }
      }
    }
    return $figures
  }
  set derated [requirements $arcs]
  unset_timing_derate
  set nominal [requirements $arcs]
  set derate_change {}
  dict for {key value} $derated {
    dict set derate_change $key [expr {$value - [dict get $nominal $key]}]
  }

  # Clock to output at the top's loads
  # write_timing_model keeps only the longest path, and it builds the load tables from the output
  # driver's own table, without the wire to the pin. At m_axis_tvalid that wire made 20 fF at the
  # top cost 18 ps, not 9. Both models therefore get tables timed here, the shortest and the
  # longest arrival and slew at the pin for each extra load, without derates. A load set after
  # timing counts only once the SPEF is read again.
  set extra_loads {0 0.01 0.02 0.05 0.1 0.2 0.5}
  set output_clocks {}
  dict for {key unused} $arcs {
    lassign $key pin clock type
    if {$type ne "rising_edge"} continue
    dict set output_clocks $pin $clock
    set_output_delay 0 -clock $clock [get_ports $pin]
  }
  set clock_to_output {}
  foreach extra $extra_loads {
    dict for {pin clock} $output_clocks { set_load $extra [get_ports $pin] }
    read_spef $out/asd_top_$corner.spef
    dict for {pin clock} $output_clocks {
      set port [get_ports $pin]
      foreach side {min max} {
        foreach edge {rise fall} {
          set path [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side] 0]
          if {$path eq ""} { error "views: no $clock path to a $edge at $pin" }
          dict lappend clock_to_output [list $pin $side cell_$edge] \
            [get_property [lindex [get_property $path points] end] arrival]
          dict lappend clock_to_output [list $pin $side ${edge}_transition] [get_property $port slew_${side}_$edge]
        }
      }
    }
  }

  set fd [open $out/asd_top_${corner}_measured.tcl w]
  puts $fd [list set derate_change $derate_change]
  puts $fd [list set extra_loads $extra_loads]
  puts $fd [list set clock_to_output $clock_to_output]
  close $fd
  exit
}

# Port driver delays at the top
# This session has no parasitics. Each input net gets the model's pin capacitance as its whole
# load, so the driver's delay is the one that the top computes for the model's pin.
set model_in [open $out/asd_top_$corner.lib.raw r]
set model [split [read $model_in] \n]
close $model_in
source $out/asd_top_${corner}_measured.tcl
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] [get_name $clock] }
}
set capacitances {}
set loads {}
set pin ""
foreach line $model {
  # A bus group opens right after the last pin of the one before, with a capacitance of its own
  # that belongs to no pin.
  if {[regexp {^\s*bus\(} $line]} { set pin "" }
  regexp {^\s*pin\("(.+)"\) \{} $line -> pin
  regexp {^\s*direction : (\w+);} $line -> direction
  if {$pin eq "" || ![regexp {^\s*capacitance : (\S+);} $line -> capacitance]} continue
  dict set capacitances $pin $capacitance
  if {$direction ne "input"} continue
  set port [get_ports $pin]
  set net [[[sta::get_port_pin $port] term] net]
  if {$net eq "NULL"} continue
  set_load -subtract_pin_load $capacitance $net
  if {![dict exists $clock_ports $pin]} { set_input_delay 0 -clock [lindex [all_clocks] 0] $port }
  set load_pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {$load_pins ne ""} { dict set loads $pin $load_pins }
}
proc driver_delays {loads} {
  set delays {}
  dict for {pin load_pins} $loads {
    foreach edge {rise fall} {
      set edge_time 0
      if {[dict exists $::clock_ports $pin]} {
        set edge_time [sta::time_sta_ui [[sta::find_clock [dict get $::clock_ports $pin]] time $edge]]
      }
      foreach side {max min} {
        set arrivals [lmap load $load_pins { get_property $load arrival_${side}_$edge }]
        dict set delays [list $pin $side $edge] [expr {[tcl::mathfunc::$side {*}$arrivals] - $edge_time}]
      }
    }
  }
  return $delays
}

# Driver delays with and without the derates
report_worst_slack -max
set derated_drivers [driver_delays $loads]
unset_timing_derate
report_worst_slack -max
set nominal_drivers [driver_delays $loads]

# Late and early models
# A setup value moves by the late driver delay at the data pin and the early one at the clock
# pin, a hold value the other way round. Delay arcs lose the nominal delay of the clock pin's
# driver, because the top adds its own and derates both. The early model differs from the late
# one only in its clock-to-output tables, which hold the shortest paths.
proc driver {delays key} {
  if {![dict exists $delays $key]} { error "views: no driver delay at [lindex $key 0]" }
  return [dict get $delays $key]
}
proc new_values {pin related type side table values} {
  global derated_drivers nominal_drivers derate_change clock_to_output
  switch -regexp -matchvar match -- "$type $table" {
    {^setup_rising (rise|fall)_constraint$} {
      set edge [lindex $match 1]
      set change [expr {[dict get $derate_change [list $pin $related max $edge]]
        + [driver $derated_drivers [list $related min rise]] - [driver $derated_drivers [list $pin max $edge]]}]
    }
    {^hold_rising (rise|fall)_constraint$} {
      set edge [lindex $match 1]
      set change [expr {[dict get $derate_change [list $pin $related min $edge]]
        - [driver $derated_drivers [list $related max rise]] + [driver $derated_drivers [list $pin min $edge]]}]
    }
    {^rising_edge cell_(rise|fall)$} {
      set clock_driver [driver $nominal_drivers [list $related max rise]]
      return [lmap arrival [dict get $clock_to_output [list $pin $side $table]] { expr {$arrival - $clock_driver} }]
    }
    {^rising_edge (rise|fall)_transition$} {
      return [dict get $clock_to_output [list $pin $side $table]]
    }
    {^(min|max)_clock_tree_path cell_(rise|fall)$} {
      set change [expr {-[driver $nominal_drivers [list $pin max [lindex $match 2]]]}]
    }
    default { error "views: the $table table of the $type arc at $pin is not adjusted" }
  }
  return [lmap value $values { expr {$value + $change} }]
}
foreach {suffix side} {"" max _early min} {
  set fd [open $out/asd_top_${corner}$suffix.lib.new w]
  set group {}
  foreach line $model {
    regexp {^\s*pin\("(.+)"\) \{} $line -> pin
    if {$group eq "" && ![string match "*timing() \{" $line]} {
      if {[regexp {^library \(} $line]} { set line "library (asd_top_$corner$suffix) \{" }
      puts $fd $line
      continue
    }
    lappend group $line
    set text [join $group \n]
    if {[regexp -all {\{} $text] > [regexp -all {\}} $text]} continue
    set group {}
    regexp {timing_type : (\w+);} $text -> type
    set related $pin
    regexp {related_pin : "(\S+)";} $text -> related
    set lines {}
    foreach part [split $text \n] {
      regexp {^\s*(\w+)\(\w+\) \{} $part -> table
      if {$type eq "rising_edge" && [regexp {^(\s*index_1\(")(.*)("\);)$} $part -> head values tail]} {
        set index [lmap extra $extra_loads { format %.5f [expr {[dict get $capacitances $pin] + $extra}] }]
        set part $head[join $index {, }]$tail
      }
      if {[regexp {^(\s*values\(")(.*)("\);)$} $part -> head values tail]} {
        set values [new_values $pin $related $type $side $table [split $values ,]]
        set part $head[join [lmap value $values { format %.5f $value }] ,]$tail
      }
      lappend lines $part
    }
    puts $fd [join $lines \n]
  }
  close $fd
  write_with_header $out/asd_top_${corner}$suffix.lib.new $out/asd_top_${corner}$suffix.lib "/* %s */"
}
