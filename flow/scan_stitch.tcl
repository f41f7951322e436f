set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  puts "scan: the netlist has no scan_in ports"
  exit 1
}

source flow/clock_source.tcl

proc synchronizer_first_stage {inst} {
  return [regexp {(^|\.)stage1(\[\d+\])?\$} [string map {\\ {} / .} [$inst getName]]]
}

# position of a point along a hilbert curve over a square of 2^order bins
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# flip-flops by clock domain
set core [$block getCoreArea]
set order 10
set bin [expr {max([$core dx], [$core dy]) / double(1 << $order)}]
array unset domain_flops
set orphans {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    lappend orphans [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x [expr {min((1 << $order) - 1, int(([$box xCenter] - [$core xMin]) / $bin))}]
  set y [expr {min((1 << $order) - 1, int(([$box yCenter] - [$core yMin]) / $bin))}]
  lappend domain_flops($source) [list [hilbert_index $order $x $y] $inst]
}
if {[llength $orphans] > 0} {
  puts "scan: [llength $orphans] scan flip-flops reach no clock port, first [lindex $orphans 0]"
  exit 1
}
if {[lsort [array names domain_flops]] ne {clk ring_clk}} {
  puts "scan: clock domains [array names domain_flops], expected clk and ring_clk"
  exit 1
}

# the last chain holds the ring_clk domain, as the constraints expect
set ring_chains 1
set core_chains [expr {$chain_count - $ring_chains}]
set chains {}
foreach {source count} [list clk $core_chains ring_clk $ring_chains] {
  set ordered {}
  foreach item [lsort -integer -index 0 $domain_flops($source)] {
    lappend ordered [lindex $item 1]
  }
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend chains [list $source [lrange $ordered $first $last]]
  }
}

# a chain must not end on a synchronizer's first stage
set moved 0
set stitched {}
foreach chain $chains {
  lassign $chain source flops
  for {set turn 0} {$turn < [llength $flops] && [synchronizer_first_stage [lindex $flops end]]} {incr turn} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    incr moved
  }
  lappend stitched [list $source $flops]
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# stitch: scan_in buffer, flip-flops in curve order, scan_out buffer
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set ties 0
set file [open $reports/scan_chains.rpt w]
puts $file [format "%-6s %-9s %7s %9s  %s" chain clock flops "wire um" "last flip-flop"]
set index -1
foreach chain $stitched {
  incr index
  lassign $chain source flops
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]

  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  place_near $in_buffer {*}[port_point $in_port]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm X] connect $previous

  set length 0
  set last_point [port_point $in_port]
  foreach inst $flops {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
    set box [$inst getBBox]
    set point [list [$box xCenter] [$box yCenter]]
    set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
  }

  # synthesis tied the outputs low, the chain now drives them
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      puts "scan: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
      exit 1
    }
    odb::dbInst_destroy $tie
    incr ties
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  place_near $out_buffer {*}[port_point $out_port]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  puts $file [format "%-6d %-9s %7d %9.0f  %s" $index $source [llength $flops] [expr {$length / double($dbu)}] \
    [[lindex $flops end] getName]]
}
close $file
set port_buffers [concat [get_cells scan_in_buffer_*] [get_cells scan_out_buffer_*]]
set_dont_touch $port_buffers
puts "scan: [llength $stitched] chains stitched, $ties ties removed, $moved chain ends moved off a synchronizer"
