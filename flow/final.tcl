source flow/settings.tcl
set_thread_count $threads

read_views {slow fast}
read_db $out/7_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
source $rules_dir/routing_layers.tcl
source $rules_dir/padding.tcl

set block [ord::get_db_block]
set file [open $reports/final.rpt w]

source flow/routed.tcl

extract
timing_line $file "routed"

# eco on the routed database: repair only where the extracted wires miss, then reroute what
# the repair touched
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
  set start [clock seconds]
  remove_fillers
  set sram_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_clocks [get_pins "[$inst getName]/A_CLK"]
    }
  }
  set_clock_uncertainty -hold 0.15 $sram_clocks
  source flow/clock_source.tcl
  set clock_trunks [lmap net [clock_trunk_nets $block] {$net getName}]
  source_hook clock_layers
  global_route -start_incremental
  repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement
  file delete $reports/final_drc.rpt
  detailed_route -output_drc $reports/final_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $signal_top_layer \
    -first_nets $clock_trunks
  puts $file "eco: [router_markers $reports/final_drc.rpt] router violations, [expr {[clock seconds] - $start}] s"
  extract
  timing_line $file "after eco"
} else {
  puts $file "eco: not needed"
}
puts $file "antenna violations: [check_antennas -report_file $reports/final_antenna.rpt]"
close $file

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/final_hold.rpt

write_db $out/8_final.odb
write_def $out/final.def
write_verilog $out/final.v
