# asd_top's fast timing model against flat timing of the block under the same top
# tclsh scripts/model_check.tcl build/views/asd_top-base [MODEL.lib]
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
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  if {$::env(CHECK_SIDE) eq "flat"} {
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
      read_lef $kit/sg13g2_sram/lef/$macro.lef
      read_liberty $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design asd_top
    read_spef $::env(CHECK_SPEF)
    report_parasitic_annotation
  } else {
    read_lef $::env(CHECK_LEF)
    read_liberty $::env(CHECK_MODEL)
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
set ::env(CHECK_NETLIST) $views/asd_top.v
set ::env(CHECK_SPEF) $views/asd_top_fast.spef
set ::env(CHECK_LEF) $views/asd_top.lef
set ::env(CHECK_MODEL) [file normalize [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$views/asd_top_fast.lib"}]]
foreach name {CHECK_MODEL CHECK_NETLIST CHECK_SPEF CHECK_LEF} {
  if {![file exists $::env($name)]} { error "model check: $name ($::env($name)) does not exist" }
}
set work $views/model_check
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
  puts "MODEL CHECK FAIL: $failed figures optimistic by more than [expr {$tolerance * 1000}] ps or missing ($::env(CHECK_MODEL))"
  exit 1
}
puts "MODEL CHECK PASS: [dict size $figures] figures, none optimistic by more than [expr {$tolerance * 1000}] ps ($::env(CHECK_MODEL))"
