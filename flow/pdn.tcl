source flow/settings.tcl
source $rules_dir/reserved_tracks.tcl
set_thread_count $threads

read_views
read_db $out/2_scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# metal5 straps sit on the middle free track of a reserved group, on a track
# that the same net's rail stacks land on, so that no landing of one net
# falls on a strap of the other
proc track_of {y} {
  return [expr {round(($y - $::reserved_offset) / $::reserved_pitch)}]
}

proc landing_track {rail_track} {
  set middle [expr {$::reserved_phase + $::reserved_every / 2}]
  set below [expr {$rail_track - (($rail_track - $middle) % $::reserved_every + $::reserved_every) % $::reserved_every}]
  set above [expr {$below + $::reserved_every}]
  if {$rail_track - $below < $above - $rail_track} {
    return $below
  }
  return $above
}

set row [lindex [$block getRows] 0]
foreach candidate [$block getRows] {
  if {[[$candidate getBBox] yMin] < [[$row getBBox] yMin]} {
    set row $candidate
  }
}
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
set rail_tracks [expr {round($row_height / $reserved_pitch)}]
set first_rail [track_of $core_y0]
set bottom_net [expr {[$row getOrient] eq "R0" ? "VSS" : "VDD"}]
set vdd_rail [expr {$bottom_net eq "VDD" ? $first_rail : $first_rail + $rail_tracks}]
set vss_rail [expr {$bottom_net eq "VSS" ? $first_rail : $first_rail + $rail_tracks}]
set net_period [expr {2 * $rail_tracks}]
set vdd_track [landing_track [expr {$vdd_rail + $net_period}]]
set vss_step [expr {round(double($vdd_track + $strap_period_m5 / 2 - $vss_rail) / $net_period)}]
set vss_track [landing_track [expr {$vss_rail + $vss_step * $net_period}]]
set vdd_center [expr {$reserved_offset + $vdd_track * $reserved_pitch}]
set vss_center [expr {$reserved_offset + $vss_track * $reserved_pitch}]
set strap_pitch_m5 [expr {$strap_period_m5 * $reserved_pitch}]

# grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 -nets VDD \
  -offset [expr {$vdd_center - $core_y0}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 -nets VSS \
  -offset [expr {$vss_center - $core_y0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1 -offset $strap_offset_tm1
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_.*} -halo $halo
add_pdn_connect -grid srams -layers {Metal4 Metal5}

# pdngen reports every rail as cut off, because the rails get their own stacks below
pdngen

# rail stacks
set via_names {Via1_XX Via2_XX Via3_XX Via4_XX TopVia1EWNS}
foreach name $via_names {
  set via($name) [$tech findVia $name]
  if {$via($name) eq "NULL"} {
    puts "pdn: via $name is missing from the technology LEF"
    exit 1
  }
}
foreach name {Metal2 Metal3 Metal4} {
  set metal($name) [$tech findLayer $name]
}

# the pads between the vias are drawn long enough for the layers' minimum area
set pad_half [expr {round(0.145 * $dbu)}]
set pad_long [expr {round(0.28 * $dbu)}]
set top_pad_half [expr {[[$via(TopVia1EWNS) getBBox] dy] / 2}]
set grid_x [expr {round($track_pitch_x * $dbu)}]
proc strap_distance {y center} {
  set offset [expr {fmod($y / double($::dbu) - $center + 100 * $::strap_pitch_m5, $::strap_pitch_m5)}]
  return [expr {min($offset, $::strap_pitch_m5 - $offset)}]
}

set stacks 0
set clashes {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rails {}
  set straps {}
  array unset own_strap
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "Metal1"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {$layer eq "TopMetal1"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      } elseif {$layer eq "Metal5"} {
        set own_strap([expr {([$box yMin] + [$box yMax]) / 2}]) 1
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set strap_index 0
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap center strap_low strap_high
    set skipped [expr {($strap_index + ($name eq "VSS")) % $rail_stack_every != 0}]
    incr strap_index
    if {$skipped} {
      continue
    }
    set x [expr {round(double($center) / $grid_x) * $grid_x}]
    foreach rail $rails {
      lassign $rail rail_low rail_high y
      if {$x - $pad_long < $rail_low || $x + $pad_long > $rail_high || $y < $strap_low || $y > $strap_high} {
        continue
      }
      set rail_track [track_of [expr {$y / double($dbu)}]]
      set track [landing_track $rail_track]
      set landing [expr {round(($reserved_offset + $track * $reserved_pitch) * $dbu)}]

      # at the ends of a strap the landing turns inward, so that the via's pad stays on the strap
      if {$landing + $top_pad_half > $strap_high} {
        set track [expr {$track - $reserved_every}]
      } elseif {$landing - $top_pad_half < $strap_low} {
        set track [expr {$track + $reserved_every}]
      }
      set landing [expr {round(($reserved_offset + $track * $reserved_pitch) * $dbu)}]
      foreach cut_name {Via1_XX Via2_XX Via3_XX} {
        odb::dbSBox_create $swire $via($cut_name) $x $y STRIPE
      }
      odb::dbSBox_create $swire $metal(Metal2) [expr {$x - $pad_half}] [expr {$y - $pad_long}] \
        [expr {$x + $pad_half}] [expr {$y + $pad_long}] STRIPE
      odb::dbSBox_create $swire $metal(Metal3) [expr {$x - $pad_long}] [expr {$y - $pad_half}] \
        [expr {$x + $pad_long}] [expr {$y + $pad_half}] STRIPE
      set jog_low [expr {min(min($y, $landing) - $pad_half, ($y + $landing) / 2 - $pad_long)}]
      set jog_high [expr {max(max($y, $landing) + $pad_half, ($y + $landing) / 2 + $pad_long)}]
      odb::dbSBox_create $swire $metal(Metal4) [expr {$x - $pad_half}] $jog_low [expr {$x + $pad_half}] $jog_high STRIPE
      odb::dbSBox_create $swire $via(Via4_XX) $x $landing STRIPE
      incr stacks

      # where the landing is on a strap of the same net, the strap's own vias reach TopMetal1
      if {![info exists own_strap($landing)]} {
        odb::dbSBox_create $swire $via(TopVia1EWNS) $x $landing STRIPE
      }
      if {[strap_distance $landing [expr {$name eq "VDD" ? $vss_center : $vdd_center}]] < $strap_width_m5} {
        lappend clashes "$name [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$landing / double($dbu)}]]"
      }
    }
  }
}

# sram supply pins reached by metal5 vias
array unset vias_at
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set cut [$box getTechVia]
      if {$cut eq "NULL"} {
        set cut [$box getBlockVia]
      }
      if {[[$cut getBottomLayer] getName] ne "Metal4"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend vias_at($name,[expr {$x / 10000}]) [list $x $y]
    }
  }
}
set sram_ports 0
set bare_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set origin [$inst getBBox]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_name [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set x1 [expr {[$origin xMin] + [$geometry xMin]}]
        set x2 [expr {[$origin xMin] + [$geometry xMax]}]
        if {[$inst getOrient] eq "MX"} {
          set y1 [expr {[$origin yMin] + $height - [$geometry yMax]}]
          set y2 [expr {[$origin yMin] + $height - [$geometry yMin]}]
        } else {
          set y1 [expr {[$origin yMin] + [$geometry yMin]}]
          set y2 [expr {[$origin yMin] + [$geometry yMax]}]
        }
        incr sram_ports
        set found 0
        for {set bin [expr {$x1 / 10000}]} {$bin <= $x2 / 10000 && !$found} {incr bin} {
          if {![info exists vias_at($net_name,$bin)]} {
            continue
          }
          foreach point $vias_at($net_name,$bin) {
            lassign $point x y
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
              set found 1
              break
            }
          }
        }
        if {!$found} {
          lappend bare_ports "[$inst getName]/[$mterm getName]"
        }
      }
    }
  }
}

# reserved tracks
set obstructions [reserve_tracks]
lassign [reserved_shapes $block] metal5_shapes reserved_hits

# checks
set file [open $reports/pdn.rpt w]
proc report {file line} {
  puts $file $line
  puts $line
}
report $file [format "metal5 straps: VDD on track %d (%.2f um), VSS on track %d (%.2f um), every %.2f um, %.2f um wide" \
  $vdd_track $vdd_center $vss_track $vss_center $strap_pitch_m5 $strap_width_m5]
report $file "rail stacks: $stacks, landing on a strap of the other net: [llength $clashes]"
foreach clash [lrange $clashes 0 9] {
  report $file "  clash: $clash"
}
report $file "sram supply pin shapes: $sram_ports, without a via from metal5: [llength $bare_ports]"
foreach port [lrange $bare_ports 0 19] {
  report $file "  no via: $port"
}
report $file "reserved track obstructions: $obstructions"
report $file "metal5 shapes: $metal5_shapes, on reserved tracks: [llength $reserved_hits]"
foreach hit [lrange $reserved_hits 0 19] {
  report $file "  on reserved track: $hit"
}
set failed 0
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name -floorplanning -error_file $reports/pdn_$name.rpt} result]} {
    report $file "check_power_grid $name: FAILED $result"
    set failed 1
  } else {
    report $file "check_power_grid $name: passed"
  }
}
set markers [drc_markers $reports/pdn_drc.rpt]
if {$markers < 0} {
  report $file "design rule check of the grid: no report written"
} else {
  report $file "design rule markers on the grid: $markers"
}
if {[llength $reserved_hits] > 0 || [llength $bare_ports] > 0 || [llength $clashes] > 0 || $markers != 0} {
  set failed 1
}
close $file
if {$failed} {
  puts "pdn: FAILED, see $reports/pdn.rpt"
  exit 1
}

write_db $out/3_pdn.odb
write_def $out/3_pdn.def
