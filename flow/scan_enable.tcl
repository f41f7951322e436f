set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set enable_fanout 8

# split points {x y iterm} into groups of at most size, cutting the longer side at a count
# that keeps the groups even
proc split_points {points size} {
  set groups [expr {([llength $points] + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set low_groups [expr {$groups / 2}]
  set cut [expr {round([llength $points] * double($low_groups) / $groups)}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_points [lrange $sorted $cut end] $size]]
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [$box xCenter] [$box yCenter] $iterm]
}

set points {}
foreach iterm [$enable_net getITerms] {
  lappend points [pin_point $iterm]
}
set sinks [llength $points]

# one buffer per group at the group's centre, level by level up to the port
set masters [list [[ord::get_db] findMaster sg13g2_buf_2] [[ord::get_db] findMaster sg13g2_buf_4]]
set level 0
set buffers 0
set tree {}
while {[llength $points] > $enable_fanout} {
  set master [lindex $masters [expr {min($level, 1)}]]
  set next {}
  set index 0
  foreach group [split_points $points $enable_fanout] {
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach point $group {
      lassign $point px py iterm
      $iterm disconnect
      $iterm connect $net
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    lappend tree $buffer
    incr index
    incr buffers
  }
  set points $next
  incr level
}
foreach point $points {
  [lindex $point 2] connect $enable_net
}

# repairs would otherwise rebuild the tree as chains of inverter pairs
set_dont_touch [lmap inst $tree {get_cells [$inst getName]}]
set_dont_touch [lmap inst $tree {get_nets [[[$inst findITerm X] getNet] getName]}]
puts "scan: scan_en tree of $buffers buffers in $level levels over $sinks loads"
