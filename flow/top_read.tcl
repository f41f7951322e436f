source flow/settings.tcl

set mode [env_or MODE func]
set corner [env_or CORNER slow]
set top_dir [env_or TOP_DIR $out/views_check/top]
set abstract [env_or ABSTRACT $out/views/$design.lef]
set library ${design}_${mode}_$corner
set failures {}

read_lef $tech_lef
read_lef $cell_lef
read_lef $abstract
# the standard cells of the corner give the ports' driving cell
read_liberty [lindex [set ${corner}_libs] 0]
read_liberty $out/views/$library.lib
read_verilog $top_dir/${design}_top.v
link_design ${design}_top
read_sdc $top_dir/${design}_top_$mode.sdc

# the abstract against the timing view, and every pin of the block wired to the top
set block [ord::get_db_block]
set inst [$block findInst u_$design]
if {$inst eq "NULL"} {
  puts "top: FAIL no instance u_$design in ${design}_top"
  exit 1
}
set master [$inst getMaster]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]
foreach pin $lib_pins {
  if {$pin ni $lef_pins} {
    lappend failures "pin $pin of the timing view is not in the abstract"
  }
}
foreach pin $lef_pins {
  if {$pin ni $lib_pins} {
    lappend failures "pin $pin of the abstract is not in the timing view"
  }
}
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
    lappend failures "pin [[$iterm getMTerm] getName] of the abstract is not wired to the top"
  }
}

# ports by the edge of their pin in the abstract
set west {}
set east {}
foreach mterm [$master getMTerms] {
  set box [$mterm getBBox]
  if {[$box xMin] == 0} {
    lappend west [$mterm getName]
  } elseif {[$box xMax] == [$master getWidth]} {
    lappend east [$mterm getName]
  }
}
set west_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] in $west} {
    lappend west_inputs $port
  }
}
set east_outputs {}
foreach port [all_outputs] {
  if {[get_name $port] in $east} {
    lappend east_outputs $port
  }
}
puts "top: $mode $corner: abstract [file tail $abstract], [llength $lef_pins] pins, [llength $west_inputs] west inputs, [llength $east_outputs] east outputs"

# the worst path of each kind, reported in full
proc report_path {name ports side delay} {
  set path [lindex [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    lappend ::failures "no $delay path $name"
    return
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set port [expr {$side eq "from" ? $start : $end}]
  report_checks -$side [get_ports [get_full_name $port]] -path_delay $delay -format full_clock_expanded -digits 3
  puts [format "top: %s %s %-5s %-17s %s to %s, slack %.3f ns" $::mode $::corner \
    [expr {$delay eq "max" ? "setup" : "hold"}] $name [get_full_name $start] [get_full_name $end] [get_property $path slack]]
}
if {[llength $west_inputs] == 0 || [llength $east_outputs] == 0} {
  lappend failures "no west input or no east output pin in the abstract"
} else {
  foreach delay {max min} {
    report_path "from a west input" $west_inputs from $delay
    report_path "to an east output" $east_outputs to $delay
  }
}

foreach failure $failures {
  puts "top: FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
