# a minimum-width wire of a net of its own on every reserved track from low to high (um), each
# from x1 to x2 and offset up by shift (database units) where the block sits inside a top
proc reserved_wires {block half low high x1 x2 {shift 0}} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $::reserved_layer]
  set swire [odb::dbSWire_create [odb::dbNet_create $block reserved_probe] ROUTED]
  set wires 0
  foreach y [reserved_track_ys $low $high] {
    set center [expr {round($y * $dbu) + $shift}]
    odb::dbSBox_create $swire $layer $x1 [expr {$center - $half}] $x2 [expr {$center + $half}] STRIPE
    incr wires
  }
  return $wires
}
