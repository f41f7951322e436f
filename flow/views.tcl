source flow/settings.tcl
set_thread_count $threads

set view [env_or VIEW func_slow]
set views_dir $out/views
file mkdir $views_dir

# abstract
if {$view eq "abstract"} {
  source $rules_dir/reserved_tracks.tcl
  read_views {}
  read_db $out/8_final.odb

  set whole_lef $out/views_check/${design}_whole_layers.lef
  file mkdir [file dirname $whole_lef]
  write_abstract_lef -bloat_occupied_layers $whole_lef

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $reserved_layer]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  set file [open $whole_lef]
  set lines [split [read $file] \n]
  close $file
  set obs [lsearch -exact $lines "  OBS"]
  set at [lsearch -exact -start [expr {max($obs, 0)}] $lines "    LAYER $reserved_layer ;"]
  if {$obs < 0 || $at < 0 || ![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} [lindex $lines $at+1] -> x1 y1 x2 y2]
      || [string match "*RECT*" [lindex $lines $at+2]]} {
    puts "views: $whole_lef has no single $reserved_layer obstruction to open"
    exit 1
  }

  # each strip of obstruction keeps the spacing that the layer's table gives a shape of its height,
  # 0.24 um between two tracks and 0.6 um beyond the first and last track, where the strips are over
  # 10 um high
  proc strip_spacing {layer room sides length} {
    set spacing [$layer getSpacing]
    foreach round {1 2 3} {
      set spacing [$layer findV55Spacing [expr {$room - $sides * $spacing}] $length]
    }
    return $spacing
  }
  set width [expr {round($reserved_width * $dbu)}]
  set half [expr {$width / 2}]
  set step [expr {round($reserved_pitch * $reserved_every * $dbu)}]
  set bottom [expr {round($y1 * $dbu)}]
  set top [expr {round($y2 * $dbu)}]
  set centers [lmap y [reserved_track_ys [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] {
    expr {round($y * $dbu)}
  }]
  set inner [strip_spacing $layer [expr {$step - $width}] 2 [$die dx]]
  set below [strip_spacing $layer [expr {[lindex $centers 0] - $half - $bottom}] 1 [$die dx]]
  set above [strip_spacing $layer [expr {$top - [lindex $centers end] - $half}] 1 [$die dx]]

  # one strip below each reserved track over the core, and one above the last
  set strips {}
  set low $bottom
  foreach center $centers {
    set space_below [expr {$center == [lindex $centers 0] ? $below : $inner}]
    set space_above [expr {$center == [lindex $centers end] ? $above : $inner}]
    lappend strips [format "     RECT  %s %.3f %s %.3f ;" $x1 [expr {$low / double($dbu)}] $x2 \
      [expr {($center - $half - $space_below) / double($dbu)}]]
    set low [expr {$center + $half + $space_above}]
  }
  lappend strips [format "     RECT  %s %.3f %s %.3f ;" $x1 [expr {$low / double($dbu)}] $x2 [expr {$top / double($dbu)}]]
  set lines [lreplace $lines $at+1 $at+1 {*}$strips]

  set file [open $views_dir/$design.lef w]
  puts -nonewline $file [join $lines \n]
  close $file
  puts [format "views: abstract written, %s open on %d reserved tracks, %.2f um wide, %.2f um beside the margins" \
    $reserved_layer [llength $centers] [expr {($width + 2 * $inner) / double($dbu)}] \
    [expr {($width + $inner + max($below, $above)) / double($dbu)}]]
  exit
}

# constraints of one mode with the clock arrivals resolved
if {$view in {func shift}} {
  read_views slow
  read_db $out/8_final.odb
  read_spef $out/final.spef
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$view.sdc
  write_sdc -no_timestamp $views_dir/${design}_$view.sdc
  puts "views: $view constraints written"
  exit
}

# a timing view of one mode at one corner, with only that corner's libraries loaded so that no
# view can take another corner's delays
lassign [split $view _] mode corner
read_views $corner
read_db $out/8_final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/${design}_$mode.sdc
write_timing_model -library_name ${design}_${mode}_$corner $views_dir/${design}_${mode}_$corner.lib
puts "views: $mode timing view at the $corner corner written"

# a view keeps the reset pins only as recovery arcs, so the share of their bound that the block
# leaves to the top is reported here
foreach pin {rst_n ring_rst_n} {
  set path [lindex [find_timing_paths -from [get_ports $pin] -path_delay max -sort_by_slack] 0]
  puts [format "views: %s %s: %s to the flip-flops it clears, slack %.3f ns" $mode $corner $pin [get_property $path slack]]
}
