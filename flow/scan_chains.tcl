# Scan chains, stitched by placement

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set ahb_chains $::env(SCAN_HCLK_CHAINS)
set core_chains [expr {$chain_count - $ahb_chains}]

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# Position along a Hilbert curve of side 2^order that starts and ends on the bottom edge
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Scan flip-flops by clock port
set die [$block getDieArea]
set scale [expr {1023.0 / max([$die dx], [$die dy])}]
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan_chains.tcl: [$inst getName] is clocked from '$clock', neither clk nor hclk"
  }
  lassign [$inst getLocation] x y
  set key [hilbert_index 10 [expr {int(($x - [$die xMin]) * $scale)}] [expr {int(($y - [$die yMin]) * $scale)}]]
  dict lappend domains $clock [list $key $inst]
}

# Synchronizer first stages
# The wrappers sync_cell and reset_sync name their first stage stage1. Such a flip-flop must not
# end a chain, or it would drive the scan output as well as its second stage.
proc first_stage {inst} {
  return [string match {*stage1*} [$inst getName]]
}

# Cut each clock's order into balanced chains
# Chains 0 to 6 take the flip-flops on clk (gated branches included) and chain 7 those on hclk,
# so no chain crosses a clock. Cutting the Hilbert order into equal pieces keeps each chain in
# one region of the die and its hops short.
set chains {}
foreach {clock count} [list clk $core_chains hclk $ahb_chains] {
  set ordered [lmap entry [lsort -integer -index 0 [dict get $domains $clock]] {lindex $entry 1}]
  set total [llength $ordered]
  set start 0
  for {set c 0} {$c < $count} {incr c} {
    set end [expr {($total * ($c + 1)) / $count}]
    set chain [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0 && [first_stage [lindex $chain $k]]} {incr k -1} {}
    if {$k < 0} { error "scan_chains.tcl: chain $c on $clock holds only synchronizer first stages" }
    set last [lindex $chain $k]
    set chain [concat [lreplace $chain $k $k] [list $last]]
    lappend chains [list $clock $chain]
  }
}

# Stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set input [$block findBTerm "scan_in\[$index\]"]
  if {[$input getNet] eq "NULL"} {
    $input connect [odb::dbNet_create $block "scan_in_$index"]
  }
  set previous [$input getNet]
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
    }
    set previous [$q getNet]
  }

  # The scan output leaves its tie cell for the last flip-flop's output
  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }

  puts $report "chain $index clock $clock length [llength $chain]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  puts "scan chain $index on $clock: [llength $chain] flip-flops"
  incr index
}
close $report
