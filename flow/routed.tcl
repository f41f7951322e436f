proc timing_line {file title {stage final}} {
  foreach corner {slow fast} {
    set line [format "%s, %s corner: setup worst %.3f ns total %.3f ns, hold worst %.3f ns total %.3f ns" $title $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    puts $file $line
    puts "$stage: $line"
  }
}

# extracted wires reach the timer through a written SPEF
proc extract {} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::out/final.spef
  read_spef $::out/final.spef
}

proc router_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set drc_file [open $path]
  set markers [regexp -all -line {^violation type} [read $drc_file]]
  close $drc_file
  return $markers
}
