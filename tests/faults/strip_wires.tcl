# Fault case: a routed database whose signal nets lost nine wires in ten, so that an extraction
# leaves most drivers without parasitics
# CHECK_ODB=<routed database> FAULT_ODB=<output> openroad -exit -no_init tests/faults/strip_wires.tcl
read_db $::env(CHECK_ODB)
set stripped 0
set index 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[incr index] % 10 != 0} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "strip_wires: wiring removed from $stripped nets"
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
