source flow/settings.tcl
set_thread_count $threads

read_views
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
source $rules_dir/padding.tcl
source $rules_dir/routing_layers.tcl

set block [ord::get_db_block]
set start [clock seconds]

# the router writes the report only where some gcell is over capacity, so each route starts
# without one and a route that leaves none has no overflow
proc overflow_of {path} {
  set total 0
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity used]} {
      incr total [expr {max(0, $used - $capacity)}]
    }
  }
  close $file
  return $total
}

proc timing_line {file title} {
  set line [format "%s: setup worst %.3f ns total %.3f ns, hold worst %.3f ns total %.3f ns" $title \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts $file $line
  puts "grt: $line"
}

# routing
source flow/clock_source.tcl
set clock_trunks [lmap net [clock_trunk_nets $block] {$net getName}]
source_hook clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $reports/grt_congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt
set overflow [overflow_of $reports/grt_congestion.rpt]
set route_seconds [expr {[clock seconds] - $start}]

set file [open $reports/grt.rpt w]
puts $file "overflow after global route: $overflow tracks"
puts "grt: overflow after global route: $overflow tracks"
estimate_parasitics -global_routing
timing_line $file "global route"

# setup and hold on the routed wires, with the same 0.1 ns extra hold margin at the SRAMs
# as after the tree
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clocks [get_pins "[$inst getName]/A_CLK"]
  }
}
set_clock_uncertainty -hold 0.15 $sram_clocks
set repair_start [clock seconds]
global_route -start_incremental
repair_timing -setup -skip_last_gasp
repair_timing -hold
detailed_placement
file delete $reports/grt_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
timing_line $file "after repair"
set repair_seconds [expr {[clock seconds] - $repair_start}]

# antennas
set antenna_start [clock seconds]
repair_antennas
check_placement
set antennas [check_antennas -report_file $reports/grt_antenna.rpt]
set overflow [overflow_of $reports/grt_congestion.rpt]
estimate_parasitics -global_routing
timing_line $file "after antenna repair"
puts $file "antenna violations left: $antennas"
puts $file "overflow: $overflow tracks"
puts $file "global route $route_seconds s, repair $repair_seconds s, antennas [expr {[clock seconds] - $antenna_start}] s"
close $file
puts "grt: overflow $overflow tracks, antenna violations $antennas"

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/grt_hold.rpt

write_guides $out/6_grt.guide

# clock nets above the leaves, by their guides: a guide on Metal2 or Metal3 longer than one
# gcell is wire below the clock layers, where pin access alone spans a single gcell
array unset clock_kind
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set clock_kind([$net getName]) leaf
  }
}
foreach net $clock_trunks {
  set clock_kind($net) upper
}
set low {upper 0 leaf 0}
set nets {upper 0 leaf 0}
set file [open $out/6_grt.guide]
set name ""
set gcell 0
while {[gets $file line] >= 0} {
  if {$line eq "("} {
    continue
  } elseif {$line eq ")"} {
    set name ""
  } elseif {$name eq ""} {
    set name $line
    set kind ""
    if {[info exists clock_kind($name)]} {
      set kind $clock_kind($name)
      dict incr nets $kind
    }
  } elseif {[regexp {^(\d+) (\d+) (\d+) (\d+) (\S+)$} $line -> x1 y1 x2 y2 layer]} {
    if {$gcell == 0} {
      set gcell [expr {min($x2 - $x1, $y2 - $y1)}]
    }
    if {$kind ne "" && $layer in {Metal2 Metal3} && ($x2 - $x1 > $gcell || $y2 - $y1 > $gcell)} {
      dict incr low $kind
    }
  }
}
close $file
set file [open $reports/grt.rpt a]
puts $file [format "clock guides on Metal2 or Metal3 past one gcell: %d on %d nets above the leaves, %d on %d leaf nets" \
  [dict get $low upper] [dict get $nets upper] [dict get $low leaf] [dict get $nets leaf]]
close $file
write_db $out/6_grt.odb
write_def $out/6_grt.def
