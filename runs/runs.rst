====
Runs
====

Each row is one run of the flow on the full block. Timing is at the slow corner with the
``func`` constraints, 5% derates and 235 ps setup uncertainty; placement figures use estimated
parasitics, and from run 04 on the figures are the routed repair's, on extracted wires, with hold
at the fast corner. Runs 06 to 15 that ran the sign-off command give its figures instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - :doc:`01 <01_trial_synthesis>`
     - af64608
     - 8
     - placement
     - -1.896
     - -364.4
     - -0.59
     - not run
     - not run
     - 3.27
   * - :doc:`02 <02_four_lane_placement>`
     - 11257ad
     - 4
     - placement
     - -1.704
     - -130.4
     - not judged
     - not run
     - not run
     - 1.93
   * - :doc:`03 <03_clock_tree_and_global_route>`
     - d878add
     - 4
     - global route
     - +0.276
     - 0
     - +0.072
     - 28
     - not run
     - 1.98
   * - :doc:`04 <04_first_route_and_signoff>`
     - 11b732b
     - 4
     - GDS, sign-off in part
     - +0.130
     - 0
     - +0.097 (fast)
     - 3
     - 0
     - 2.11
   * - :doc:`05 <05_frozen_rtl_route>`
     - 1cd62bb
     - 4
     - GDS, sign-off
     - +0.184
     - 0
     - +0.097 (fast)
     - 4
     - 0
     - 2.11
   * - :doc:`06 <06_frozen_rtl_signoff>`
     - f389c62
     - 4
     - GDS, full sign-off
     - +0.181
     - 0
     - +0.119 (fast)
     - 4
     - 0
     - 2.12
   * - :doc:`07 <07_testbench_time_signoff>`
     - 14afa33
     - 4
     - GDS, full sign-off
     - +0.181
     - 0
     - +0.119 (fast)
     - 4
     - 0
     - 2.12
   * - :doc:`08 <08_handoff_views>`
     - e9a0369
     - 4
     - hand-off views of run 07's layout
     - +0.181
     - 0
     - +0.119 (fast)
     - 4
     - 0
     - 2.12
   * - :doc:`09 <09_decimator_test_signoff>`
     - d53c755
     - 4
     - GDS, full sign-off
     - +0.181
     - 0
     - +0.119 (fast)
     - 4
     - 0
     - 2.12
   * - :doc:`10 <10_pocket_blockage_trial>`
     - b095579 and a trial blockage
     - 4
     - global route, dropped
     - +0.151
     - 0
     - +0.095
     - 1
     - not run
     - 2.04 (placement)
   * - :doc:`11 <11_strict_antenna_check>`
     - d3dbe3a
     - 4
     - stricter antenna check of run 09's layout
     - +0.181
     - 0
     - +0.119 (fast)
     - 4
     - 0
     - 2.12
   * - :doc:`12 <12_views_for_the_chip>`
     - ed304ce
     - 4
     - hand-off views of run 09's layout
     - +0.181
     - 0
     - +0.119 (fast)
     - 4
     - 0
     - 2.12
   * - :doc:`13 <13_west_column_and_band>`
     - 16bfb36
     - 4
     - GDS, sign-off of timing and electrical rules
     - +0.215
     - 0
     - +0.143 (fast)
     - 0
     - 0
     - 2.12
   * - :doc:`14 <14_sync_end_flag>`
     - 29abcc6
     - 4
     - bench and mutants, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`15 <15_signoff_pass>`
     - b2014ea
     - 4
     - GDS, full sign-off, SIGNOFF PASS
     - +0.215
     - 0
     - +0.143 (fast)
     - 0
     - 0
     - 2.12
   * - :doc:`16 <16_end_flag_proof>`
     - eddbe9f
     - 4
     - end-flag proof and its input check, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`17 <17_extra_drc_rules>`
     - 8023d0d
     - 4
     - the kit's extra DRC rules on release 1.0's GDS
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
   * - :doc:`18 <18_mixer_two_multipliers>`
     - 5715607
     - 4
     - synthesis, mixer unit test, testbench and end-flag proof, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`19 <19_release_1_1>`
     - 46a3ca7
     - 4
     - GDS, full sign-off, SIGNOFF PASS, release 1.1
     - +0.207
     - 0
     - +0.133 (fast)
     - 0
     - 0
     - 1.98
   * - :doc:`20 <20_enable_toggle>`
     - 1fafce0
     - 4
     - enable toggle test on the whole block, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`21 <21_release_1_2_eco>`
     - 5fb25f7
     - 4
     - ECO on release 1.1's routed database, GDS, full sign-off, release 1.2
     - +0.207
     - 0
     - +0.133 (fast)
     - 0
     - 0
     - 1.98
   * - :doc:`22 <22_release_1_3>`
     - b9be8cd
     - 4
     - GDS, full sign-off, SIGNOFF PASS, release 1.3
     - +0.206
     - 0
     - +0.145 (fast)
     - 0
     - 0
     - 2.05
   * - :doc:`23 <23_release_1_4>`
     - e65aaa2
     - 4
     - GDS, full sign-off, SIGNOFF PASS, release 1.4
     - +0.229
     - 0
     - +0.142 (fast)
     - 0
     - 0
     - 2.05
