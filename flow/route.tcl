source flow/settings.tcl
set_thread_count $threads

read_views
read_db $out/6_grt.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
source $rules_dir/routing_layers.tcl
source $rules_dir/padding.tcl

set block [ord::get_db_block]
set start [clock seconds]

# the detailed route only follows a global route within the overflow limit
set overflow ""
if {[file exists $reports/grt.rpt]} {
  set file [open $reports/grt.rpt]
  regexp -line {^overflow: (\d+) tracks} [read $file] -> overflow
  close $file
}
if {$overflow eq "" || $overflow > $route_overflow_limit} {
  puts "route: global route overflow [expr {$overflow eq {} ? {unknown} : $overflow}] tracks, over the limit of $route_overflow_limit"
  exit 1
}

# fill before routing; decap cells are left out because they break the Metal1 rules
filler_placement $fill_cells
global_connect
check_placement

file delete $reports/route_drc.rpt
# clock nets above the leaves go first and keep to their guides on Metal4 and Metal5; a
# timing-driven route would move them by slack, down to Metal2 and Metal3 in places
source flow/clock_source.tcl
set clock_trunks [lmap net [clock_trunk_nets $block] {$net getName}]
source_hook clock_layers
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $signal_top_layer \
  -first_nets $clock_trunks -no_timing -verbose 1
set route_seconds [expr {[clock seconds] - $start}]

set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set drc_file [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
}
set antennas [check_antennas -report_file $reports/route_antenna.rpt]

write_db $out/7_route.odb
write_def $out/7_route.def

estimate_parasitics -global_routing
set file [open $reports/route.rpt w]
puts $file "router violations: $markers"
puts $file "antenna violations: $antennas"
puts $file [format "setup worst %.3f ns total %.3f ns, hold worst %.3f ns total %.3f ns (global route estimate)" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $file "detailed route $route_seconds s"
close $file
puts "route: $markers router violations, $antennas antenna violations"
