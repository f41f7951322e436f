set unit_prefixes {
  u_smp_in smp_in
  u_chan chan
  u_det det
  u_sched sched
  u_lane_bus bus
  u_bch bch
  u_rec rec
  u_ring ring
  u_ring_reset ring
  u_core_reset smp_in
}

proc unit_of_name {name} {
  set path [string map {/ . \\ {}} $name]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $path -> index]} {
    return lane$index
  }
  foreach {prefix unit} $::unit_prefixes {
    if {[string match $prefix.* $path]} {
      return $unit
    }
  }
  return ""
}

# cells that synthesis left without a unit path take the unit of the nearest
# named cell through the netlist, so wide nets such as resets are skipped
proc label_units {block {fanout_limit 40}} {
  array unset ::unit_of
  set queue {}
  foreach inst [$block getInsts] {
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
      set ::unit_of($inst) $unit
      lappend queue $inst
    }
  }
  set named [llength $queue]
  set head 0
  while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    set unit $::unit_of($inst)
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] > $fanout_limit} {
        continue
      }
      foreach other $iterms {
        set neighbour [$other getInst]
        if {![info exists ::unit_of($neighbour)]} {
          set ::unit_of($neighbour) $unit
          lappend queue $neighbour
        }
      }
    }
  }
  set unlabelled 0
  foreach inst [$block getInsts] {
    if {![info exists ::unit_of($inst)]} {
      set ::unit_of($inst) west
      incr unlabelled
    }
  }
  return [list $named [expr {[llength $queue] - $named}] $unlabelled]
}

proc unit_areas {block} {
  array unset ::unit_area
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set unit $::unit_of($inst)
    set area [expr {[$master getWidth] * double([$master getHeight]) * 1e-6}]
    if {[info exists ::scan_area_of([$master getName])]} {
      set area $::scan_area_of([$master getName])
    }
    if {![info exists ::unit_area($unit)]} {
      set ::unit_area($unit) 0.0
    }
    set ::unit_area($unit) [expr {$::unit_area($unit) + $area}]
  }
}
