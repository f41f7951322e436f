source flow/settings.tcl
source $rules_dir/reserved_tracks.tcl
source flow/reserved_wires.tcl
set_thread_count $threads

set abstract [env_or ABSTRACT $out/views/$design.lef]
set routed_def [env_or CHECK_DEF $out/final.def]
foreach path [list $abstract $routed_def] {
  if {![file exists $path]} {
    puts "abstract: $path is missing"
    exit 1
  }
}
read_lef $tech_lef
read_lef $abstract

# the core from the rows at the head of the routed DEF, each row one row pitch high
set rows {}
set file [open $routed_def]
while {[gets $file line] >= 0 && ![string match "COMPONENTS *" $line]} {
  if {[regexp {^ROW \S+ \S+ \S+ (-?\d+) } $line -> y]} {
    lappend rows $y
  }
}
close $file
set rows [lsort -integer -unique $rows]
set core_low [lindex $rows 0]
set core_high [expr {[lindex $rows end] + [lindex $rows 1] - [lindex $rows 0]}]

# a top with the block in its middle, on the track grid
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] ${design}_probe]
$block setDefUnits $dbu
set margin [expr {10 * round($reserved_pitch * $reserved_every * $dbu)}]
set width [expr {[$master getWidth] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $width [expr {[$master getHeight] + 2 * $margin}]]
set inst [odb::dbInst_create $block $master u_$design]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM

# a minimum-width Metal5 wire of the top on every reserved track over the block's core, from one
# edge of the top to the other
set half [expr {round($reserved_width * $dbu / 2.0)}]
set wires [reserved_wires $block $half [expr {$core_low / double($dbu)}] [expr {$core_high / double($dbu)}] \
  0 $width $margin]

set markers [drc_markers $out/views_check/[file rootname [file tail $abstract]]_drc.rpt]
if {$markers < 0} {
  puts "abstract: the design rule check wrote no report"
  exit 1
}
puts [format "abstract: %s, %d %s wires of %.2f um across the block on the reserved tracks, %d design rule markers" \
  [file tail $abstract] $wires $reserved_layer [expr {2 * $half / double($dbu)}] $markers]
exit [expr {$markers > 0 || $wires == 0}]
