source flow/settings.tcl
set_thread_count $threads

read_views
read_db $out/4_place.odb
read_sdc $func_sdc
source $rc_script
source $rules_dir/padding.tcl
source $rules_dir/routing_layers.tcl
source $out/regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $core_origin x0 y0
set start [clock seconds]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc core_point {x y} {
  return [list [to_dbu [expr {$::x0 + $x}]] [to_dbu [expr {$::y0 + $y}]]]
}

proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  place_cell $inst $x $y
  lappend ::tree_cells $inst
  return $net
}

# points every step along a path of corners, without its first corner
proc points_along {corners count} {
  set lengths {}
  set total 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$total * $i / $count}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] length $lengths {
      if {$along <= $length + 1e-6 || $b eq [lindex $corners end]} {
        set share [expr {$length > 0 ? min(1.0, $along / $length) : 1.0}]
        lappend points [list [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
          [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
        break
      }
      set along [expr {$along - $length}]
    }
  }
  return $points
}

proc path_length {corners} {
  set total 0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    incr total [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $total
}

# a chain of buffers along a path; the last one is named apart and its net returned
proc buffer_path {prefix last_name master input corners step} {
  set count [expr {max(1, int(ceil([path_length $corners] / double($step))))}]
  set net $input
  set index 0
  foreach point [points_along $corners $count] {
    incr index
    set name [expr {$index == $count ? $last_name : "${prefix}_$index"}]
    set net [add_buffer $name $master $net {*}$point]
  }
  return $net
}

proc region_of {x y} {
  set best ""
  set best_distance 1e30
  foreach {name spec} $::regions {
    lassign [lindex $spec 1] rx1 ry1 rx2 ry2
    lassign [core_point $rx1 $ry1] lx ly
    lassign [core_point $rx2 $ry2] hx hy
    set dx [expr {max(0, max($lx - $x, $x - $hx))}]
    set dy [expr {max(0, max($ly - $y, $y - $hy))}]
    set distance [expr {$dx + $dy}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc is_clock_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  if {[string match *lgcp* [$master getName]]} {
    return 1
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc clock_output {inst} {
  foreach name {GCLK X Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# clock pins of registers and macros below a net, through buffers and gates
proc leaf_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_cell $inst]} {
        set output [[clock_output $inst] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# sinks of clk by region
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set ring_net [[$block findBTerm ring_clk] getNet]
array unset region_sinks
set gated {}
foreach iterm [$clock_net getITerms] {
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  lappend region_sinks([region_of $x $y]) [list $x $y $iterm]
  if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gated [[[$iterm getInst] findITerm GCLK] getNet]
  }
}

# the trunk runs from the corner north through the free strip below the channelizer
# column, east to the region boundary, north to the band and east to the tap
set core [$block getCoreArea]
set boundary [lindex [lindex [dict get $regions west] 1] 2]
set band_box [lindex [dict get $regions band] 1]
set band_middle [expr {([lindex $band_box 1] + [lindex $band_box 3]) / 2}]
set halo_dbu [to_dbu $halo]
set strip_low [$core yMin]
set strip_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= [to_dbu [expr {$x0 + $boundary}]]} {
    continue
  }
  if {[$box yMin] == [$core yMin]} {
    set strip_low [expr {max($strip_low, [$box yMax] + $halo_dbu)}]
  } elseif {[$box xMin] == [$core xMin]} {
    set strip_high [expr {min($strip_high, [$box yMin] - $halo_dbu)}]
  }
}
set strip_y [expr {($strip_low + $strip_high) / 2}]
lassign [core_point [expr {([lindex $band_box 0] + [lindex $band_box 2]) / 2}] $band_middle] tap_x tap_y
lassign [core_point [expr {$boundary - 30}] $band_middle] turn_x turn_y
set port_box [$clock_port getBBox]
set root_x [expr {[$core xMin] + [to_dbu 3]}]
set root_y [$port_box yCenter]

set tree_cells {}
set stage_length 600
set root_net [add_buffer clock_root sg13g2_buf_16 $clock_net $root_x $root_y]
set trunk_corners [list [list $root_x $root_y] [list $root_x $strip_y] [list $turn_x $strip_y] \
  [list $turn_x $tap_y] [list $tap_x $tap_y]]
set tap_net [buffer_path clock_trunk clock_tap sg13g2_buf_16 $root_net $trunk_corners [to_dbu $stage_length]]

# branches: the same number of stages to every region, ending in a branch tap at the
# centre of the region's sinks
set longest 0
foreach name [array names region_sinks] {
  set sx 0
  set sy 0
  foreach sink $region_sinks($name) {
    incr sx [lindex $sink 0]
    incr sy [lindex $sink 1]
  }
  set count [llength $region_sinks($name)]
  set branch_point($name) [list [expr {$sx / $count}] [expr {$sy / $count}]]
  lassign $branch_point($name) bx by
  set longest [expr {max($longest, abs($bx - $tap_x) + abs($by - $tap_y))}]
}
set branch_stages [expr {max(2, int(ceil($longest / double([to_dbu $stage_length]))))}]

# each branch tap drives its region's clock gates directly, and the ungated sinks through
# a local buffer, so that the two kinds of subtree can be evened out apart
set local_nets {}
array unset group_input
foreach name [lsort [array names region_sinks]] {
  lassign $branch_point($name) bx by
  if {abs($bx - $tap_x) >= abs($by - $tap_y)} {
    set corners [list [list $tap_x $tap_y] [list $bx $tap_y] [list $bx $by]]
  } else {
    set corners [list [list $tap_x $tap_y] [list $tap_x $by] [list $bx $by]]
  }
  set length [expr {max([path_length $corners], 1)}]
  set branch_net [buffer_path clock_${name} clock_branch_$name sg13g2_buf_16 $tap_net $corners \
    [expr {$length / double($branch_stages) + 1}]]
  set branch_of($name) [$block findInst clock_branch_$name]
  set ungated {}
  foreach sink $region_sinks($name) {
    set iterm [lindex $sink 2]
    $iterm disconnect
    if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect $branch_net
      set group_input([[$iterm getInst] getName]) $iterm
    } else {
      lappend ungated $iterm
    }
  }
  if {[llength $ungated] > 0} {
    set local_net [add_buffer clock_local_$name sg13g2_buf_16 $branch_net $bx $by]
    foreach iterm $ungated {
      $iterm connect $local_net
    }
    lappend local_nets $local_net
    set group_input(clock_local_$name) [[$block findInst clock_local_$name] findITerm A]
  }
}
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}

# local trees below the branch taps, the clock gates and the ring clock
set local_nets [concat $local_nets $gated [list $ring_net]]
clock_tree_synthesis -clk_nets [lmap net $local_nets {$net getName}] -sink_clustering_size 8 -max_skew 0.15 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# the tree builder can leave a subtree's root with more loads than the kit's fanout limit of 8;
# such a net gets a level of buffers, each over up to eight loads that lie next to one another in x
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0; set index 0} {$first < [llength $loads]} {incr first $size; incr index} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set gx [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set gy [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set name clock_split_[string map {\\ {} [ _ ] _ . _} [$net getName]]_$index
    set split_net [add_buffer $name sg13g2_buf_16 $net $gx $gy]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $split_net
    }
  }
  incr split_nets
}
if {$split_nets > 0} {
  detailed_placement
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# even the subtrees: those whose sinks arrive early get buffers ahead of their input
proc group_spread {name} {
  set arrivals [lmap iterm [leaf_pins [[clock_output [$::group_input($name) getInst]] getNet]] {late_arrival $iterm}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

set padding_step 0.1
array unset padded
# the target is the latest subtree of the first round, and a subtree gets whole steps below it
# only, so that later rounds never lift the latest one and with it the insertion delay
for {set round 0} {$round < 3} {incr round} {
  array unset middle
  set latest 0.0
  foreach name [array names group_input] {
    lassign [group_spread $name] low high
    set middle($name) [expr {($low + $high) / 2}]
    set latest [expr {max($latest, $middle($name))}]
  }
  if {$round == 0} {
    set target $latest
  }
  set added 0
  foreach name [lsort [array names group_input]] {
    set pin $group_input($name)
    set input [$pin getNet]
    set count [expr {max(0, int(floor(($target - $middle($name)) / $padding_step)))}]
    set box [[$pin getInst] getBBox]
    for {set i 0} {$i < $count} {incr i} {
      set index [incr padded($name)]
      set delay_net [add_buffer clock_delay_[string map {\\ {} [ _ ] _ . _} $name]_$index sg13g2_buf_8 $input \
        [$box xCenter] [$box yCenter]]
      $pin disconnect
      $pin connect $delay_net
      set input $delay_net
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set padding {}
foreach name [lsort [array names padded]] {
  lappend padding "$name $padded($name)"
}
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $tree_cells {get_cells [$inst getName]}]
set tree_seconds [expr {[clock seconds] - $start}]

# nets above the leaves are held to the clock layers, so none of them may also feed a leaf
proc clock_nets {ports} {
  set nets {}
  set queue [lmap port $ports {[$::block findBTerm $port] getNet}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_clock_cell [$iterm getInst]]} {
        set output [[clock_output [$iterm getInst]] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

set split 0
set index 0
foreach net [clock_nets {clk ring_clk}] {
  set cells {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_clock_cell [$iterm getInst]]} {
      lappend cells $iterm
    } else {
      lappend leaves $iterm
    }
  }
  if {[llength $cells] == 0 || [llength $leaves] == 0} {
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $leaves {
    set box [[$iterm getInst] getBBox]
    incr sx [$box xCenter]
    incr sy [$box yCenter]
  }
  set leaf_net [add_buffer clock_leaf_$index sg13g2_buf_8 $net [expr {$sx / [llength $leaves]}] [expr {$sy / [llength $leaves]}]]
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr split
  incr index
}
if {$split > 0} {
  detailed_placement
}
set upper_nets 0
set leaf_nets 0
set clock_cells 0
set mixed 0
foreach net [clock_nets {clk ring_clk}] {
  $net setSigType CLOCK
  set cells 0
  set leaves 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[is_clock_cell [$iterm getInst]]} {
        incr clock_cells
      }
      continue
    }
    if {[is_clock_cell [$iterm getInst]]} {
      incr cells
    } else {
      incr leaves
    }
  }
  if {$cells > 0} {
    incr upper_nets
    if {$leaves > 0} {
      incr mixed
    }
  } else {
    incr leaf_nets
  }
}

# timing on the built tree, with the constraints read again for it
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

set file [open $reports/cts.rpt w]
proc report {file line} {
  puts $file $line
  puts "cts: $line"
}
report $file [format "trunk %d um, %d branch stages, tap at %.1f %.1f um" [expr {[path_length $trunk_corners] / $dbu}] \
  $branch_stages [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
report $file "clock nets: $upper_nets above the leaves (held to $clock_trunk_layers), $leaf_nets leaf nets, $clock_cells buffers and gates, $mixed mixed, $split split"
if {$upper_nets + $leaf_nets != $clock_cells + 2 || $mixed > 0} {
  report $file "FAILED: clock net count does not match the tree's cells"
  close $file
  exit 1
}

proc timing_line {file title} {
  report $file [format "%s: setup worst %.3f ns total %.3f ns, hold worst %.3f ns total %.3f ns" $title \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
timing_line $file "before repair"

# the SRAMs' data inputs get 0.1 ns more hold margin, which sign-off at the fast corner
# has needed on this kit
set repair_start [clock seconds]
repair_timing -setup -skip_last_gasp
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clocks [get_pins "[$inst getName]/A_CLK"]
  }
}
set_clock_uncertainty -hold 0.15 $sram_clocks
repair_timing -hold
detailed_placement
check_placement
estimate_parasitics -placement
timing_line $file "after repair"
report $file "tree $tree_seconds s, repair [expr {[clock seconds] - $repair_start}] s"

# latency at the branch taps and the sinks
report $file "padding: [expr {$padding eq {} ? {none} : [join $padding {, }]}]"
report $file [format "%-7s %10s %10s" branch "tap in" "tap out"]
foreach name [lsort [array names branch_of]] {
  set tap $branch_of($name)
  report $file [format "%-7s %10.3f %10.3f" $name [late_arrival [$tap findITerm A]] [late_arrival [$tap findITerm X]]]
}
report $file [format "%-36s %10s %10s %10s %7s" subtree input "sink min" "sink max" sinks]
foreach name [lsort [array names group_input]] {
  lassign [group_spread $name] low high count
  report $file [format "%-36s %10.3f %10.3f %10.3f %7d" $name [late_arrival $group_input($name)] $low $high $count]
}
foreach {clock port} {clk clk ring_clk ring_clk} {
  set arrivals {}
  set macro_pins {}
  foreach iterm [leaf_pins [[$block findBTerm $port] getNet]] {
    set arrival [late_arrival $iterm]
    lappend arrivals $arrival
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list [$iterm getInst] $arrival]
    }
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  report $file [format "%s: %d sinks, insertion delay %.3f ns, earliest %.3f ns, skew %.3f ns" \
    $clock [llength $arrivals] $high $low [expr {$high - $low}]]
  foreach item $macro_pins {
    lassign $item inst arrival
    report $file [format "  macro %-40s clock %.3f ns" [$inst getName] $arrival]
  }
}
close $file

# report_clock_skew counts the clock gates' enable checks as sinks too
report_clock_skew -setup -digits 3 > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/cts_hold.rpt

write_db $out/5_cts.odb
write_def $out/5_cts.def
