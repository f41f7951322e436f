source flow/settings.tcl
source flow/routed.tcl
source flow/clock_source.tcl
set_thread_count $threads

set base_db [env_or BASE_DB build/otranto/8_final.odb]
set cones [env_or CONES $out/cones.tcl]
foreach path [list $base_db $cones] {
  if {![file exists $path]} {
    puts "eco: $path is missing"
    exit 1
  }
}

read_views {slow fast}
read_db $base_db
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
source $rules_dir/routing_layers.tcl
source $rules_dir/padding.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set file [open $reports/final.rpt w]
set eco_report [open $reports/eco.rpt w]
set steps {}
set step_start [clock seconds]

proc step_done {name} {
  lappend ::steps [format "%s %d s" $name [expr {[clock seconds] - $::step_start}]]
  set ::step_start [clock seconds]
}

proc eco_line {line} {
  puts $::eco_report $line
  puts "eco: $line"
}

# start state
array set start_place {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc lock_start_cells {} {
  foreach name [array names ::start_place] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  foreach name [array names ::start_place] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $::start_place($name) 3]
    }
  }
}

extract
timing_line $file "routed" eco
step_done "start timing"

remove_fillers
set clock_trunks [lmap net [clock_trunk_nets $block] {$net getName}]
source_hook clock_layers
global_route -start_incremental

# cones of the changed registers
source $cones
array set new_net {}
set touched {}
set created {}
set changed_registers {}

proc net_of {reference} {
  lassign $reference kind first second
  switch $kind {
    new {
      if {![info exists ::new_net($first)]} {
        set ::new_net($first) [odb::dbNet_create $::block eco_net_$first]
      }
      return $::new_net($first)
    }
    net {
      set net [$::block findNet $first]
      if {$net eq "NULL"} {
        error "no net $first in the start database"
      }
    }
    port {
      set bterm [$::block findBTerm $first]
      if {$bterm eq "NULL"} {
        error "no port $first"
      }
      set net [$bterm getNet]
    }
    pin {
      set inst [$::block findInst $first]
      if {$inst eq "NULL"} {
        error "no instance $first in the start database"
      }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_net_[llength [array names ::new_net]]_$second]
        $iterm connect $net
      }
    }
  }
  lappend ::touched [$net getName]
  return $net
}

foreach cell $eco_cells {
  lassign $cell source master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_[llength $created]]
  if {$inst eq "NULL"} {
    puts "eco: cannot create a $master for $source"
    exit 1
  }
  lappend created $inst
  foreach pin $pins {
    lassign $pin name reference
    [$inst findITerm $name] connect [net_of $reference]
  }
}

set old_nets {}
foreach register $eco_registers {
  lassign $register name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: changed register $name is not in the start database"
    exit 1
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [net_of $reference]
  lappend changed_registers $name
}
foreach number [array names new_net] {
  lappend touched [$new_net($number) getName]
}

# dead gates: a cell whose output no longer reaches a load goes, with its antenna diodes, and
# its inputs are looked at in turn
proc is_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}

proc is_kept {master} {
  expr {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dl|s?lgcp)} [$master getName]]}
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      incr loads
    }
  }
  return $loads
}

set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads_of $net] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    if {[is_kept [$driver getMaster]]} {
      continue
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    lappend touched {*}$inputs
    lappend pending {*}$inputs
  }
  odb::dbNet_destroy $net
}
step_done "cones and dead gates"

# new cells go next to their loads, the cone's last cells first, and are legalized with every
# start cell locked, so only they move
foreach inst [lreverse $created] {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set load [$other getInst]
      if {[$other isInputSignal] && $load ne $inst && [$load isPlaced]} {
        set box [$load getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    puts "eco: [$inst getName] has no placed load"
    exit 1
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
lock_start_cells
detailed_placement
unlock_start_cells
global_connect
check_placement
step_done "placement"

# wires of the touched nets are destroyed, and the nets routed again
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
file delete $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $signal_top_layer \
  -first_nets $clock_trunks -verbose 1
set markers [router_markers $reports/route_drc.rpt]
step_done "first route"

extract
timing_line $file "eco routed" eco

# repair only where the changed registers' paths or the block miss their margins
proc touched_slack {kind} {
  set worst 1e9
  foreach name $::changed_registers {
    set slack [get_property [get_pins "$name/D"] $kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set touched_setup [touched_slack slack_max]
set touched_hold [touched_slack slack_min]
eco_line [format "changed registers' data inputs: setup worst %.3f ns, hold worst %.3f ns" $touched_setup $touched_hold]
if {$touched_setup < $eco_setup_margin || $touched_hold < $eco_hold_margin
    || [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  set sram_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_clocks [get_pins "[$inst getName]/A_CLK"]
    }
  }
  set_clock_uncertainty -hold 0.15 $sram_clocks
  # the repair may size and buffer only what the ECO added
  foreach name [array names start_place] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental
  repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  foreach name [array names start_place] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
  lock_start_cells
  detailed_placement
  unlock_start_cells
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $signal_top_layer \
    -first_nets $clock_trunks
  set markers [router_markers $reports/route_drc.rpt]
  extract
  timing_line $file "eco repaired" eco
  eco_line "repair: run"
} else {
  eco_line "repair: not needed"
}
step_done "extraction and repair"

# antennas, then the second route
set antennas_before [check_antennas]
lock_start_cells
repair_antennas
unlock_start_cells
file delete $reports/final_drc.rpt
detailed_route -output_drc $reports/final_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $signal_top_layer \
  -first_nets $clock_trunks
set markers [router_markers $reports/final_drc.rpt]
set route [open $reports/route.rpt w]
puts $route "router violations: $markers"
close $route
step_done "antennas and second route"

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement
step_done "fill"

extract
puts $file "eco: $markers router violations"
timing_line $file "after eco" eco
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
puts $file "antenna violations: $antennas"
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/final_hold.rpt
foreach name $changed_registers {
  report_checks -path_delay max -corner slow -to [get_pins "$name/D"] -digits 3 >> $reports/eco_paths.rpt
  report_checks -path_delay min -corner fast -to [get_pins "$name/D"] -digits 3 >> $reports/eco_paths.rpt
}

# what changed against the start database
set added 0
set moved {}
array set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set now($name) 1
  if {![info exists start_place($name)]} {
    incr added
  } elseif {[lrange $start_place($name) 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set lost 0
foreach name [array names start_place] {
  if {![info exists now($name)]} {
    incr lost
  }
}
eco_line "changed registers: [llength $changed_registers]"
foreach name $changed_registers {
  eco_line "  $name"
}
eco_line "cone cells: [llength $eco_cells]"
eco_line "cells added: $added"
eco_line "cells removed: $lost"
foreach name [lsort $removed] {
  eco_line "  $name"
}
eco_line "cells moved: [llength $moved]"
foreach name [lsort $moved] {
  eco_line "  $name"
}
eco_line "nets rerouted: [llength $rerouted]"
eco_line "antenna violations before repair: $antennas_before, after: $antennas"
eco_line "router violations: $markers"
foreach step $steps {
  eco_line "time: $step"
}
close $eco_report

write_db $out/8_final.odb
write_def $out/final.def
write_verilog $out/final.v
exit [expr {$markers > 0 || $antennas > 0 || [llength $moved] > 0 || $lost != [llength $removed]}]
