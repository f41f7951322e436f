source flow/settings.tcl
set_thread_count $threads

read_views {}
read_def [env_or IMAGE_DEF $out/6_grt.def]
source $rules_dir/routing_layers.tcl
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the heat map is filled only in a session with a window, so this runs with the window offscreen
global_route -allow_congestion
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
# the dump also fills the map for the picture
gui::dump_heatmap Routing [env_or CONGESTION_CSV $reports/congestion.csv]

set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width [env_or IMAGE_WIDTH 1400] \
  -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  [env_or IMAGE $reports/congestion.png]
exit
