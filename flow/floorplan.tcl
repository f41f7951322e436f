source flow/settings.tcl
source flow/units.tcl
source flow/scan_map.tcl
set_thread_count $threads
set utilization [env_or UTILIZATION $utilization]

read_views
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

# macros by role
proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {/ . \\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "floorplan: expected one macro matching $pattern, found [llength $found]"
    exit 1
  }
  return [lindex $found 0]
}

set bank0 [find_macro u_chan.*u_bank0.u_ram]
set bank1 [find_macro u_chan.*u_bank1.u_ram]
set twiddle [find_macro u_chan.*u_twiddle.u_ram]
set power [find_macro u_det.*u_power.u_ram]
set cand [find_macro u_det.*u_cand.u_ram]
set buffers {}
for {set i 0} {$i < $lanes} {incr i} {
  lappend buffers [find_macro "g_lane\\\[$i\\\].u_lane.*u_buffer.u_ram"]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != $lanes + 5} {
  puts "floorplan: netlist has $macro_count macros, LANES=$lanes needs [expr {$lanes + 5}]"
  exit 1
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# areas, flip-flops counted as their scan equivalents
array set scan_area_of {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set name [$master getName]
  if {![info exists scan_area_of($name)]} {
    set scan [scan_equivalent $master]
    if {$scan eq ""} {
      set scan $master
    }
    set scan_area_of($name) [expr {[um [$scan getWidth]] * [um [$scan getHeight]]}]
  }
}
set counts [label_units $block]
unit_areas $block

set cell_area 0.0
foreach unit [array names unit_area] {
  set cell_area [expr {$cell_area + $unit_area($unit)}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [macro_width $inst] * [macro_height $inst]}]
  }
}

# outline
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set core_site $found
  }
}
set row_height [um [$core_site getHeight]]
set site_width [um [$core_site getWidth]]
set column_inset [snap $column_inset $site_width]
if {$frozen_core ne "derive"} {
  lassign $frozen_core core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set x0 $core_margin_x
set y0 $core_margin_y

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 [expr {$x0 + $core_width}] [expr {$y0 + $core_height}]]
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# region contents
proc area_of {units} {
  set sum 0.0
  foreach unit $units {
    if {[info exists ::unit_area($unit)]} {
      set sum [expr {$sum + $::unit_area($unit)}]
    }
  }
  return $sum
}

set lane_units {}
for {set i 0} {$i < $lanes} {incr i} {
  lappend lane_units lane$i
}
set band_units {bus sched bch rec}
set west_units {smp_in chan det ring west}
set columns [expr {($lanes + 1) / 2}]
set north_buffers [lrange $buffers 0 [expr {$columns - 1}]]
set south_buffers [lrange $buffers $columns end]

# a row of macros along one edge, first the detector macro (near the region boundary when
# pulled, else at the start), then the lane buffers near their column centres
proc place_row {start pull first rest ideals} {
  set widths [list [macro_width $first]]
  foreach inst $rest {
    lappend widths [macro_width $inst]
  }
  set need [expr {$start + [::tcl::mathop::+ {*}$widths] + $::halo * [llength $rest]}]
  if {$need > $::core_width} {
    return [list $need {}]
  }
  set slack [expr {$::core_width - $need}]
  set first_x [snap $start $::site_width]
  if {$pull} {
    set first_x [snap [expr {min(max($start, $::boundary - [lindex $widths 0] / 2), $start + $slack)}] $::site_width]
  }
  set xs [list $first_x]
  set x [expr {$first_x + [lindex $widths 0] + $::halo}]
  foreach inst $rest ideal $ideals {
    set x [snap [expr {max($x, $ideal)}] $::site_width]
    lappend xs $x
    set x [expr {$x + [macro_width $inst] + $::halo}]
  }

  # a strip too narrow for rows is not left between the last macro and the east edge
  if {$::core_width - [lindex $xs end] - [lindex $widths end] < $::halo + $::strap_pitch_tm1 + $::strap_width_tm1} {
    lset xs end [expr {$::core_width - [lindex $widths end]}]
  }
  set limit $::core_width
  for {set i [expr {[llength $xs] - 1}]} {$i > 0} {incr i -1} {
    set width [lindex $widths $i]
    lset xs $i [snap_down [expr {min([lindex $xs $i], $limit - $width)}] $::site_width]
    set limit [expr {[lindex $xs $i] - $::halo}]
  }
  return [list $need $xs]
}

proc free_area {box} {
  lassign $box rx1 ry1 rx2 ry2
  set free [expr {($rx2 - $rx1) * ($ry2 - $ry1)}]
  foreach item $::planned {
    lassign $item inst x y
    set mx1 [expr {max($rx1, $x - $::halo)}]
    set my1 [expr {max($ry1, $y - $::halo)}]
    set mx2 [expr {min($rx2, $x + [macro_width $inst] + $::halo)}]
    set my2 [expr {min($ry2, $y + [macro_height $inst] + $::halo)}]
    if {$mx2 > $mx1 && $my2 > $my1} {
      set free [expr {$free - ($mx2 - $mx1) * ($my2 - $my1)}]
    }
  }
  return $free
}

