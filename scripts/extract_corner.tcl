# Extraction at one corner, scaled as sign-off scales it
# extract_corner <slow|typ|fast> extracts the routed database with the platform's rules and the
# kit's via resistances, scales capacitance by 1.12 at slow and 0.88 at fast, and reads the
# result back. It returns the number of unannotated drivers and of all drivers.

proc extract_corner {corner} {
  set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  dict for {layer ohms} $cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

  # The extraction reaches the timer only through a SPEF
  set channel [file tempfile spef_file .spef]
  close $channel
  write_spef $spef_file
  set channel [open $spef_file]
  set spef [read $channel]
  close $channel
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  if {![regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $scale PF" spef]} {
    file delete $spef_file
    error "no C_UNIT line in the extracted SPEF"
  }
  set channel [open $spef_file w]
  puts -nonewline $channel $spef
  close $channel

  with_output_to_variable annotation { report_parasitic_annotation }
  regexp {Found ([0-9]+) unannotated drivers} $annotation -> drivers
  read_spef $spef_file
  file delete $spef_file
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![info exists drivers] || ![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report: $annotation"
  }
  return [list $unannotated $drivers]
}
