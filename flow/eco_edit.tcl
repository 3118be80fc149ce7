# Netlist change of the ECO revision on the routed base
# Sourced by post_route_repair.tcl. The gates follow eco/rtl.patch: TLAST closes the input
# stage's half and returns its lane counter to 0, and the compare unit skips the lanes after a
# line's last result. New cells start at the register they serve and are legalized after.
set eco_cells 0

# Gates that already drive nothing (the tree's dummy loads) are kept by the sweep at the end
proc eco_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { return 0 }
  }
  return 1
}
set eco_kept [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[eco_unloaded $inst]} { dict set eco_kept [$inst getName] 1 }
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name" }
  return $net
}

proc eco_pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "ECO: no instance $inst_name" }
  return [[$inst findITerm $pin] getNet]
}

# A cell beside a reference instance, or at a location {x y} in database units, its pins joined
# to the given nets
proc eco_cell {master name near connections} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {[llength $near] == 2 && [string is integer -strict [lindex $near 0]]} {
    $inst setLocation {*}$near
  } else {
    set reference [$block findInst $near]
    $inst setLocation {*}[$reference getLocation]
  }
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr ::eco_cells
  return $inst
}

proc eco_new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Mean location of the drivers of some nets
proc eco_drivers_centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] != [llength $nets]} { error "ECO: [llength $xs] drivers for [llength $nets] nets" }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Move every load of one net to another
proc eco_move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# Input stage: close on TLAST
# TLAST is taken after the port's input buffer, whose name the flow gives by count.
set tlast ""
foreach iterm [[[[ord::get_db_block] findBTerm s_axis_tlast] getNet] getITerms] {
  set buffer_out [[$iterm getInst] findITerm X]
  if {$buffer_out ne "NULL"} { lappend tlast [$buffer_out getNet] }
}
if {[llength $tlast] != 1} { error "ECO: s_axis_tlast has [llength $tlast] input buffers, not one" }
set close [eco_net {u_input/close}]
set close_eco [eco_new_net u_input/eco_close]
eco_move_loads $close $close_eco
eco_cell sg13g2_or2_1 u_input/eco_close_or {u_input/lane\[0\]$_DFFE_PN0P_} \
  [list A $close B $tlast X $close_eco]

# Input stage: lane counter to 0 on TLAST
set tlast_n [eco_new_net u_input/eco_tlast_n]
eco_cell sg13g2_inv_1 u_input/eco_tlast_inv {u_input/lane\[0\]$_DFFE_PN0P_} [list A $tlast Y $tlast_n]
foreach bit {0 1 2} {
  set flop "u_input/lane\\\[$bit\\\]\$_DFFE_PN0P_"
  set old_d [eco_pin_net $flop D]
  set new_d [eco_new_net u_input/eco_lane_d_$bit]
  [[[ord::get_db_block] findInst $flop] findITerm D] disconnect
  [[[ord::get_db_block] findInst $flop] findITerm D] connect $new_d
  eco_cell sg13g2_and2_1 u_input/eco_lane_and_$bit $flop [list A $old_d B $tlast_n X $new_d]
}

# Compare unit: start_result = idle && result_valid[lane], formed beside the unit's registers
# This is the RTL's own definition (idle = !computing && !ready). Its terms are the unit's own
# state and the eight result_valid registers, so every path through it starts at a register.
# Runs 7 to 12 formed it as the OR of the eight result_take outputs instead; the upper half's
# takes are driven beside lanes 4 to 7, about 900 um away, so the path ran from the lane counter
# out to them and back to the counter's next state in one cycle, and its slack depended on the
# base's layout: +0.025 ns in run 12, -0.126 ns in a rebuild of the same commit. Here only the
# result_valid nets cross the die, once, from their registers at the start of the cycle, and the
# lane counter's select stays beside the counter.
set computing {u_compare/computing$_DFFE_PN0P_}
set ready {u_compare/word_valid$_DFFE_PN0P_}
set lane_q {}
foreach bit {0 1 2} {
  lappend lane_q [eco_pin_net "u_compare/lane\\\[$bit\\\]\$_DFFE_PN0P_" Q]
}
set result_valid [lmap k {0 1 2 3 4 5 6 7} { eco_net "result_valid\\\[$k\\\]" }]
set idle [eco_new_net u_compare/eco_idle]
set valid_low [eco_new_net u_compare/eco_valid_low]
set valid_high [eco_new_net u_compare/eco_valid_high]
set valid_lane [eco_new_net u_compare/eco_valid_lane]
set start_result [eco_new_net u_compare/eco_start_result]
eco_cell sg13g2_nor2_1 u_compare/eco_idle_nor $computing \
  [list A [eco_pin_net $computing Q] B [eco_pin_net $ready Q] Y $idle]