proc plan {boundary} {
  set ::boundary $boundary
  set east_width [expr {$::core_width - $boundary}]
  set band_height [expr {max($::min_band_height, [area_of $::band_units] / $::band_utilization / $east_width)}]
  set ::band_low [snap_down [expr {($::core_height - $band_height) / 2}] $::row_height]
  set ::band_high [snap [expr {($::core_height + $band_height) / 2}] $::row_height]
  set column_width [expr {$east_width / $::columns}]
  set ideals {}
  for {set j 0} {$j < $::columns} {incr j} {
    lappend ideals [expr {$boundary + ($j + 0.5) * $column_width - [macro_width [lindex $::buffers 0]] / 2}]
  }
  lassign [place_row $::column_inset 0 $::power $::north_buffers $ideals] ::north_need ::north_xs
  lassign [place_row $::corner_clearance 1 $::cand $::south_buffers \
    [lrange $ideals 0 [expr {[llength $::south_buffers] - 1}]]] ::south_need ::south_xs
  if {$::north_xs eq {} || $::south_xs eq {}} {
    return {}
  }

  # channelizer column on the west edge
  set chan_gap [expr {max(2 * $::halo, [area_of chan] / $::utilization / $boundary)}]
  set ::bank0_y [snap_down [expr {$::core_height - [macro_height $::power] - $::chan_column_gap - [macro_height $::bank0]}] $::track_pitch_y]
  set ::bank1_y [snap_down [expr {$::bank0_y - $chan_gap - [macro_height $::bank1]}] $::track_pitch_y]
  set ::twiddle_y [snap_down [expr {$::bank1_y - 2 * $::halo - [macro_height $::twiddle]}] $::track_pitch_y]

  set ::planned {}
  lappend ::planned [list $::power [lindex $::north_xs 0] [expr {$::core_height - [macro_height $::power]}] R0]
  foreach inst $::north_buffers x [lrange $::north_xs 1 end] {
    lappend ::planned [list $inst $x [expr {$::core_height - [macro_height $inst]}] R0]
  }
  lappend ::planned [list $::cand [lindex $::south_xs 0] 0 MX]
  foreach inst $::south_buffers x [lrange $::south_xs 1 end] {
    lappend ::planned [list $inst $x 0 MX]
  }
  lappend ::planned [list $::bank0 $::column_inset $::bank0_y R0]
  lappend ::planned [list $::bank1 $::column_inset $::bank1_y MX]
  lappend ::planned [list $::twiddle $::column_inset $::twiddle_y R0]

  # lane columns of each row hold equal free area
  set ::regions {}
  lappend ::regions west [list $::west_units [list 0 0 $boundary $::core_height]]
  set rows [list 0 $::columns $::band_high $::core_height $::columns [expr {$::lanes - $::columns}] 0 $::band_low]
  foreach {first count low high} $rows {
    set total [free_area [list $boundary $low $::core_width $high]]
    set left $boundary
    for {set j 0} {$j < $count} {incr j} {
      set right $::core_width
      if {$j < $count - 1} {
        set target [expr {$total * ($j + 1) / $count}]
        set lo $left
        set hi $::core_width
        for {set step 0} {$step < 25} {incr step} {
          set mid [expr {($lo + $hi) / 2}]
          if {[free_area [list $boundary $low $mid $high]] < $target} {
            set lo $mid
          } else {
            set hi $mid
          }
        }
        set right [snap_down $lo $::site_width]
      }
      lappend ::regions lane[expr {$first + $j}] [list lane[expr {$first + $j}] [list $left $low $right $high]]
      set left $right
    }
  }
  lappend ::regions band [list $::band_units [list $boundary $::band_low $::core_width $::band_high]]

  # guides: the band is shared in order of area between the scheduler where the
  # regions meet, the lane bus, and the decoder and record output at the east end
  set band_area [area_of $::band_units]
  set sched_end [expr {$boundary + ($::core_width - $boundary) * [area_of sched] / $band_area}]
  set bus_end [expr {$sched_end + ($::core_width - $boundary) * [area_of bus] / $band_area}]
  set ::guides [list \
    west $::west_units [list 0 0 $boundary $::core_height] \
    sched sched [list $boundary $::band_low $sched_end $::band_high] \
    bus bus [list $sched_end $::band_low $bus_end $::band_high] \
    tail {bch rec} [list $bus_end $::band_low $::core_width $::band_high]]
  foreach {name spec} $::regions {
    if {[string match lane* $name]} {
      lappend ::guides $name {*}$spec
    }
  }

  set west_free [free_area [list 0 0 $boundary $::core_height]]
  set east_free [free_area [list $boundary 0 $::core_width $::core_height]]
  return [list [expr {[area_of $::west_units] / $west_free}] \
    [expr {([area_of $::lane_units] + [area_of $::band_units]) / $east_free}]]
}

