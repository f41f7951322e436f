source flow/settings.tcl
set_thread_count $threads

set view [env_or VIEW slow]
set views_dir $out/views
file mkdir $views_dir

# constraints of one mode with the clock arrivals resolved, and the abstract with the func mode
if {$view in {func shift}} {
  read_views slow
  read_db $out/8_final.odb
  read_spef $out/final.spef
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$view.sdc
  write_sdc -no_timestamp $views_dir/${design}_$view.sdc
  if {$view eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  }
  puts "views: $view constraints written"
  exit
}

# a timing view of one corner, with only that corner's libraries loaded so that no view can take
# another corner's delays
read_views $view
read_db $out/8_final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $func_sdc
write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
puts "views: $view timing view written"
