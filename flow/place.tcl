source flow/settings.tcl
source flow/units.tcl
set_thread_count $threads

read_views
read_db $out/3_pdn.odb
if {![file exists $func_sdc]} {
  puts "place: constraints $func_sdc are missing"
  exit 1
}
read_sdc $func_sdc
source $rc_script
source $rules_dir/padding.tcl
source $rules_dir/routing_layers.tcl
source $out/regions.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $core_origin x0 y0
label_units $block

proc to_dbu {value origin} {
  return [expr {round(($origin + $value) * $::dbu)}]
}

# guides
# the units are fenced for a first placement only and then released, so that
# the final placement keeps them near their macros without a hard boundary
set fences {}
foreach {name units box} $guides {
  lassign $box rx1 ry1 rx2 ry2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $rx1 $x0] [to_dbu $ry1 $y0] [to_dbu $rx2 $x0] [to_dbu $ry2 $y0]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {$unit_of($inst) in $units && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  lappend fences $group $region
}

# not timing-driven: scan flip-flops on this kit need that, and its buffers
# would join no guide while the guides cover the whole core
set start [clock seconds]
global_placement -density $place_density
foreach {group region} $fences {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# the second placement judges congestion with the router's own layer adjustments
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -skip_initial_place -routability_driven \
  -routability_target_rc_metric $routability_target -routability_inflation_ratio_coef $routability_inflation
set global_seconds [expr {[clock seconds] - $start}]

# scan chains and the scan_en tree, by location
source flow/scan_stitch.tcl
source flow/scan_enable.tcl
set scan_seconds [expr {[clock seconds] - $start - $global_seconds}]

proc unit_of_pin {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set unit [unit_of_name [get_full_name [get_property $pin instance]]]
  return [expr {$unit eq "" ? "top" : $unit}]
}

# worst slack, failing endpoints and their total by unit, over the endpoints within a nanosecond
proc report_units {file title} {
  array set worst {}
  array set total {}
  array set failing {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max 1.0] {
    set slack [get_property $path_end slack]
    set unit [unit_of_pin [get_property $path_end endpoint]]
    if {![info exists worst($unit)]} {
      set worst($unit) $slack
      set total($unit) 0.0
      set failing($unit) 0
    }
    set worst($unit) [expr {min($worst($unit), $slack)}]
    if {$slack < 0} {
      set total($unit) [expr {$total($unit) + $slack}]
      incr failing($unit)
    }
  }
  puts $file [format "\n%-24s %9s %10s %9s" $title worst total failing]
  foreach unit [lsort [array names worst]] {
    puts $file [format "%-24s %9.3f %10.3f %9d" $unit $worst($unit) $total($unit) $failing($unit)]
  }
}

# repair and legalize, with a buffer at every functional port so that no port meets logic directly
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
set before_repair [open $reports/place_units.rpt w]
puts $before_repair "worst slack before setup repair [format %.3f [sta::worst_slack -max]] ns"
report_units $before_repair "unit before repair"
close $before_repair
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
set repair_seconds [expr {[clock seconds] - $start - $global_seconds - $scan_seconds}]

# timing at the slow corner
estimate_parasitics -placement
set file [open $reports/place_timing.rpt w]
puts $file "worst slack [format %.3f [sta::worst_slack -max]] ns"
puts $file "total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
close $file

set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_property $path_end slack] [get_property $path_end startpoint] [get_property $path_end endpoint]]
}
set ends [lrange [lsort -real -index 0 $ends] 0 19]
set file [open $reports/place_timing.rpt a]
puts $file [format "\n%-9s %-7s %-7s %s" slack from to "startpoint -> endpoint"]
foreach item $ends {
  lassign $item slack from to
  puts $file [format "%9.3f %-7s %-7s %s -> %s" $slack [unit_of_pin $from] [unit_of_pin $to] [get_full_name $from] [get_full_name $to]]
}
report_units $file "unit after repair"
close $file

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/place_hold.rpt
report_design_area > $reports/place_area.rpt

write_db $out/4_place.odb
write_def $out/4_place.def

# congestion estimate
set route_start [clock seconds]
if {[catch {global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt} result]} {
  puts "place: global route estimate stopped: $result"
}
set route_seconds [expr {[clock seconds] - $route_start}]

# overflow by region, from the gcells that the estimate reports
set overflow {}
if {[file exists $reports/place_congestion.rpt]} {
  set congestion [open $reports/place_congestion.rpt]
  set usage 0
  while {[gets $congestion line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity used]} {
      set usage [expr {$used - $capacity}]
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> gx1 gy1 gx2 gy2]} {
      lappend overflow [expr {($gx1 + $gx2) / 2}] [expr {($gy1 + $gy2) / 2}] $usage
    }
  }
  close $congestion
}

# regions after placement
set file [open $reports/place_regions.rpt w]
foreach {name spec} $regions {
  lassign $spec units box
  lassign $box rx1 ry1 rx2 ry2
  set lx1 [to_dbu $rx1 $x0]
  set ly1 [to_dbu $ry1 $y0]
  set lx2 [to_dbu $rx2 $x0]
  set ly2 [to_dbu $ry2 $y0]
  set area 0.0
  set own 0
  set own_inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set inside [expr {$cx >= $lx1 && $cx < $lx2 && $cy >= $ly1 && $cy < $ly2}]
    if {$inside} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    if {[info exists unit_of($inst)] && $unit_of($inst) in $units} {
      incr own
      incr own_inside $inside
    }
  }
  set over 0
  foreach {gx gy usage} $overflow {
    if {$gx * $dbu >= $lx1 && $gx * $dbu < $lx2 && $gy * $dbu >= $ly1 && $gy * $dbu < $ly2} {
      incr over $usage
    }
  }
  set rows_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set ox1 [expr {max([$rbox xMin], $lx1)}]
    set oy1 [expr {max([$rbox yMin], $ly1)}]
    set ox2 [expr {min([$rbox xMax], $lx2)}]
    set oy2 [expr {min([$rbox yMax], $ly2)}]
    if {$ox2 > $ox1 && $oy2 > $oy1} {
      set rows_area [expr {$rows_area + ($ox2 - $ox1) * double($oy2 - $oy1) / $dbu / $dbu}]
    }
  }
  puts $file [format "%-6s cells %9.0f um2 rows %9.0f um2 utilization %5.1f %%  own cells inside %5.1f %%  overflow %4d tracks" \
    $name $area $rows_area [expr {100.0 * $area / max($rows_area, 1.0)}] [expr {100.0 * $own_inside / max($own, 1)}] $over]
}
close $file


set file [open $reports/place_runtime.rpt w]
puts $file "global placement $global_seconds s, scan $scan_seconds s, repair and legalization $repair_seconds s, global route estimate $route_seconds s"
close $file