# boundary where the west region and the lanes come out equally full
set failures {}
set low [expr {$column_inset + [macro_width $bank0] + $halo}]
set high [expr {$core_width / 2}]
if {[plan $low] eq {}} {
  lappend failures [format "north edge needs %.1f um and south edge %.1f um for their macros with %.0f um halos, the core is %.1f um wide" \
    $north_need $south_need $halo $core_width]
} else {
  for {set step 0} {$step < 30} {incr step} {
    set middle [expr {($low + $high) / 2}]
    lassign [plan $middle] west_fill east_fill
    if {$west_fill > $east_fill} {
      set low $middle
    } else {
      set high $middle
    }
  }
  lassign [plan [snap_down $low $site_width]] west_fill east_fill
  set west_pins [llength [concat [get_ports rst_n] [get_ports smp_*] [get_ports time_count*]]]
  set west_pin_span [expr {$west_pins * $pin_min_distance * $track_pitch_y}]
  set west_pin_low $corner_clearance
  set west_pin_high [expr {$twiddle_y - $halo}]
  if {$west_pin_high - $west_pin_low < $west_pin_span} {
    lappend failures [format "west edge below the channelizer column has %.1f um, %d pins need %.1f um" \
      [expr {$west_pin_high - $west_pin_low}] $west_pins $west_pin_span]
  }
  if {$twiddle_y < [macro_height $cand] + $halo + $corner_clearance} {
    lappend failures [format "channelizer column reaches %.1f um from the south edge" $twiddle_y]
  }
}

set file [open $reports/floorplan.rpt w]
proc report {file line} {
  puts $file $line
  puts $line
}
report $file "cells $counts (named, traced, left over)"
report $file [format "standard cells %.0f um2 with scan flip-flops, macros %.0f um2, utilization %.3f" \
  $cell_area $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
report $file [format "core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um (%.3f mm2)" \
  $core_width $core_height [expr {$core_width * $core_height * 1e-6}] \
  $die_width $die_height [expr {$die_width * $die_height * 1e-6}]]

if {[llength $failures] > 0} {
  report $file "lanes $lanes"
  foreach failure $failures {
    report $file "FIT FAILED: $failure"
  }
  close $file
  exit 1
}

report $file [format "lanes %d in %d columns, west region %.1f um wide, band %.2f to %.2f um" \
  $lanes $columns $boundary $band_low $band_high]
report $file [format "north edge uses %.1f um, south edge %.1f um of %.1f um" $north_need $south_need $core_width]

# place macros
foreach item $planned {
  lassign $item inst x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round(($x0 + $x) * $dbu)}] [expr {round(($y0 + $y) * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  report $file [format "macro %-40s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# row pieces that no pair of top straps crosses would be left unpowered
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$strap_pitch_tm1 + $strap_width_tm1}]

# regions
set file_regions [open $out/regions.tcl w]
puts $file_regions "set regions {$regions}"
puts $file_regions "set guides {$guides}"
puts $file_regions "set core_origin {$x0 $y0}"
close $file_regions

foreach {name spec} $regions {
  lassign $spec units box
  set free [free_area $box]
  report $file [format "region %-6s %8.1f %8.1f %8.1f %8.1f cells %8.0f um2 free %8.0f um2 planned %5.1f %%" \
    $name {*}$box [area_of $units] $free [expr {100.0 * [area_of $units] / $free}]]
}

# pins
set core_top [expr {$y0 + $core_height}]
set east_low [expr {$y0 + [macro_height [lindex $buffers 0]] + $halo}]
set east_high [expr {$core_top - [macro_height [lindex $buffers 0]] - $halo}]
set_io_pin_constraint -pin_names [concat [get_ports rst_n] [get_ports smp_*] [get_ports time_count*]] \
  -region left:[expr {$y0 + $west_pin_low}]-[expr {$y0 + $west_pin_high}]
set_io_pin_constraint -pin_names [get_ports rec_*] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [concat [get_ports ring_*]] \
  -region top:$x0-[expr {$x0 + [lindex $north_xs 0] - $site_width}]
set_io_pin_constraint -pin_names [concat [get_ports scan_*] [get_ports test_mode]] \
  -region bottom:$x0-[expr {$x0 + [lindex $south_xs 0] - $site_width}]
place_pin -pin_name clk -layer $pin_layer_hor -location [list 0 [expr {$y0 + $halo / 2}]] -force_to_die_boundary
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance $pin_min_distance -min_distance_in_tracks

close $file
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
