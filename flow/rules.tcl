source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef

file mkdir $rules_dir
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# padded masters
set padded {}
set summary {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
    if {$count >= $pad_min_signal_pins} {
      lappend padded [$master getName]
      lappend summary "[$master getName] $count"
    }
  }
}
set padded [lsort $padded]
if {[llength $padded] == 0} {
  puts "rules: no master has $pad_min_signal_pins or more signal pins, the cell LEF was not read"
  exit 1
}
set file [open $rules_dir/padding.tcl w]
puts $file "set padded_masters {$padded}"
puts $file "set_placement_padding -masters \$padded_masters -left $pad_sites -right $pad_sites"
close $file

# reserved tracks
set layer [$tech findLayer $reserved_layer]
if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
  puts "rules: $reserved_layer is missing or not horizontal in $tech_lef"
  exit 1
}
set pitch [expr {[$layer getPitchY] / double($dbu)}]
set offset [expr {[$layer getOffset] / double($dbu)}]
set width [expr {[$layer getWidth] / double($dbu)}]
set file [open $rules_dir/reserved_tracks.tcl w]
puts $file "set reserved_layer $reserved_layer"
puts $file "set reserved_pitch $pitch"
puts $file "set reserved_offset $offset"
puts $file "set reserved_every $reserved_every"
puts $file "set reserved_phase $reserved_phase"
puts $file "set reserved_width $width"
puts $file {
proc reserved_track_ys {ylo yhi} {
  set step [expr {$::reserved_pitch * $::reserved_every}]
  set first [expr {$::reserved_offset + $::reserved_phase * $::reserved_pitch}]
  set index [expr {int(ceil(($ylo - $first) / $step - 1e-9))}]
  set ys {}
  for {set y [expr {$first + $index * $step}]} {$y <= $yhi + 1e-9} {set y [expr {$y + $step}]} {
    lappend ys [format %.3f $y]
  }
  return $ys
}

proc reserve_tracks {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $::reserved_layer]
  set half [expr {round($::reserved_width * $dbu / 2.0)}]
  set count 0
  foreach y [reserved_track_ys [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] {
    set center [expr {round($y * $dbu)}]
    odb::dbObstruction_create $block $layer [$die xMin] [expr {$center - $half}] [$die xMax] [expr {$center + $half}]
    incr count
  }
  return $count
}

proc reserved_shapes {block} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $::reserved_layer]
  set dbu [$tech getDbUnitsPerMicron]
  set half [expr {round($::reserved_width * $dbu / 2.0)}]
  set step [expr {round($::reserved_pitch * $::reserved_every * $dbu)}]
  set first [expr {round(($::reserved_offset + $::reserved_phase * $::reserved_pitch) * $dbu)}]
  set spans {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          foreach part [$via getBoxes] {
            if {[$part getTechLayer] eq $layer} {
              lappend spans [list [$net getName] [expr {$center + [$part yMin]}] [expr {$center + [$part yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend spans [list [$net getName] [$box yMin] [$box yMax]]
        }
      }
    }
    # routed vias count by their whole outline, which holds their pad on the layer
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set itr [odb::new_dbWireShapeItr]
      set shape [odb::new_dbShape]
      odb::dbWireShapeItr_begin $itr $wire
      while {[odb::dbWireShapeItr_next $itr $shape]} {
        if {[odb::dbShape_isVia $shape]} {
          set via [odb::dbShape_getTechVia $shape]
          if {$via eq "NULL"} {
            set via [odb::dbShape_getVia $shape]
          }
          if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} {
            continue
          }
        } elseif {[odb::dbShape_getTechLayer $shape] ne $layer} {
          continue
        }
        lappend spans [list [$net getName] [odb::dbShape_yMin $shape] [odb::dbShape_yMax $shape]]
      }
      odb::delete_dbShape $shape
      odb::delete_dbWireShapeItr $itr
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend spans [list [$bterm getName] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set hits {}
  foreach span $spans {
    lassign $span name low high
    set index [expr {int(ceil(double($low - $half - $first) / $step))}]
    if {$first + $index * $step - $half < $high} {
      lappend hits $span
    }
  }
  return [list [llength $spans] $hits]
}}
close $file

# routing layers
set file [open $rules_dir/routing_layers.tcl w]
puts $file "set signal_top_layer $signal_top_layer"
puts $file "set clock_trunk_layers $clock_trunk_layers"
puts $file "set_routing_layers -signal $signal_layers -clock $clock_trunk_layers"
close $file

set file [open $rules_dir/rules.rpt w]
puts $file "technology $tech_lef"
puts $file "cells $cell_lef"
puts $file "padded masters ([llength $padded], $pad_sites site each side):"
foreach line $summary {
  puts $file "  $line"
}
puts $file "reserved tracks: $reserved_layer, every $reserved_every of pitch $pitch from $offset, width $width"
puts $file "signal layers $signal_layers, clock trunk layers $clock_trunk_layers"
close $file
puts "rules: [llength $padded] padded masters, $reserved_layer every $reserved_every x $pitch um reserved"