eco_cell sg13g2_mux4_1 u_compare/eco_valid_low_mux {u_compare/lane\[0\]$_DFFE_PN0P_} \
  [list A0 [lindex $result_valid 0] A1 [lindex $result_valid 1] A2 [lindex $result_valid 2] \
     A3 [lindex $result_valid 3] S0 [lindex $lane_q 0] S1 [lindex $lane_q 1] X $valid_low]
eco_cell sg13g2_mux4_1 u_compare/eco_valid_high_mux {u_compare/lane\[1\]$_DFFE_PN0P_} \
  [list A0 [lindex $result_valid 4] A1 [lindex $result_valid 5] A2 [lindex $result_valid 6] \
     A3 [lindex $result_valid 7] S0 [lindex $lane_q 0] S1 [lindex $lane_q 1] X $valid_high]
eco_cell sg13g2_mux2_1 u_compare/eco_valid_lane_mux {u_compare/lane\[2\]$_DFFE_PN0P_} \
  [list A0 $valid_low A1 $valid_high S [lindex $lane_q 2] X $valid_lane]
eco_cell sg13g2_and2_1 u_compare/eco_start_result_and $computing \
  [list A $idle B $valid_lane X $start_result]

# Skipping flop on the unit's gated clock, reset and scan enable of its neighbour
set skipping [eco_new_net u_compare/skipping]
set skipping_d [eco_new_net u_compare/eco_skipping_d]
set skip_n [eco_new_net u_compare/eco_skip_n]
eco_cell sg13g2_nand2_1 u_compare/eco_skip_nand $computing [list A $start_result B $skipping Y $skip_n]

# next_lane = (start_result && skipping) || (ready && !tail_valid && !current_extra)
# start_result passes only the A21O of next_lane and the select of each lane counter bit's
# multiplexer; the counter's carry chain is formed from the count alone, off this path.
set ready_q [eco_pin_net $ready Q]
set tail_valid [eco_pin_net {u_output.tail_valid$_DFFE_PN0P_} Q]
set current_extra [eco_pin_net {u_compare/current_extra$_SDFFE_PP0P_} Q]
set free [eco_new_net u_compare/eco_free]
set hand_over [eco_new_net u_compare/eco_hand_over]
set next_lane [eco_new_net u_compare/eco_next_lane]
eco_cell sg13g2_nor2_1 u_compare/eco_free_nor $computing [list A $tail_valid B $current_extra Y $free]
eco_cell sg13g2_and2_1 u_compare/eco_hand_over_and $computing [list A $ready_q B $free X $hand_over]
eco_cell sg13g2_a21o_1 u_compare/eco_next_lane_a21o $computing \
  [list A1 $start_result A2 $skipping B1 $hand_over X $next_lane]

# Lane counter: the next count is formed from the count alone, and next_lane selects it
set lane_low_both [eco_new_net u_compare/eco_lane_low_both]
set lane_inc {}
foreach bit {0 1 2} { lappend lane_inc [eco_new_net u_compare/eco_lane_inc_$bit] }
eco_cell sg13g2_inv_1 u_compare/eco_lane_inc_inv_0 {u_compare/lane\[0\]$_DFFE_PN0P_} \
  [list A [lindex $lane_q 0] Y [lindex $lane_inc 0]]
eco_cell sg13g2_xor2_1 u_compare/eco_lane_inc_xor_1 {u_compare/lane\[1\]$_DFFE_PN0P_} \
  [list A [lindex $lane_q 1] B [lindex $lane_q 0] X [lindex $lane_inc 1]]
eco_cell sg13g2_and2_1 u_compare/eco_lane_low_and {u_compare/lane\[2\]$_DFFE_PN0P_} \
  [list A [lindex $lane_q 0] B [lindex $lane_q 1] X $lane_low_both]
eco_cell sg13g2_xor2_1 u_compare/eco_lane_inc_xor_2 {u_compare/lane\[2\]$_DFFE_PN0P_} \
  [list A [lindex $lane_q 2] B $lane_low_both X [lindex $lane_inc 2]]
foreach bit {0 1 2} {
  set flop "u_compare/lane\\\[$bit\\\]\$_DFFE_PN0P_"
  set inst [[ord::get_db_block] findInst $flop]
  set new_d [eco_new_net u_compare/eco_lane_d_$bit]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $new_d
  eco_cell sg13g2_mux2_1 u_compare/eco_lane_mux_$bit $flop \
    [list A0 [lindex $lane_q $bit] A1 [lindex $lane_inc $bit] S $next_lane X $new_d]
}

# skipping <= next_lane ? (lane != 7 && (skipping || word_last)) : skipping
set not_last_lane [eco_new_net u_compare/eco_not_last_lane]
set carry_on [eco_new_net u_compare/eco_carry_on]
set skipping_next [eco_new_net u_compare/eco_skipping_next]
eco_cell sg13g2_nand3_1 u_compare/eco_not_last_nand $computing \
  [list A [lindex $lane_q 0] B [lindex $lane_q 1] C [lindex $lane_q 2] Y $not_last_lane]
