source flow/settings.tcl
set_thread_count $threads

read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_repeater {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# the scan input that a net reaches through buffers and inverter pairs
proc scan_input_below {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[is_repeater $inst]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
          set output [$inst findITerm Y]
        }
        lappend nets [$output getNet]
      }
    }
  }
  return ""
}

# a broken copy for the check's own test: one flip-flop is left out of its chain
set broken [env_or SCAN_BREAK ""]
if {$broken ne ""} {
  lassign [split $broken :] chain position
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index <= $position} {incr index} {
    set skipped [scan_input_below $net]
    if {$skipped eq ""} {
      puts "netlist: chain $chain ends at flip-flop $index, before $position"
      exit 1
    }
    set net [[[$skipped getInst] findITerm Q] getNet]
  }
  set next [scan_input_below $net]
  if {$next eq ""} {
    puts "netlist: chain $chain ends at flip-flop $position"
    exit 1
  }
  $next disconnect
  $next connect [$skipped getNet]
  puts "netlist: chain $chain skips [[$skipped getInst] getName]"
}

write_verilog $::env(NETLIST)
puts "netlist: $::env(CHECK_DB) written to $::env(NETLIST)"
