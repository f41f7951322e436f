source flow/settings.tcl
set_thread_count $threads

set corner [env_or CORNER slow]
if {$corner ni {slow typ fast}} {
  puts "clock: unknown corner $corner, expected one of slow typ fast"
  exit 1
}

read_views $corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script

# wires
set spef [env_or CHECK_SPEF ""]
set wires [env_or CLOCK_WIRES global]
if {$spef ne ""} {
  read_spef $spef
  set wires spef
} elseif {$wires eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} elseif {$wires eq "global" && ![catch {estimate_parasitics -global_routing}]} {
  set wires global
} else {
  estimate_parasitics -placement
  set wires placement
}

proc lib_cell {inst} {
  return [get_lib_cells -quiet */[[$inst getMaster] getName]]
}

proc output_pin {inst} {
  foreach name {GCLK X Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# clock pins below a port: clock gates, and the flip-flops and SRAMs at the leaves; other
# loads on the tree, such as antenna diodes, take no clock and are only counted
proc clock_sinks {port} {
  set gates {}
  set leaves {}
  set others 0
  set drivers [list $port]
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lib_cell $inst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$cell ne "" && [get_property $cell is_clock_gate]} {
        lappend gates $name
      } elseif {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        if {[get_property [get_pins $name] is_register_clock]} {
          lappend leaves $name
        } else {
          incr others
        }
        continue
      }
      set output [output_pin $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lappend drivers "[$inst getName]/[[$output getMTerm] getName]"
      }
    }
  }
  return [list $gates $leaves $others $drivers]
}

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    puts "clock: no clock arrival at $pin"
    exit 1
  }
  return $value
}

# a tree net without wires would pass with arrivals far too early
set annotation $out/clock_annotation_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated {}
set file [open $annotation]
foreach line [split [read $file] \n] {
  dict set unannotated [string trim $line] 1
}
close $file

# insertion over every clock pin, skew over the leaves
set insertion_limit [env_or INSERTION_LIMIT 3.0]
set skew_limit [env_or SKEW_LIMIT 0.6]
set failed 0
foreach clock {clk ring_clk} {
  lassign [clock_sinks $clock] gates leaves others drivers
  if {[llength $leaves] == 0} {
    puts "clock: $clock reaches no flip-flop"
    exit 1
  }
  set bare [lmap driver $drivers {expr {[dict exists $unannotated $driver] ? $driver : [continue]}}]
  if {[llength $bare] > 0} {
    puts "clock: $corner $clock has [llength $bare] of [llength $drivers] tree nets without wires ($wires), first [lindex $bare 0]"
    exit 1
  }
  set leaf_arrivals [lmap pin $leaves {arrival $pin}]
  set gate_arrivals [lmap pin $gates {arrival $pin}]
  set latest [tcl::mathfunc::max {*}$leaf_arrivals {*}$gate_arrivals]
  set leaf_low [tcl::mathfunc::min {*}$leaf_arrivals]
  set skew [expr {[tcl::mathfunc::max {*}$leaf_arrivals] - $leaf_low}]
  set verdict pass
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
  }
  set gate_range ""
  if {[llength $gates] > 0} {
    set gate_range [format ", %d clock gates at %.3f to %.3f ns" [llength $gates] \
      [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals]]
  }
  puts [format "clock: %-4s %-8s insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f), %d leaves from %.3f ns%s, %d other loads, %s wires: %s" \
    $corner $clock $latest $insertion_limit $skew $skew_limit [llength $leaves] $leaf_low $gate_range $others $wires $verdict]
}
exit $failed