eco_cell sg13g2_or2_1 u_compare/eco_carry_on_or $computing [list A $skipping B [eco_net u_output.word_last] X $carry_on]
eco_cell sg13g2_and2_1 u_compare/eco_skipping_next_and $computing [list A $not_last_lane B $carry_on X $skipping_next]
eco_cell sg13g2_mux2_1 u_compare/eco_skipping_mux $computing [list A0 $skipping A1 $skipping_next S $next_lane X $skipping_d]

# The flop joins the chain just ahead of computing
set computing_inst [[ord::get_db_block] findInst $computing]
set chain_in [eco_pin_net $computing SCD]
[$computing_inst findITerm SCD] disconnect
[$computing_inst findITerm SCD] connect $skipping
eco_cell sg13g2_sdfrbpq_1 {u_compare/skipping$_DFF_PN0_} $computing \
  [list D $skipping_d Q $skipping SCD $chain_in SCE [eco_pin_net $computing SCE] \
     RESET_B [eco_pin_net $computing RESET_B] CLK [eco_pin_net $computing CLK]]

# computing and ready load nothing on a skipped lane
foreach flop [list $computing $ready] name {computing ready} {
  set inst [[ord::get_db_block] findInst $flop]
  set old_d [[$inst findITerm D] getNet]
  set new_d [eco_new_net u_compare/eco_${name}_d]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $new_d
  eco_cell sg13g2_and2_1 u_compare/eco_${name}_and $flop [list A $old_d B $skip_n X $new_d]
}

# Gates left without loads
set swept 1
set removed 0
while {$swept} {
  set swept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match *df* [$master getName]] || [string match *tie* [$master getName]]} continue
    if {[dict exists $eco_kept [$inst getName]]} continue
    set loaded [expr {![eco_unloaded $inst]}]
    if {!$loaded} {
      odb::dbInst_destroy $inst
      incr removed
      set swept 1
    }
  }
}
puts "ECO: $eco_cells cells added, $removed cells without loads removed"

# Clock and supplies of the new cells
global_connect

# Chain report of the revision: the new flop sits ahead of computing
set base_report [file join [file dirname $route_in] .. reports scan_chains.txt]
set in [open $base_report]
set lines [split [string trimright [read $in] \n] \n]
close $in
set chain_start 0
set out_lines {}
foreach line $lines {
  if {[string match "chain *" $line]} { set chain_start [llength $out_lines] }
  if {[string trim $line] eq $computing} {
    set header [lindex $out_lines $chain_start]
    lset out_lines $chain_start [lreplace $header 5 5 [expr {[lindex $header 5] + 1}]]
    lappend out_lines "  u_compare/skipping\$_DFF_PN0_"
  }
  lappend out_lines $line
}
set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $out [join $out_lines \n]
close $out

# Nets that gained pins lose their extraction
# The repair reads the base's extraction after this change. A net that now reaches a new pin keeps
# only its old wires there, so the new pin would be timed as if it sat on the driver: in run 7 the
# first round read the upper half's take nets as met, and once routed they carried 5.35 ns of
# slew. Such nets are taken out of both corners' parasitics files, so the repair times them by
# their placement, as it does the new nets. Nets that only lost pins keep their extraction.
set gained {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![info exists net_pins($name)]} continue
  foreach iterm [$net getITerms] {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {[lsearch -exact $net_pins($name) $pin] < 0} {
      lappend gained [string map {\\ {}} $name]
      break
    }
  }
}
proc eco_drop_nets {spef names} {
  set drop [dict create]
  foreach name $names { dict set drop $name 1 }
  set in [open $spef r]
  set out [open $spef.eco w]
  set indices [dict create]
  set section ""
  set skipping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$skipping} {
      if {[string match {\*END*} $line]} { set skipping 0 }
      continue
    }
    if {[string match {\*[A-Z]*} $line]} { set section [lindex [split $line] 0] }
    if {$section eq "*NAME_MAP" && [string match {\*[0-9]*} $line]} {
      if {[dict exists $drop [string map {\\ {}} [lindex [split $line] 1]]]} {
        dict set indices [lindex [split $line] 0] 1
      }
    } elseif {$section eq "*D_NET" && [dict exists $indices [lindex [split $line] 1]]} {
      set skipping 1
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$dropped == 0 || $dropped != [dict size $indices]} {
    error "ECO: $dropped of [dict size $indices] mapped nets dropped from $spef ([llength $names] gained pins)"
  }
  file rename -force $spef.eco $spef
  return $dropped
}
foreach corner {slow fast} {
  set dropped [eco_drop_nets $::env(RESULTS_DIR)/repair_$corner.spef $gained]
}
puts "ECO: [llength $gained] nets gained pins, $dropped of them lose their extraction"
