source flow/settings.tcl
source $rules_dir/reserved_tracks.tcl
set_thread_count $threads

set placed_db [env_or CHECK_DB $out/4_place.odb]
set scan_def [env_or CHECK_SCAN_DEF $out/2_scan.def]
foreach path [list $placed_db $scan_def $rules_dir/routing_layers.tcl] {
  if {![file exists $path]} {
    puts "check: $path is missing"
    exit 1
  }
}

read_views
read_db $placed_db
source $rules_dir/padding.tcl

# targets
set target_utilization 0.62
set target_ratio 1.5
set target_halo 40.0
set target_die_mm2 7.0
set target_signal_top Metal5
set target_clock_layers Metal4-Metal5
set target_reserved_every 4
set target_pad_sites 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set lines {}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc fail {message} {
  lappend ::failures $message
}

proc note {message} {
  lappend ::lines $message
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# flow settings
foreach {name wanted} [list utilization $target_utilization aspect_ratio $target_ratio halo $target_halo \
    signal_top_layer $target_signal_top clock_trunk_layers $target_clock_layers \
    reserved_every $target_reserved_every pad_sites $target_pad_sites] {
  if {[set $name] != $wanted} {
    fail "setting $name is [set $name], the target is $wanted"
  }
}

# outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
note [format "core %.2f x %.2f um, ratio %.3f, die %.3f mm2" $core_width $core_height $ratio [expr {[box_area $die] * 1e-6}]]
if {abs($ratio - $target_ratio) > 0.03} {
  fail [format "core ratio %.3f, the floorplan asks for %.2f with the long side east-west" $ratio $target_ratio]
}
if {[box_area $die] > $target_die_mm2 * 1e6} {
  fail [format "die is %.3f mm2, over the %.0f mm2 outline limit" [expr {[box_area $die] * 1e-6}] $target_die_mm2]
}

# starting utilization from the scan netlist, before any repair buffer
set scan_area 0.0
set file [open $scan_def]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "scan netlist names master $master_name that no LEF holds"
    } elseif {![$master isBlock]} {
      set scan_area [expr {$scan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $file
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [box_area $core]
set start [expr {($scan_area + $macro_area) / $core_area}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
note [format "utilization %.1f %% from the scan netlist, %.1f %% placed" [expr {100 * $start}] [expr {100 * $placed}]]
# the outline is fixed at the RTL freeze, so a frozen core is held to its size and the starting
# utilization target to a derived one
if {$frozen_core ne "derive"} {
  lassign $frozen_core frozen_width frozen_height
  if {abs($core_width - $frozen_width) > 0.005 || abs($core_height - $frozen_height) > 0.005} {
    fail [format "core %.2f x %.2f um, the frozen core is %.2f x %.2f um" $core_width $core_height $frozen_width $frozen_height]
  }
} elseif {abs($start - $target_utilization) > 0.01} {
  fail [format "starting utilization %.1f %%, the floorplan target is %.0f %%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
}

# macros: orientation, edges, halos
set core_top [$core yMax]
set core_bottom [$core yMin]
set halo_dbu [expr {round($target_halo * $dbu)}]
set corner_dbu [expr {round($corner_clearance * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  if {$orient ni {R0 MX}} {
    fail "macro $name is turned to $orient, only R0 and MX keep its supply pins upright"
  }
  if {[$box yMax] == $core_top && $orient ne "R0"} {
    fail "macro $name on the north edge is $orient, its pins must face south (R0)"
  }
  if {[$box yMin] == $core_bottom && $orient ne "MX"} {
    fail "macro $name on the south edge is $orient, its pins must face north (MX)"
  }
  if {[string match {g_lane*u_buffer*} [string map {\\ {}} $name]] && [$box yMax] != $core_top && [$box yMin] != $core_bottom} {
    fail "lane buffer $name is on neither the north nor the south edge"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] < [$core xMin] + $corner_dbu && [$box yMin] < [$core yMin] + $corner_dbu} {
    fail "macro $name lies in the southwest corner"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] + $halo_dbu && [$obox xMax] > [$box xMin] - $halo_dbu &&
        [$obox yMin] < [$box yMax] + $halo_dbu && [$obox yMax] > [$box yMin] - $halo_dbu &&
        [$other getId] > [$inst getId]} {
      fail "macros $name and [$other getName] are closer than the $target_halo um halo"
    }
  }
}
set north 0
set south 0
foreach inst $macros {
  if {[[$inst getBBox] yMax] == $core_top} {
    incr north
  }
  if {[[$inst getBBox] yMin] == $core_bottom} {
    incr south
  }
}
note "macros: [llength $macros], $north on the north edge, $south on the south edge"

# cells: placed, outside the halos
set unplaced 0
set in_halo 0
set first_in_halo ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo_dbu && [$box xMin] < [$mbox xMax] + $halo_dbu &&
        [$box yMax] > [$mbox yMin] - $halo_dbu && [$box yMin] < [$mbox yMax] + $halo_dbu} {
      incr in_halo
      if {$first_in_halo eq ""} {
        set first_in_halo "[$inst getName] at [$macro getName]"
      }
      break
    }
  }
}
note "cells unplaced $unplaced, inside a macro halo $in_halo"
if {$unplaced > 0} {
  fail "$unplaced cells are not placed"
}
if {$in_halo > 0} {
  fail "$in_halo cells lie inside a $target_halo um macro halo, first $first_in_halo"
}

# pin sides
set sides {
  clk left
  rst_n left
  smp_* left
  time_count* left
  rec_* right
  ring_* top
  scan_en bottom
  test_mode bottom
  scan_in* bottom
  scan_out* bottom
}
set signal_pin_layers [list $pin_layer_hor $pin_layer_ver]
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name is on [[$box getTechLayer] getName], not TopMetal1"
        }
      }
    }
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "port $name has no side in the floorplan"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_pin_layers} {
        fail "port $name is on $layer"
      }
      set side ""
      if {[$box xMin] == [$die xMin]} {
        set side left
      } elseif {[$box xMax] == [$die xMax]} {
        set side right
      } elseif {[$box yMax] == [$die yMax]} {
        set side top
      } elseif {[$box yMin] == [$die yMin]} {
        set side bottom
      }
      if {$side ne $wanted} {
        fail "port $name is on the [expr {$side eq {} ? {inside} : $side}] edge, the floorplan puts it $wanted"
      }
      if {$name eq "clk" && [$box yMax] > [$core yMin] + $corner_dbu} {
        fail "clk is [um [expr {[$box yMin] - [$core yMin]}]] um up the west edge, not at the southwest corner"
      }
    }
  }
  incr checked
}
note "ports on their edges: $checked"

