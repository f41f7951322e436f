source flow/settings.tcl
source flow/scan_map.tcl
set_thread_count $threads

read_views
read_db $out/1_floorplan.odb

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "scan: the netlist has no scan_en port"
  exit 1
}
set scan_enable [$port getNet]

proc flip_flops {} {
  set insts {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return $insts
}

set flops [flip_flops]
array set equivalent {}
array set swapped {}

# each flop is rebuilt on its scan master under the same name, with the
# scan input on its own output until the chains are stitched after placement
foreach inst $flops {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists equivalent($name)]} {
    set equivalent($name) [scan_equivalent $master]
  }
  set scan $equivalent($name)
  if {$scan eq ""} {
    continue
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  if {[dict exists $nets Q]} {
    set output [dict get $nets Q]
  } else {
    set output [odb::dbNet_create $block "[string map {\\ {}} $inst_name]_scan_q"]
    lappend nets Q $output
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $scan $inst_name]
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SCE] connect $scan_enable
  [$new findITerm SCD] connect $output
  if {![info exists swapped($name)]} {
    set swapped($name) 0
  }
  incr swapped($name)
}

# what is left
set remaining {}
foreach inst [flip_flops] {
  if {"SCE" ni [signal_pins [$inst getMaster]]} {
    lappend remaining [$inst getName]
  }
}

set file [open $reports/scan_swap.rpt w]
set total 0
foreach name [lsort [array names swapped]] {
  puts $file [format "%-20s -> %-20s %6d" $name [$equivalent($name) getName] $swapped($name)]
  incr total $swapped($name)
}
puts $file "swapped $total of [llength $flops] flip-flops, [llength $remaining] without scan"
foreach name [lrange $remaining 0 49] {
  puts $file "  no scan: $name"
}
close $file
puts "scan: swapped $total of [llength $flops] flip-flops, [llength $remaining] without scan"
if {[llength $remaining] > 0} {
  puts "scan: FAILED, [llength $remaining] flip-flops have no scan equivalent (first [lindex $remaining 0])"
  exit 1
}

write_db $out/2_scan.odb
write_def $out/2_scan.def
