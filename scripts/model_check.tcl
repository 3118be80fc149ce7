# asd_top's timing models against flat timing of the block under the same top
# tclsh scripts/model_check.tcl build/views/asd_top-base [CORNER [LATE.lib EARLY.lib]]
set root [file dirname [file dirname [file normalize [info script]]]]
# Largest optimism allowed, in ns
set tolerance 0.005

# Ports, each with its clock and top load
set ports {}
foreach port {s_axis_tdata[0] s_axis_tdata[15] s_axis_tvalid s_axis_tlast m_axis_tready} {
  dict set ports $port {clk input 0}
}
foreach port {m_axis_tdata[0] m_axis_tdata[31] m_axis_tvalid m_axis_tlast} {
  dict set ports $port {clk output 0.020}
}
dict set ports s_axis_tready {clk output 0.010}
foreach port {hsel haddr[2] haddr[15] htrans[1] hwrite hsize[1] hwdata[0] hwdata[31] hready} {
  dict set ports $port {hclk input 0}
}
foreach port {hrdata[0] hrdata[31] hreadyout hresp} {
  dict set ports $port {hclk output 0.015}
}

# One side in openroad
# The flat side is the block itself, with the top's drivers and loads on its own ports. Under a
# wrapper, the SPEF's port nets were left unannotated, and flat timing missed the long wires
# from the pins to the input buffers.
if {[info exists ::env(CHECK_SIDE)]} {
  # Both sides read the standard cells that the flow, sign-off and the views read. The kit's own
  # copy is a later revision with other pin capacitances, and on the flat side alone it moved
  # setup at s_axis_tlast by 44 ps.
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set corner $::env(CHECK_CORNER)
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  # The Liberty files come from the flow's configuration: the standard cells first, then the SRAMs.
  source $root/scripts/libs.tcl
  set libs [asd_libs $root $corner]
  read_liberty [lindex $libs 0]
  if {$::env(CHECK_SIDE) eq "flat"} {
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
      read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    foreach lib [lrange $libs 1 end] { read_liberty $lib }
    read_verilog $::env(CHECK_NETLIST)
    link_design asd_top
    read_spef $::env(CHECK_SPEF)
    report_parasitic_annotation
  } else {
    read_lef $::env(CHECK_LEF)
    read_liberty -max $::env(CHECK_LATE)
    read_liberty -min $::env(CHECK_EARLY)
    read_verilog $root/scripts/model_check_top.v
    link_design asd_chip
  }

  # Top constraints, the same on both sides
  # The top drives every input with sg13g2_buf_4 and times with the block's 5% OCV.
  create_clock -name clk -period 8.51 [get_ports clk]
  create_clock -name hclk -period 16.0 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  dict for {port spec} $ports {
    lassign $spec clock direction load
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $load [get_ports $port]
    }
  }

  # Setup and hold requirements at the inputs, clock to output at the outputs, all from the
  # clock edge at the top's clock port
  proc worst_slack {paths} {
    set slacks [lmap path $paths { get_property $path slack }]
    if {$slacks eq ""} { error "model check: no path on the $::env(CHECK_SIDE) side" }
    return [tcl::mathfunc::min {*}$slacks]
  }
  set fd [open $::env(CHECK_FIGURES) w]
  dict for {port spec} $ports {
    lassign $spec clock direction load
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
      set setup [worst_slack [find_timing_paths -from [get_ports $port] -path_delay max]]
      set hold [worst_slack [find_timing_paths -from [get_ports $port] -path_delay min]]
      puts $fd [list $port setup [expr {$period - $setup}]]
      puts $fd [list $port hold [expr {-$hold}]]
    } else {
      foreach {arc delay} {co_max max co_min min} {
        set points [get_property [find_timing_paths -to [get_ports $port] -path_delay $delay] points]
        if {$points eq ""} { error "model check: no path to $port on the $::env(CHECK_SIDE) side" }
        puts $fd [list $port $arc [get_property [lindex $points end] arrival]]
      }
    }
  }
  close $fd
  exit
}

# Both sides
set views [file normalize [lindex $argv 0]]
set ::env(CHECK_CORNER) [expr {[llength $argv] > 1 ? [lindex $argv 1] : "fast"}]
if {$::env(CHECK_CORNER) ni {slow typ fast}} { error "model check: no corner $::env(CHECK_CORNER)" }
set ::env(CHECK_NETLIST) $views/asd_top.v
set ::env(CHECK_SPEF) $views/asd_top_$::env(CHECK_CORNER).spef
set ::env(CHECK_LEF) $views/asd_top.lef
if {[llength $argv] > 2} {
  set ::env(CHECK_LATE) [file normalize [lindex $argv 2]]
  set ::env(CHECK_EARLY) [file normalize [lindex $argv 3]]
} else {
  set ::env(CHECK_LATE) $views/asd_top_$::env(CHECK_CORNER).lib
  set ::env(CHECK_EARLY) $views/asd_top_$::env(CHECK_CORNER)_early.lib
}
foreach name {CHECK_LATE CHECK_EARLY CHECK_NETLIST CHECK_SPEF CHECK_LEF} {
  if {![file exists $::env($name)]} { error "model check: $name ($::env($name)) does not exist" }
}
set work $views/model_check_$::env(CHECK_CORNER)
file mkdir $work
foreach side {flat model} {
  set ::env(CHECK_SIDE) $side
  set ::env(CHECK_FIGURES) $work/$side.txt
  file delete $work/$side.txt
  exec openroad -threads 1 -no_init -no_splash -exit [file normalize [info script]] > $work/$side.log 2>@1
  set fd [open $work/$side.txt r]
  foreach line [split [string trim [read $fd]] \n] {
    dict set figures [lrange $line 0 1] $side [lindex $line 2]
  }
  close $fd
}

# A model is optimistic where it asks less of the top than flat timing does: a smaller setup or
# hold requirement, a shorter longest or a longer shortest clock to output.
set failed 0
puts [format "%-18s %-7s %9s %9s %9s" port arc model flat model-flat]
dict for {key values} $figures {
  lassign $key port arc
  if {![dict exists $values model] || ![dict exists $values flat]} {
    puts "model check: $port $arc measured on one side only"
    incr failed
    continue
  }
  set difference [expr {[dict get $values model] - [dict get $values flat]}]
  set optimism [expr {$arc eq "co_min" ? $difference : -$difference}]
  set verdict ""
  if {$optimism > $tolerance} {
    set verdict "optimistic"
    incr failed
  }
  puts [format "%-18s %-7s %9.3f %9.3f %+9.3f %s" $port $arc [dict get $values model] [dict get $values flat] $difference $verdict]
}
if {[dict size $figures] != 2 * [dict size $ports]} {
  puts "model check: [dict size $figures] figures for [dict size $ports] ports"
  incr failed
}
if {$failed} {
  puts "MODEL CHECK FAIL: $failed figures optimistic by more than [expr {$tolerance * 1000}] ps or missing ($::env(CHECK_CORNER): $::env(CHECK_LATE) $::env(CHECK_EARLY))"
  exit 1
}
puts "MODEL CHECK PASS: [dict size $figures] figures, none optimistic by more than [expr {$tolerance * 1000}] ps ($::env(CHECK_CORNER): $::env(CHECK_LATE) $::env(CHECK_EARLY))"