# routing layers
set file [open $rules_dir/routing_layers.tcl]
set layer_rules [read $file]
close $file
if {![regexp {\-signal\s+\S+-(\S+)} $layer_rules -> signal_top] || $signal_top ne $target_signal_top} {
  fail "routing rules do not end the signal layers at $target_signal_top"
}
if {![regexp {\-clock\s+(\S+)} $layer_rules -> clock_range] || $clock_range ne $target_clock_layers} {
  fail "routing rules do not hold clock trunks to $target_clock_layers"
}
set top_level [[[ord::get_db_tech] findLayer $target_signal_top] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {![odb::dbShape_isVia $shape] && [[odb::dbShape_getTechLayer $shape] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $itr
}
note "signal wire shapes above $target_signal_top: $high_wires"
if {$high_wires > 0} {
  fail "$high_wires signal wire shapes lie above $target_signal_top"
}

# reserved tracks
lassign [reserved_shapes $block] metal5_shapes reserved_hits
set wanted_obstructions [llength [reserved_track_ys [um [$die yMin]] [um [$die yMax]]]]
set obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer && [$box dx] == [$die dx]} {
    incr obstructions
  }
}
note "reserved $reserved_layer tracks: $obstructions obstructions of $wanted_obstructions, [llength $reserved_hits] shapes of $metal5_shapes on them"
if {$obstructions != $wanted_obstructions} {
  fail "$obstructions reserved track obstructions, the die has $wanted_obstructions reserved tracks"
}
if {[llength $reserved_hits] > 0} {
  fail "[llength $reserved_hits] shapes lie on reserved tracks, first [lindex $reserved_hits 0]"
}

# scan swap
# repair may turn buffers into pairs of inverters, so paths are followed through both
proc repeater_kind {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq ""} {
    return ""
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

proc reaches_port {net port} {
  set inverted 0
  for {set level 0} {$level < 256} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set kind [repeater_kind [$driver getInst]]
    if {$kind eq ""} {
      return 0
    }
    set inverted [expr {$inverted ^ ($kind eq "inverter")}]
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

# loads and ports below a net through buffers and inverters, each with its polarity
proc reached_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm $inverted]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {$kind eq ""} {
        lappend found [list pin $iterm $inverted]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $found
}

set flops 0
set plain 0
set loose 0
set first_plain ""
set first_loose ""
array set enable_ok {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr flops
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    incr plain
    if {$first_plain eq ""} {
      set first_plain [$inst getName]
    }
    continue
  }
  set net [$enable getNet]
  if {$net eq "NULL"} {
    incr loose
    continue
  }
  if {![info exists enable_ok($net)]} {
    set enable_ok($net) [reaches_port $net scan_en]
  }
  if {!$enable_ok($net) || [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr loose
    if {$first_loose eq ""} {
      set first_loose "[$inst getName] enable [$net getName]"
    }
  }
}
note "flip-flops $flops, without scan $plain, scan pins not on scan_en or open $loose"
if {$flops == 0} {
  fail "no flip-flop found"
}
if {$plain > 0} {
  fail "$plain flip-flops have no scan input, first $first_plain"
}
if {$loose > 0} {
  fail "$loose scan flip-flops have their enable off the scan_en tree or their scan input open, first $first_loose"
}

# scan chains
proc scan_loads {net} {
  set loads {}
  foreach item [reached_loads $net] {
    lassign $item kind object inverted
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
      lappend loads [list [$object getInst] $inverted]
    }
  }
  return $loads
}

