# Copy of a database in which one flip-flop has lost its clock
# CHECK_ODB=<database> FAULT_ODB=<copy> openroad -exit -no_init tests/faults/unclocked_flop.tcl

read_db $::env(CHECK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    puts "unclocked [$inst getName]"
    break
  }
}
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
