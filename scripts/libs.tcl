# Liberty files of one corner (slow, typ or fast), as flow/config.mk names them for the flow
# The first is the standard-cell library, then the SRAM views. Reading fails on any error.
proc asd_libs {root corner} {
  set files [split [exec $root/scripts/libs.sh $corner] \n]
  if {[llength $files] < 2} { error "libs: [llength $files] Liberty files for the $corner corner" }
  return $files
}

proc asd_read_libs {root corner} {
  foreach file [asd_libs $root $corner] { read_liberty $file }
}