proc port_net_reaches {net port} {
  foreach item [reached_loads $net] {
    lassign $item kind object inverted
    if {$kind eq "port" && [$object getName] eq $port && !$inverted} {
      return 1
    }
  }
  return 0
}

source flow/clock_source.tcl

set target_chains [expr {3 * $lanes + 2}]
set target_chain_least 800
set target_chain_most 1200
set chain_flops 0
array unset in_chain
set chain_lengths {}
set chain_index 0
while {[set in_port [$block findBTerm "scan_in\[$chain_index\]"]] ne "NULL"} {
  set name "chain $chain_index"
  set out_port [$block findBTerm "scan_out\[$chain_index\]"]
  if {$out_port eq "NULL" || [$out_port getNet] eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "$name has an open scan port"
    incr chain_index
    continue
  }
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      fail "scan_out\[$chain_index\] is still tied"
    }
  }
  set loads [scan_loads [$in_port getNet]]
  set length 0
  set sources {}
  set last ""
  while {[llength $loads] == 1} {
    lassign [lindex $loads 0] inst inverted
    if {$inverted} {
      fail "$name reaches [$inst getName] inverted"
    }
    if {[info exists in_chain($inst)]} {
      fail "$name loops back to [$inst getName]"
      break
    }
    set in_chain($inst) $chain_index
    incr length
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni $sources} {
      lappend sources $source
    }
    set last $inst
    set loads [scan_loads [[$inst findITerm Q] getNet]]
  }
  if {[llength $loads] > 1} {
    fail "$name forks after [expr {$last eq {} ? {its scan input} : [$last getName]}] into [llength $loads] scan inputs"
  } elseif {$last eq "" || ![port_net_reaches [[$last findITerm Q] getNet] "scan_out\[$chain_index\]"]} {
    fail "$name does not reach scan_out\[$chain_index\]"
  }
  if {$last ne "" && [regexp {(^|\.)stage1(\[\d+\])?\$} [string map {\\ {} / .} [$last getName]]]} {
    fail "$name ends on the synchronizer's first stage [$last getName]"
  }
  if {[llength $sources] > 1} {
    fail "$name mixes clock domains: $sources"
  }
  if {$sources ne "ring_clk" && ($length < $target_chain_least || $length > $target_chain_most)} {
    fail "$name has $length flip-flops, outside $target_chain_least to $target_chain_most"
  }
  lappend chain_lengths "$length ([join $sources])"
  incr chain_flops $length
  incr chain_index
}
set unchained 0
set first_unchained ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![info exists in_chain($inst)]} {
    incr unchained
    if {$first_unchained eq ""} {
      set first_unchained [$inst getName]
    }
  }
}
note "scan chains $chain_index: [join $chain_lengths {, }]"
note "flip-flops in chains $chain_flops, outside every chain $unchained"
if {$chain_index != $target_chains} {
  fail "$chain_index scan chains, the block has $target_chains"
}
if {$unchained > 0} {
  fail "$unchained scan flip-flops are in no chain, first $first_unchained"
}
if {$chain_index > 0 && [lindex [split [lindex $chain_lengths end] "()"] 1] ne "ring_clk"} {
  fail "the last chain is not the ring_clk chain that the constraints expect"
}

# padding
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row {}
array unset row_cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$master getName]]
}
set padding_faults 0
foreach y [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($y)]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_x1 left_x2 left_master
    lassign [lindex $cells $i] right_x1 right_x2 right_master
    set needed 0
    if {$left_master in $padded_masters} {
      incr needed $pad_sites
    }
    if {$right_master in $padded_masters} {
      incr needed $pad_sites
    }
    if {$needed > 0 && $right_x1 - $left_x2 < $pad_sites * $site_width} {
      incr padding_faults
    }
  }
}
note "padding faults: $padding_faults"
if {$padding_faults > 0} {
  fail "$padding_faults padded cells touch a neighbour"
}

# design rules of the fixed shapes: cells, macros, grid and pins
set markers [drc_markers $reports/check_drc.rpt]
if {$markers < 0} {
  fail "the design rule check wrote no report"
} else {
  note "design rule markers: $markers"
  if {$markers > 0} {
    fail "$markers design rule markers, see $reports/check_drc.rpt"
  }
}

set file [open $reports/check_targets.rpt w]
foreach line $lines {
  puts $file $line
  puts "check: $line"
}
foreach failure $failures {
  puts $file "FAILED: $failure"
  puts "check: FAILED: $failure"
}
if {[llength $failures] == 0} {
  puts $file "all floorplan and scan targets met"
  puts "check: all floorplan and scan targets met"
}
close $file
exit [expr {[llength $failures] > 0}]
