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
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1

# Parasitics, port slews, abstract and netlist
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
  read_spef $out/asd_top_$corner.spef

  # Slews that the specification's port driver (sg13g2_buf_4) gives each input, for the model.
  # They are measured here because a driving cell, once set, cannot be taken off a port again.
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set fd [open $out/asd_top_${corner}_slews.tcl w]
  foreach port [all_inputs] {
    foreach edge {rise fall} {
      puts $fd [format "set_input_transition -$edge %.5f \[get_ports {%s}\]" \
        [get_property $port slew_max_$edge] [get_name $port]]
    }
  }
  close $fd

  if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $out/asd_top.lef.new
    write_with_header $out/asd_top.lef.new $out/asd_top.lef "# %s"
    write_verilog $out/asd_top.v.new
    write_with_header $out/asd_top.v.new $out/asd_top.v "// %s"
  }
  exit
}
read_spef $out/asd_top_$corner.spef

# Constraints of one mode
# The mode's SDC is read with the typical parasitics and written back with every reference pin
# resolved, so that the top reads it without the sign-off's Tcl.
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_sdc $::env(ASD_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $out/asd_top_$mode.sdc.new
  write_with_header $out/asd_top_$mode.sdc.new $out/asd_top_$mode.sdc "# %s"
  exit
}

# Model constraints
# The model is written from the functional SDC without its port drivers and loads, and the ports
# get the driver's slews instead. With the SDC's sg13g2_buf_4 counted into every arc, the top
# counted its own driver a second time.
set sdc_in [open $::env(ASD_ROOT)/constraints/func.sdc r]
set sdc_out [open $out/asd_top_model.sdc w]
puts $sdc_out "# $header\n# constraints/func.sdc without set_driving_cell and set_load"
set dropped {set_driving_cell 0 set_load 0}
while {[gets $sdc_in line] >= 0} {
  set command [lindex [split [string trim $line]] 0]
  if {[dict exists $dropped $command]} {
    dict incr dropped $command
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
dict for {command count} $dropped {
  if {$count == 0} { error "views: constraints/func.sdc has no $command, so the model SDC is not what it should be" }
}
read_sdc $out/asd_top_model.sdc
set_propagated_clock [all_clocks]
source $out/asd_top_${corner}_slews.tcl

# Timing model
write_timing_model -library_name asd_top_$corner -cell_name asd_top $out/asd_top_$corner.lib.model
set model_in [open $out/asd_top_$corner.lib.model r]
set model [split [read $model_in] \n]
close $model_in
file delete $out/asd_top_$corner.lib.model

# Setup and hold of the inputs with OCV
# write_timing_model leaves the SDC's derates out, and at the top the derates reach only the
# model's delay arcs, never its check values, so setup and hold at the top missed the 5% OCV of
# the block's own clock and data paths. Each setup and hold value therefore gets the change that
# the derates make in the block's requirement at that port, timed here with and without them.
set arcs {}
foreach line $model {
  regexp {^\s*pin\("(.+)"\) \{} $line -> pin
  regexp {related_pin : "(\S+)";} $line -> clock
  if {[regexp {timing_type : setup_rising;} $line]} { dict lappend arcs [list $pin $clock] max }
  if {[regexp {timing_type : hold_rising;} $line]} { dict lappend arcs [list $pin $clock] min }
}
set_clock_uncertainty 0 [all_clocks]
proc requirements {arcs} {
  set figures {}
  dict for {key sides} $arcs {
    lassign $key pin clock
    set port [get_ports $pin]
    set_input_delay 0 -clock $clock $port
    foreach side $sides {
      set slacks {}
      foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 10] {
        set end_clock [get_property $path endpoint_clock]
        if {$end_clock ne "NULL" && [get_name $end_clock] eq $clock} { lappend slacks [get_property $path slack] }
      }
      if {$slacks eq ""} { error "views: no $clock path from $pin" }
      dict set figures $key $side [expr {-[tcl::mathfunc::min {*}$slacks]}]
    }
  }
  return $figures
}
set derated [requirements $arcs]
unset_timing_derate
set nominal [requirements $arcs]

set fd [open $out/asd_top_$corner.lib.new w]
set group {}
foreach line $model {
  regexp {^\s*pin\("(.+)"\) \{} $line -> pin
  if {$group eq "" && ![string match "*timing() \{" $line]} {
    puts $fd $line
    continue
  }
  lappend group $line
  set text [join $group \n]
  if {[regexp -all {\{} $text] > [regexp -all {\}} $text]} continue
  set group {}
  if {![regexp {timing_type : (setup|hold)_rising;} $text -> check]} {
    puts $fd $text
    continue
  }
  regexp {related_pin : "(\S+)";} $text -> clock
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set change [expr {[dict get $derated [list $pin $clock] $side] - [dict get $nominal [list $pin $clock] $side]}]
  set lines {}
  foreach part [split $text \n] {
    if {[regexp {^(\s*values\(")(.*)("\);)$} $part -> head value tail]} {
      set part [format "%s%.5f%s" $head [expr {$value + $change}] $tail]
    }
    lappend lines $part
  }
  puts $fd [join $lines \n]
}
close $fd
write_with_header $out/asd_top_$corner.lib.new $out/asd_top_$corner.lib "/* %s */"
