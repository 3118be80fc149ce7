# Copy of a database with every clock gate removed and its loads moved to the gate's clock
# CHECK_ODB=<database> FAULT_ODB=<copy> openroad -exit -no_init tests/faults/remove_clock_gates.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} { $iterm connect $clock }
  }
  odb::dbInst_destroy $inst
}
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
