# Far clock loads
# An H-tree leaf can drive registers several hundred um away (the channel C address registers
# sat 480 um below theirs in run 3, with 360 ps of clock slew). Loads farther than 200 um from
# their driver are moved to a buffer of their own at their centre, eight at most to a buffer.
# They are grouped by 150 um tiles first: a net's far loads can lie on both sides of its driver,
# and one buffer between two such clusters left 600 um of wire on each side (291 ps of clock
# slew at the typical corner in run 7's first build).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {200 * $dbu}]
set tile [expr {150 * $dbu}]
set branch 0
set clock_pins [get_pins -hierarchical -quiet {*/CLK */A_CLK */B_CLK}]

# Nets in name order
# A net's handle is its address, so sorting handles gave a new order, new buffer names and a new
# layout from one run to the next. Unconnected clock pins give NULL.
set clock_nets [dict create]
foreach net [get_nets -quiet -of_objects $clock_pins] {
  if {$net ne "NULL"} { dict set clock_nets [get_full_name $net] $net }
}
foreach net_name [lsort [dict keys $clock_nets]] {
  set net [dict get $clock_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set tiles [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y $pin [get_full_name $pin]]
    }
  }
  foreach key [lsort [dict keys $tiles]] {
    set far_loads [lsort -integer -index 0 [lsort -index 3 [dict get $tiles $key]]]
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
}
puts "post-CTS: $branch buffers for clock loads farther than 200 um from their driver"

# Early leaves
# The tree is built without insertion-delay balancing, which saves the 156 delay buffers that ran
# while the block idled in run 3, so registers behind the root gates are clocked about 1.9 ns
# after the free-running ones and the local gates. Each tree leaf whose registers (through any
# local gate) arrive more than 0.25 ns before the clock's mean gets one delay cell ahead of its
# buffer in each of two passes, about 0.6 ns (dlygate4sd3) or 0.3 ns (dlygate4sd1) at the slow
# corner. Run r09 has 591 such cells, 148 of them ahead of the gates, which run while the block
# idles: far cheaper than a balanced tree of buffers.
if {![info exists ::env(ASD_LEAF_DELAY)] || $::env(ASD_LEAF_DELAY)} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  proc register_arrivals {net} {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set port [get_property $pin lib_pin_name]
      if {[string match sg13g2_slgcp* $master] || [string match sg13g2_buf* $master]} {
        set out [get_pins -of_objects $cell -filter "direction == output"]
        lappend arrivals {*}[register_arrivals [get_nets -of_objects $out]]
      } elseif {$port eq "CLK" && [string match sg13g2_*df* $master]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    return $arrivals
  }

  proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
  }

  proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { return "" }
    return [get_property $clocks name]
  }

  # One delay cell ahead of one clock pin, a pass
  # Each pass puts at most one cell ahead of a pin, the longer one for a deficit of 0.5 ns or
  # more, so two passes give a leaf at most about 1.1 ns. Runs 4 to 7 built their trees so: the
  # step meant to chain cells for the whole deficit, but insert_buffer ignores the names given
  # for a single load and the chain stopped after its first cell. Chaining them in full would add
  # about 600 cells that switch at every clock edge, against the idle power target.
  proc delay_chain {pin deficit} {
    set master [expr {$deficit >= 0.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    if {$deficit < 0.2} return
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $master \
      -buffer_name clkdly_$::delay_cells -net_name clknet_dly_$::delay_cells
    incr ::delay_cells
  }

  set ::delay_cells 0
  foreach clock {clk hclk} {
    set all_arrivals {}
    foreach pin [get_pins -quiet -hierarchical */CLK] {
      if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]
          && [clock_of $pin] eq $clock} {
        lappend all_arrivals [get_property $pin arrival_max_rise]
      }
    }
    set target [mean $all_arrivals]

    # Two passes, so that the second trims what the first left
    for {set pass 0} {$pass < 2} {incr pass} {
      foreach cell [get_cells -quiet -hierarchical clkbuf_*] {
        set in_pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[clock_of $in_pin] ne $clock} continue
        set out_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set sinks {}
        set leaf 1
        foreach load [get_pins -quiet -of_objects $out_net -filter "direction == input"] {
          if {[string match sg13g2_buf* [get_property [get_cells -of_objects $load] ref_name]]} {
            set leaf 0
          } else {
            lappend sinks $load
          }
        }

        # A leaf whose sinks arrive together is delayed as a whole, other sinks one by one
        set arrivals [register_arrivals $out_net]
        if {[llength $arrivals] > 0} {
          set arrivals [lsort -real $arrivals]
          set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
        }
        if {$leaf && [llength $arrivals] > 0 && $spread < 0.3} {
          if {$target - [mean $arrivals] > 0.25} {
            delay_chain $in_pin [expr {$target - [mean $arrivals]}]
          }
        } else {
          foreach sink $sinks {
            set master [get_property [get_cells -of_objects $sink] ref_name]
            if {[string match sg13g2_slgcp* $master]} {
              set out [get_pins -of_objects [get_cells -of_objects $sink] -filter "direction == output"]
              set arrivals [register_arrivals [get_nets -of_objects $out]]
            } elseif {[string match sg13g2_*df* $master]} {
              set arrivals [list [get_property $sink arrival_max_rise]]
            } else {
              continue
            }
            if {[llength $arrivals] > 0 && $target - [mean $arrivals] > 0.25} {
              delay_chain $sink [expr {$target - [mean $arrivals]}]
            }
          }
        }
      }
    }
    puts [format "post-CTS: %s mean register arrival %.3f ns" $clock $target]
  }
  puts "post-CTS: $::delay_cells delay cells ahead of early leaves"
}

# Port budgets follow the built tree
# The SDC is read again once the tree exists, so that at_mean_arrival gives each port its
# reference register, then setup and hold are repaired and the cells legalized.
set ::clock_tree_built 1
read_sdc $::env(ASD_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Antenna diodes at the macros, ahead of global routing
source $::env(ASD_ROOT)/flow/diodes.tcl
