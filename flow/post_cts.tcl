# Far clock loads
# An H-tree leaf can drive registers several hundred um away (the channel C address registers
# sat 480 um below theirs in run 3, with 360 ps of clock slew). Loads farther than 200 um from
# their driver are moved to a buffer of their own at their centre, eight at most to a buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {200 * $dbu}]
set branch 0
set clock_pins [get_pins -hierarchical -quiet {*/CLK */A_CLK */B_CLK}]
foreach net [lsort -unique [get_nets -quiet -of_objects $clock_pins]] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set far_loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far_loads [list $x $y $pin]
    }
  }
  set far_loads [lsort -integer -index 0 $far_loads]
  for {set first 0} {$first < [llength $far_loads]} {incr first 8} {
    set group [lrange $far_loads $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set count [llength $group]
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group {lindex $load 2}] \
      -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
      -buffer_name clkbuf_far_$branch -net_name clknet_far_$branch
    incr branch
  }
}
puts "post-CTS: $branch buffers for clock loads farther than 200 um from their driver"

# Port budgets follow the built tree
# The SDC is read again once the tree exists, so that at_mean_arrival gives each port its
# reference register, then setup and hold are repaired and the cells legalized.
set ::clock_tree_built 1
read_sdc $::env(ASD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
