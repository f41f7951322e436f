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
