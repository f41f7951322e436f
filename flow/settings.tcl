proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# a tool's own commands come in through hook files named by HOOK_<NAME>, and a flow without
# them runs on plain commands
proc source_hook {name} {
  set path [env_or HOOK_[string toupper $name] ""]
  if {$path ne ""} {
    uplevel #0 [list source $path]
  }
}

# the router's design rule check of the loaded block, written to path: the number of markers, or -1
# where the check wrote no report
proc drc_markers {path} {
  file delete $path
  drt::check_drc -output_file $path
  if {![file exists $path]} {
    return -1
  }
  set file [open $path]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  return $markers
}

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the flow's platform views of the kit, which name the via rules as the sign-off reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set sram_lefs [lmap master $sram_masters {string cat $kit/sg13g2_sram/lef/$master.lef}]
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set typ_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend typ_libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
# the SRAMs have no -40 C view, so their -55 C one stands in
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# the kit's views for a session: Liberty of one corner as it stands, of several by corner, or none
proc read_views {{corners slow}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [set ::${corners}_libs] {
      read_liberty $lib
    }
    return
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set site CoreSite

# build
set design otranto
set lanes [env_or LANES 8]
set threads [env_or THREADS 8]
set out [env_or OUT build/otranto]
set rules_dir [env_or RULES build/rules]
set reports $out/reports
set netlist [env_or NETLIST $out/synth/$design.v]
file mkdir $out $reports

# rules
set pad_min_signal_pins 6
set pad_sites 1
set reserved_layer Metal5
set reserved_every 4
set reserved_phase 0
set signal_layers Metal2-Metal5
set signal_top_layer Metal5
set clock_trunk_layers Metal4-Metal5

# floorplan
set utilization 0.62
set aspect_ratio 1.5

# the core that release 1.1's scan netlist gave at 62% and 1.5 to 1, fixed at its RTL freeze, so
# later netlists keep it; FROZEN_CORE=derive sizes the core from the netlist again
set frozen_core [env_or FROZEN_CORE {2505.12 1670.76}]
set halo 40.0
set core_margin_x 10.08
set core_margin_y 11.34
set track_pitch_x 0.48
set track_pitch_y 0.42
set corner_clearance 80.0
set min_band_height 80.0
set pin_layer_hor Metal3
set pin_layer_ver Metal2
set pin_min_distance 2

# the channelizer column and the power memory stand one halo in from the west edge, so the strip
# beside them holds no cells and serves as a routing channel
set column_inset $halo

# rows between the power memory and the first bank, one halo high, hold the power memory's
# output registers at its pins
set chan_column_gap 120.0

# the band is filled less than the regions, because the lane bus and the records cross it
set band_utilization [env_or BAND_UTILIZATION 0.55]

# power grid
set rail_width 0.44
set strap_width_m5 0.96
set strap_period_m5 72
set strap_width_tm1 2.2
set strap_pitch_tm1 75.6
set strap_offset_tm1 13.6

# each net's rails climb to every other one of its TopMetal1 straps, so that only one strap column
# in two takes the stacks' tracks from the horizontal layers
set rail_stack_every 2

# placement
set place_density 0.70

# the routability pass swells cells until the busiest gcells are estimated at 80% of their tracks,
# since at 100% the decoder's part of the band kept one track over capacity beside the straps
set routability_target 0.80
set routability_inflation 3
set func_sdc [env_or FUNC_SDC constraints/otranto_func.sdc]
set layer_adjustments [env_or LAYER_ADJUSTMENTS {Metal2 0.4 Metal3 0.25 Metal4 0.15 Metal5 0.15}]

# routing
set route_overflow_limit [env_or ROUTE_OVERFLOW_LIMIT 0]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# the routed repair aims at the 0.2 ns of setup slack that release 1.0 kept at sign-off: at 0.05 the
# 1.1 layout ended at +0.070 ns, on a carrier loop rotator path that the extracted wires had taken
# to -0.004 ns
set eco_setup_margin 0.2
set eco_hold_margin 0.1
