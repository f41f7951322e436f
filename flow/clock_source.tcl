# the clock port that a clock pin traces back to through gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input ""
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      foreach name {CLK A} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} {
          set input $pin
          break
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# clock nets above the leaves: those that feed a clock buffer, inverter or gate
proc clock_cell {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *lgcp* $name]} {
    return 1
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc clock_trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [clock_cell [$iterm getInst]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
