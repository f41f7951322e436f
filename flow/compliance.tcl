source flow/settings.tcl
source $rules_dir/reserved_tracks.tcl
set_thread_count $threads

set routed_db [env_or CHECK_DB $out/8_final.odb]
foreach path [list $routed_db $rules_dir/padding.tcl] {
  if {![file exists $path]} {
    puts "compliance: $path is missing"
    exit 1
  }
}

read_views
read_db $routed_db
source $rules_dir/padding.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}
set lines {}

# a wire below metal4 counts as pin access when both its ends lie within this distance of pins
# of its net and it is no longer than twice the distance
set access_reach [expr {round([env_or ACCESS_REACH 5.0] * $dbu)}]

proc near_pin {pins x y reach} {
  foreach pin $pins {
    if {$x >= [$pin xMin] - $reach && $x <= [$pin xMax] + $reach && $y >= [$pin yMin] - $reach && $y <= [$pin yMax] + $reach} {
      return 1
    }
  }
  return 0
}

# routed segments of a net as {routing_level x1 y1 x2 y2}, vias left out
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      continue
    }
    set layer [odb::dbShape_getTechLayer $shape]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lappend segments [list [$layer getRoutingLevel] [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
      [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $itr
  return $segments
}

# clock nets above the leaves
set upper_nets 0
set low_shapes 0
set low_length 0
set low_nets {}
source flow/clock_source.tcl
foreach net [clock_trunk_nets $block] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend pins [$bpin getBBox]
    }
  }
  incr upper_nets
  if {[$net getWire] eq "NULL"} {
    lappend failures "clock net [$net getName] has no routed wire"
    continue
  }
  set found 0
  foreach segment [wire_segments $net] {
    lassign $segment level x1 y1 x2 y2
    if {$level >= 4} {
      continue
    }
    set near [expr {max($x2 - $x1, $y2 - $y1) <= 2 * $access_reach &&
      [near_pin $pins $x1 $y1 $access_reach] && [near_pin $pins $x2 $y2 $access_reach]}]
    if {!$near} {
      incr low_shapes
      incr low_length [expr {max($x2 - $x1, $y2 - $y1)}]
      set found 1
    }
  }
  if {$found} {
    lappend low_nets [$net getName]
    if {[env_or SHOW_NETS 0]} {
      puts "compliance: low clock wire on [$net getName]"
    }
  }
}
lappend lines [format "clock nets above the leaves: %d, wire below Metal4 away from pins: %d shapes, %.1f um, on %d nets" \
  $upper_nets $low_shapes [expr {$low_length / double($dbu)}] [llength $low_nets]]
if {$upper_nets == 0} {
  lappend failures "no clock net above the leaves was found"
}
if {$low_shapes > 0} {
  lappend failures "clock wire below Metal4 outside pin access on [llength $low_nets] nets, first [lindex $low_nets 0]"
}

# reserved tracks
lassign [reserved_shapes $block] metal5_shapes reserved_hits
lappend lines "shapes on reserved $reserved_layer tracks: [llength $reserved_hits] of $metal5_shapes"
if {[llength $reserved_hits] > 0} {
  lappend failures "[llength $reserved_hits] shapes on reserved tracks, first [lindex $reserved_hits 0]"
}

# signal layers
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach segment [wire_segments $net] {
    if {[lindex $segment 0] > $top_level} {
      incr high_shapes
    }
  }
}
lappend lines "signal wire shapes above $signal_top_layer: $high_shapes"
if {$high_shapes > 0} {
  lappend failures "$high_shapes signal wire shapes above $signal_top_layer"
}

# padding, where fill cells may take the gap since they have no pins
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array unset row_cells
set padded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$master getName]]
  if {[$master getName] in $padded_masters} {
    incr padded
  }
}
set padding_faults {}
foreach y [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($y)]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_x1 left_x2 left_master
    lassign [lindex $cells $i] right_x1 right_x2 right_master
    if {($left_master in $padded_masters || $right_master in $padded_masters) &&
        $right_x1 - $left_x2 < $pad_sites * $site_width} {
      lappend padding_faults [format "%s and %s at %.2f %.2f um" $left_master $right_master \
        [expr {$left_x2 / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
lappend lines "padded cells: $padded, padding faults: [llength $padding_faults]"
if {[llength $padding_faults] > 0} {
  lappend failures "[llength $padding_faults] padded cells touch a neighbour, first [lindex $padding_faults 0]"
}

# routing: every net with two or more pins has wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
lappend lines "unrouted nets: [llength $unrouted]"
if {[llength $unrouted] > 0} {
  lappend failures "[llength $unrouted] nets have no wire, first [lindex $unrouted 0]"
}

# the router's markers and the extracted timing, as the route and final stages wrote them
proc report_text {path} {
  if {![file exists $path]} {
    lappend ::failures "report $path is missing"
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
set route_text [report_text $reports/route.rpt]
if {[regexp -line {^router violations: (\d+)} $route_text -> markers]} {
  lappend lines "router violations after detailed route: $markers"
} elseif {$route_text ne ""} {
  lappend failures "route.rpt has no count of router violations"
}
set final_text [report_text $reports/final.rpt]
if {[regexp -line {^eco: (\d+) router violations} $final_text -> markers]} {
  lappend lines "router violations after the eco: $markers"
}
if {[info exists markers] && $markers > 0} {
  lappend failures "$markers router violations"
}
if {[regexp -line {^antenna violations: (\d+)} $final_text -> antennas]} {
  lappend lines "antenna violations: $antennas"
  if {$antennas > 0} {
    lappend failures "$antennas antenna violations"
  }
} elseif {$final_text ne ""} {
  lappend failures "final.rpt has no count of antenna violations"
}
foreach corner {slow fast} {
  set found ""
  foreach {line title setup hold} [regexp -all -inline -line \
      "^(\[^,\]+), $corner corner: setup worst (\\S+) ns total \\S+ ns, hold worst (\\S+) ns" $final_text] {
    set found [list $title $setup $hold]
  }
  if {$found eq ""} {
    if {$final_text ne ""} {
      lappend failures "final.rpt has no timing line for the $corner corner"
    }
    continue
  }
  lassign $found title setup hold
  lappend lines "$corner corner, $title: setup worst $setup ns, hold worst $hold ns"
  if {$setup < 0 || $hold < 0} {
    lappend failures "negative slack at the $corner corner: setup $setup ns, hold $hold ns"
  }
}

set file [open $reports/compliance.rpt w]
foreach line $lines {
  puts $file $line
  puts "compliance: $line"
}
foreach failure $failures {
  puts $file "FAILED: $failure"
  puts "compliance: FAILED: $failure"
}
if {[llength $failures] == 0} {
  puts $file "compliant"
  puts "compliance: compliant"
}
close $file
exit [expr {[llength $failures] > 0}]
