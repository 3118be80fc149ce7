# Share of flip-flops behind a clock gate
# CHECK_ODB=<database> openroad -exit -no_init scripts/gating_ratio.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Clock port and gate count behind a clock pin, through buffers, inverters and gates
proc trace_clock {iterm} {
  set gates 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list "" $gates] }
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gates] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" $gates] }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* { incr gates; set iterm [$inst findITerm CLK] }
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set iterm [$inst findITerm A] }
      default { return [list "" $gates] }
    }
  }
  return [list "" $gates]
}

set flops 0
set gated 0
set stray {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  incr flops
  lassign [trace_clock [$inst findITerm CLK]] port gates
  if {$port ni {clk hclk}} { lappend stray [$inst getName] }
  if {$gates > 0} { incr gated }
}

if {[llength $stray]} {
  puts "gating_ratio: [llength $stray] flip-flops not clocked from clk or hclk, first [lindex $stray 0]"
}
if {$flops == 0} {
  puts "gating_ratio FAIL: no flip-flops in $::env(CHECK_ODB)"
  exit 1
}
set ratio [expr {100.0 * $gated / $flops}]
set verdict [expr {$ratio >= 90.0 && [llength $stray] == 0 ? "PASS" : "FAIL"}]
puts [format "gating_ratio %s: %.1f%% of flip-flops gated (%d of %d), target at least 90%%" $verdict $ratio $gated $flops]
exit [expr {$verdict ne "PASS"}]
