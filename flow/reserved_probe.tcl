source flow/settings.tcl
source $rules_dir/reserved_tracks.tcl
source flow/reserved_wires.tcl
set_thread_count $threads

set routed_db [env_or CHECK_DB $out/8_final.odb]
if {![file exists $routed_db]} {
  puts "probe: $routed_db is missing"
  exit 1
}
read_views {}
read_db $routed_db

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer [$tech findLayer $reserved_layer]
set core [$block getCoreArea]
set die [$block getDieArea]

# the obstructions give way to a minimum-width wire of a net of its own on every reserved track;
# PROBE_PHASE moves the wires onto other tracks, to see the check fail
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box dx] == [$die dx]} {
    odb::dbObstruction_destroy $obstruction
  }
}
set reserved_phase [env_or PROBE_PHASE $reserved_phase]
set half [expr {round([$layer getWidth] / 2.0)}]
set wires [reserved_wires $block $half [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
  [$core xMin] [$core xMax]]

set markers [drc_markers $reports/reserved_probe_drc.rpt]
if {$markers < 0} {
  puts "probe: the design rule check wrote no report"
  exit 1
}
puts [format "probe: %d Metal5 wires of %.2f um on the reserved tracks (phase %d), %d design rule markers" \
  $wires [expr {2 * $half / double($dbu)}] $reserved_phase $markers]
exit [expr {$markers > 0}]
