# Copy of a database with chain 2 cut in the middle, where a flip-flop takes scan_en as its scan input
# CHECK_ODB=<database> FAULT_ODB=<copy> openroad -exit -no_init tests/faults/break_scan_chain.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Scan input fed by a net, through buffers and delay cells
proc next_scan_input {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  error "no scan input behind [$net getName]"
}

set net [[$block findBTerm {scan_in[2]}] getNet]
for {set flops 0} {$flops < 400} {incr flops} {
  set scan_input [next_scan_input $net]
  set net [[[$scan_input getInst] findITerm Q] getNet]
}
$scan_input disconnect
$scan_input connect [[$block findBTerm scan_en] getNet]
puts "chain 2 cut at [[$scan_input getInst] getName]"
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
