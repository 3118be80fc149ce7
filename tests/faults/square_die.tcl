# Copy of a database with a square outline
# CHECK_ODB=<database> FAULT_ODB=<copy> openroad -exit -no_init tests/faults/square_die.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set side [expr {max([$die dx], [$die dy])}]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMin] + $side}] [expr {[$die yMin] + $side}]]
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
