# clock margins
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# the block's timing views are written without the driving cell, which they would otherwise count
# into every arc from an input
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# clock-domain crossings
set crossing_bound 7.843

# the ring handshake holds its data stable while a toggle passes a two-flop synchronizer, so
# each path between the clocks only has to settle within one core cycle
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound

# the clocks have no fixed phase, so a hold check between them is meaningless
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# sample stream
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core_edge -max 3.1 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs

set_input_delay {*}$core_edge -max 3.5 [get_ports {time_count[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {time_count[*]}]

# record stream
set_input_delay {*}$core_edge -max 3.9 [get_ports rec_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rec_ready]

set record_outputs [get_ports {rec_valid rec_data[*] rec_last}]
set_output_delay {*}$core_edge -max 3.9 $record_outputs
set_output_delay {*}$core_edge -min 0.0 $record_outputs

# register ring
set ring_inputs [get_ports {ring_in[*] ring_in_frame}]
set_input_delay {*}$ring_edge -max 20.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out[*] ring_out_frame}]
set_output_delay {*}$ring_edge -max 20.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# test control
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 3.9 $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs

# scan chains, half the period of their clock each way: the last chain holds the ring_clk
# flip-flops and every other chain the clk ones, and a chain stitched otherwise misses the
# crossing bound in shift
set chains [llength [get_ports {scan_in[*]}]]
set ring_chain [expr {$chains - 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $ring_chain} {
        set edge $ring_edge
        set budget [expr {$ring_period / 2}]
    } else {
        set edge $core_edge
        set budget [expr {$core_period / 2}]
    }
    set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set reset_inputs [get_ports {rst_n ring_rst_n}]

# in operation each pin clears its own domain's reset synchronizer and the first stage of the
# other domain's crossing clear, whose output clears that side of the crossing synchronously and is
# timed as an ordinary path. one core cycle to those clear pins keeps the crossing's clear ahead of
# the handshake toggles that the same reset clears
set_max_delay -ignore_clock_latency -from $reset_inputs $crossing_bound

# the release is synchronized in operation and the pins are static in test, so removal
# against the pins is not checked
set_false_path -hold -from $reset_inputs
