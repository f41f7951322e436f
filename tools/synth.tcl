lassign $argv out lanes threads sdc
set sources [lrange $argv 4 end]
set macros {512x32 256x32 512x64 64x64}
set ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

# libraries at the slow corner, macros last
read_liberty $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $ref/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

# wires from the layout views
read_lef -tech $ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $ref/sg13g2_sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}

# scan flops are left to the scan swap after the floorplan, so their muxes never carry logic
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -per_port

# design
read_rtl -top otranto -parameter LANES=$lanes -ignore_assertions {*}$sources
set_reset_inputs {rst_n ring_rst_n}

# registers stay as written, so the netlist pairs with the RTL register by register
set_design_rules -same_polarity -rebuild products

# the lanes' and channelizer's multipliers are written as split products, which must be rebuilt as
# product trees; the aim below the estimate leaves slack for the wires that placement adds
set_layout_estimate -figures {aim 0.85}
set_register_policy keep
set_keep_registers

# units stay apart until the netlist is written, so every cell name starts with its unit
set_keep_hierarchy {smp_in lane_bus chan_fft carrier_det burst_sched lane bch_dec rec_out ring_if}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
report_cell_usage -flat > $out/cell_usage.txt
write_netlist -flat -paths $out/otranto.v

# worst setup slack by top-level instance, with ideal clocks and wires by fanout
set worst [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack >= 1e29} continue
    set unit (top)
    set name [get_full_name $pin]
    regexp {^(g_\w+\[\d+\]\.[^./]+|[^./]+)[./]} [regsub {/[^/]*$} $name {}] -> unit
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $name]
    }
}
set report [open $out/slack_by_unit.txt w]
puts $report [format "%-20s %9s  %s" instance slack endpoint]
foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack name
    puts $report [format "%-20s %9.3f  %s" $unit $slack $name]
}
close $report

# cell counts by top-level instance
set counts [dict create]
set netlist [open $out/otranto.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+((?:sg13g2|RM_IHPSG13)_\w+)\s+\\?(\S+)} $line -> cell name]} continue
    set unit (top)
    regexp {^(g_\w+\[\d+\]\.[^.]+|[^.]+)\.} $name -> unit
    set flop [regexp {_(dfrbp|sdf|dlh|dll)} $cell]
    foreach key [list $unit total] {
        dict incr counts "$key cells"
        dict incr counts "$key flops" $flop
    }
}
close $netlist

set units [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
set report [open $out/cell_counts.txt w]
puts $report [format "%-20s %9s %9s" instance cells flops]
foreach unit [concat [lsearch -all -inline -not $units total] total] {
    puts $report [format "%-20s %9d %9d" $unit [dict get $counts "$unit cells"] [dict get $counts "$unit flops"]]
}
close $report
