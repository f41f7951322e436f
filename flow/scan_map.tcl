proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

proc scan_equivalent {master} {
  set pins [signal_pins $master]
  if {"SCE" in $pins} {
    return ""
  }
  set wanted [lsort [concat $pins SCD SCE]]
  regexp {_(\d+)$} [$master getName] -> drive
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![$candidate isCore] || [signal_pins $candidate] ne $wanted} {
        continue
      }
      if {![string match *_$drive [$candidate getName]]} {
        continue
      }
      if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  return $best
}
