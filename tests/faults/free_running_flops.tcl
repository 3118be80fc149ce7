# Copy of a database with 2,000 flip-flops on the ungated core clock, each toggling every cycle
# CHECK_ODB=<database> FAULT_ODB=<copy> openroad -exit -no_init tests/faults/free_running_flops.tcl

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]

set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] fault_tie]
set high [odb::dbNet_create $block fault_high]
[$tie findITerm L_HI] connect $high
$tie setLocation $x $y
$tie setPlacementStatus PLACED

for {set i 0} {$i < 2000} {incr i} {
  set flop [odb::dbInst_create $block [$db findMaster sg13g2_dfrbp_1] fault_flop_$i]
  set feedback [odb::dbNet_create $block fault_toggle_$i]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm D] connect $feedback
  [$flop findITerm Q_N] connect $feedback
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
}
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
