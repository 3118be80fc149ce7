# Clock network classes of every instance, from the clock ports down to the register clock pins
# write_clock_classes <block> <file> writes one line an instance: power_cell_<id> <class>, with
# the classes ahead_buffer, clock_gate, gated_buffer, delay_cell_ahead, delay_cell_gated,
# free_flop, gated_flop, macro and logic. Physical-only cells are left out.

proc write_clock_classes {block file} {
  set class [dict create]
  set todo {}
  foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no clock port $port" }
    lappend todo [list [$bterm getNet] 0]
  }

  # Walk through buffers, delay cells and clock gates
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item net gated
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set key power_cell_[$inst getId]
      if {[$inst isBlock]} {
        dict set class $key macro
      } elseif {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]
                && ![string match sg13g2_dlygate* $master]} {
        dict set class $key [expr {$gated ? "gated_flop" : "free_flop"}]
      } else {
        if {[string match sg13g2_*lgcp* $master]} {
          if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
          dict set class $key clock_gate
          set next 1
        } elseif {[string match sg13g2_dlygate* $master] || [string match sg13g2_dlyb* $master]} {
          dict set class $key [expr {$gated ? "delay_cell_gated" : "delay_cell_ahead"}]
          set next $gated
        } else {
          dict set class $key [expr {$gated ? "gated_buffer" : "ahead_buffer"}]
          set next $gated
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [list [$out getNet] $next] }
        }
      }
    }
  }

  # Fillers, taps and end caps have no power and no class
  set channel [open $file w]
  foreach inst [$block getInsts] {
    set key power_cell_[$inst getId]
    if {[[$inst getMaster] getType] ni {CORE BLOCK}} continue
    if {[dict exists $class $key]} {
      puts $channel "$key [dict get $class $key]"
    } elseif {[$inst isBlock]} {
      puts $channel "$key macro"
    } else {
      puts $channel "$key logic"
    }
  }
  close $channel
}
