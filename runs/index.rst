====
Runs
====

Each row is one run of the flow on the full block. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and 250 ps setup uncertainty. Placement timing uses ideal clocks and placement parasitics, so hold is shown before
any hold repair. Cell counts leave out ties and the buffers that synthesis leaves on long nets. The account of the
sign-off runs up to r33 is in :doc:`history`.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Logic and flop area (um2)
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
   * - :doc:`r01_first_placement`
     - 047224d
     - placement
     - 49,264
     - 807,189
     - -4.26
     - -1737.77
     - not reported
     - not routed
     - not routed
   * - :doc:`r02_mapping_and_size`
     - ef0ca63 (before the issue-flag change)
     - placement
     - 41,774
     - 780,470
     - -3.10
     - -257.54
     - not reported
     - not routed
     - not routed
   * - :doc:`r03_issue_flags`
     - ef0ca63
     - placement
     - 42,114
     - 780,731
     - -0.06
     - -0.29
     - -0.72
     - not routed
     - not routed
   * - :doc:`r04_stitch_and_clock_tree`
     - d622e87
     - clock tree
     - 42,144 before the tree
     - 780,470 before the tree
     - -0.104
     - -0.227
     - 0.000 (slow and fast)
     - not routed
     - not routed
   * - :doc:`r05_global_route_overflow`
     - d622e87
     - global route (stopped)
     - as r04
     - as r04
     - -0.55
     - -19.95
     - -0.12 slow, -0.14 fast
     - 90,874
     - not routed
   * - :doc:`r06_bank_fences`
     - (not committed)
     - placement (failed legalization)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r07_channel_width`
     - (setting not kept)
     - global route (stopped)
     - 42,144
     - 780,470
     - -0.04
     - -0.11
     -
     - congested, report limit reached
     -
   * - :doc:`r08_strap_pitch`
     - 342ad96
     - global route (stopped)
     - 42,144
     - 780,470
     - -0.06
     - -0.29
     -
     - 55,481 (76,200 at 30 um)
     -
   * - :doc:`r09_topmetal1_signals`
     - ff4ee9a
     - global route (trials)
     - 42,144
     - 780,470
     - -0.70 at global route
     -
     -
     - 84 (55,481 before)
     -
   * - :doc:`r10_first_route`
     - 3e96348
     - detailed route
     - 42,144
     - 780,891
     - -0.449
     - -4.579
     - -0.187 slow, -0.119 fast
     - 4
     - 0 (router)
   * - :doc:`r11_post_route_repair`
     - beaf768
     - repair and full reroute
     - 42,144
     - 780,891
     - -0.774
     - -5.802
     - 0.000 slow, -0.033 fast
     -
     - 0 (router)
   * - :doc:`r12_first_signoff`
     - beaf768, b0a8227
     - sign-off
     - 42,112
     - 1,196,085 placed cell area
     - -0.843
     - -8.343
     - -0.036 func fast, -0.057 shift fast
     -
     - 768 (kit deck)
   * - :doc:`r13_full_via_arrays`
     - c211803
     - detailed route (stopped)
     - 42,144
     - 780,891
     - +0.068 at global route after repair
     -
     - +0.050 at global route after repair
     - 35
     - 7,421 after 9 iterations (router)
   * - :doc:`r14_single_cuts_on_grid`
     - 8320298
     - antenna round after detailed route (stopped)
     - 42,144
     - 780,891
     - clean at global route after repair
     -
     - clean at global route after repair
     - 4
     - 0 (router, before antenna repair)
   * - :doc:`r15_second_signoff`
     - 1834f4b
     - sign-off
     - 42,112
     - 1,196,497 placed cell area
     - -0.736
     - -10.01
     - -0.076 fast
     - 4
     - 0 (kit deck)
   * - :doc:`r16_timing_views`
     - 5c9835c
     - timing views and post-route repair trial on the r15 database (stopped)
     - 42,112
     - 1,196,497 placed cell area (r15)
     - -0.736 (flow, new corners, = sign-off)
     - -10.015
     - -0.076 fast
     -
     - 720,636 after the router's first pass (stopped)
   * - :doc:`r17_clean_checkout`
     - aee6ae4
     - sign-off from a clean checkout
     - 42,112
     - 1,196,497 placed cell area
     - -0.736
     - -10.01
     - -0.076 fast
     - 4
     - 0 (kit deck)
   * - :doc:`r18_aligned_corners`
     - 9d64276
     - detailed route, post-route repair stopped (EST-0104)
     - 42,154 (synthesis)
     - 780,891 (synthesis)
     - -0.577 (flow extraction)
     - -3.635
     - -0.041 slow, -0.014 fast
     - 1
     - 0 (router)
   * - :doc:`r19_clean_signoff`
     - 9d64276 with fix.tcl of 1c74d57
     - sign-off from a clean checkout
     - 42,112
     - 1,213,295 placed cell area
     - -0.400
     - -0.400
     - +0.002 fast
     - 1
     - 0 (kit deck)
   * - :doc:`r20_kit_update_trial`
     - b188c6a
     - late kit update ECO on the r17 database, stopped at its first antenna round
     - 42,112
     - 1,196,497 placed cell area (r17)
     - -0.869 after the swaps (updated kit)
     - -4.852
     - -0.425 slow, -0.245 fast after the swaps
     -
     - 0 (router, full reroute)
   * - :doc:`r21_kit_update_eco`
     - fd0ad36
     - late kit update ECO on the r19 database, routed, not closed
     - 42,112
     - 1,213,295 placed cell area (r19, before the ECO)
     - -1.671 (flow extraction, updated kit)
     - -66.364
     - -0.363 slow, -0.357 fast
     -
     - 0 (router)
   * - :doc:`r22_eco_rounds_trial`
     - fb94b9e, earlier form
     - ECO repair rounds on the r19 database, stopped at round 1 (RSZ-0074, then a script changed during the run)
     - 42,112
     - 1,213,295 placed cell area (r19, before the ECO)
     - -1.671 (flow extraction, updated kit, before round 1)
     - -66.364
     - -0.363 slow, -0.357 fast
     -
     - 0 (router)
   * - :doc:`r23_repair_rounds`
     - 41209d8
     - sign-off from a clean checkout, routing rules fail (patches dropped)
     - 42,112
     - 1,213,505 placed cell area
     - -0.060
     - -0.111
     - +0.002 fast
     - 1
     - 4 (kit deck), 19,399 routing rule markers
   * - :doc:`r24_route_rerun_stopped`
     - cd75365
     - route stage with each database written before its extraction, stopped in round 2 from outside
     - 42,112
     - 1,213,505 placed cell area (r23)
     - -0.400 (start of round 2)
     - -0.400
     - met
     -
     - not measured
   * - :doc:`r25_eco_rounds_grt0703`
     - 87b599a
     - ECO repair rounds on the r19 database, stopped in round 1's setup repair (GRT-0703)
     - 42,112
     - 1,213,295 placed cell area (r19, before the ECO)
     - -1.671 (flow extraction, updated kit, before round 1)
     - -66.364
     - -0.363 slow, -0.357 fast
     -
     - 0 (router)
   * - :doc:`r26_timing_driven_placement`
     - 9989ab5 (6f646a8 at sign-off)
     - sign-off from a clean checkout, open on rtl and three SRAM pins' electrical limits
     - 42,112
     - 1,227,730 placed cell area
     - +0.192
     - 0
     - +0.023 fast
     - 5
     - 0 (kit deck)
   * - :doc:`r27_eco_on_r26`
     - 84dab8a (ECO script), r26 database
     - ECO under the late kit update, sign-off open on rtl only (after the exceptions of eff93c5), hand-off check fails
     - 42,112
     - 1,254,554 cell area (sign-off)
     - +0.155
     - 0
     - +0.040
     -
     - 0 (kit deck)
   * - :doc:`r28_macro_pin_buffers`
     - a0699b2
     - sign-off after ``make final``, open on rtl and one SRAM output's capacitance
     - 42,112
     - 1,227,149 cell area (sign-off)
     - +0.240
     - 0
     - +0.021
     - 7
     - 0 (kit deck)
   * - :doc:`r29_constant_registers`
     - 19073c6
     - ``make signoff``; sign-off passes once the pending rows of rtl and electrical go
     - 42,108
     - 1,227,033 cell area (sign-off)
     - +0.174
     - 0
     - +0.051
     - 5
     - 0 (kit deck)
   * - :doc:`r30_chain_ends`
     - eedc5ee
     - ``make signoff``; sign-off open on one flop output over its capacitance limit
     - 42,108
     - 1,226,905 cell area (sign-off)
     - +0.158
     - 0
     - +0.044
     - 4
     - 0 (kit deck)
   * - :doc:`r31_shared_ties`
     - c609c03
     - ``make signoff``; sign-off passes
     - 42,108
     - 1,165,913 cell area (sign-off)
     - +0.248
     - 0
     - +0.050
     - 0
     - 0 (kit deck)
   * - :doc:`r31_eco_kit_update`
     - c609c03
     - ECO of the late kit update on r31; sign-off passes under the updated kit
     - 42,108
     - 1,188,104 cell area (sign-off)
     - +0.173
     - 0
     - +0.035
     - not reported
     - 0 (kit deck)
   * - :doc:`r32_head_rebuild`
     - bba8152
     - ``make signoff`` up to the sign-off; netlist and DEF equal to r31's; sign-off passes
     - 42,108
     - 1,165,913 cell area (sign-off)
     - +0.248
     - 0
     - +0.050
     - 0
     - 0 (kit deck)
   * - :doc:`r32_head_rebuild` (ECO)
     - a5e64b2
     - ECO of the late kit update on r32; sign-off passes under the updated kit
     - 42,108
     - 1,188,104 cell area (sign-off)
     - +0.173
     - 0
     - +0.035
     - not reported
     - 0 (kit deck)
   * - :doc:`r31_extra_decks`
     - c609c03 (GDS of r31), ``make drc-extra``
     - the kit's extra DRC rules and density rules on r31's GDS; extra rules pass, density fails (no fill)
     - 42,108
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 0 (extra rules); 14 density rules
   * - :doc:`r33_clean_rebuild`
     - 88f96a9
     - ``make signoff`` with the ECO; netlists and DEFs equal to r31's and r32's ECO; both sign-offs pass
     - 42,108
     - 1,165,913 cell area (sign-off)
     - +0.248
     - 0
     - +0.050
     - 0
     - 0 (kit deck)
   * - :doc:`r31_extra_decks` (ECO)
     - 88f96a9 (GDS of r33's ECO), ``make drc-extra DRC_EXTRA_CONFIG=dundalk_kpr_eco``
     - the kit's extra DRC rules and density rules on the ECO's GDS; extra rules pass, density fails (no fill)
     - 42,108
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 0 (extra rules); 14 density rules
   * - :doc:`clock_tree_diagnosis`
     - 88f96a9 (databases of r33), ``make clock-tree clock-tree-eco``
     - clock tree and hold cells of the frozen and ECO databases; no flow change
     - 42,108
     - hold cells 21,947 (frozen), 27,588 (ECO)
     - not measured
     - not measured
     - +0.050 fast (frozen), +0.040 fast (ECO)
     - not measured
     - not measured
   * - :doc:`eco_frozen_list`
     - fe5a114 (databases of r33), ``signoff run --only frozen``
     - frozen exceptions of the ECO narrowed to the cells it changes; the ECO rerun gives r33's netlist and DEF
     - 42,108
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - :doc:`r34_release`
     - 7e1442a
     - release run, ``make signoff SIGNOFF_FLAGS=--release``; frozen passes, the ECO fails frozen on an added clock buffer
     - 42,108
     - 1,165,913 cell area (sign-off)
     - +0.248 (ECO +0.207)
     - 0
     - +0.050 (ECO +0.032)
     - 0
     - 0 (kit deck)
   * - :doc:`r35_release`
     - 8ce63b0
     - release 1.0, ``make signoff SIGNOFF_FLAGS=--release``; both configurations pass, both packages pass their check
     - 42,108
     - 1,165,913 cell area (sign-off)
     - +0.248 (ECO +0.207)
     - 0
     - +0.050 (ECO +0.032)
     - 0
     - 0 (kit deck)
   * - :doc:`r36_rebuild_order`
     - 3ddd06d (r35's ``7_cts.odb``), route stage only
     - route stage; macro pin buffers numbered by pin name; databases equal to r35's through the first route
     - 42,108
     - as r35 (not signed off)
     - stage timing report equal to r35's
     - stage timing report equal to r35's
     - stage timing report equal to r35's
     - 0
     - 0 (router)
   * - :doc:`r37_clock_tree_trials`
     - cc198c3 and trial variants (r35's ``6_stitch.odb``), clock tree stage only
     - clock tree trials: stock builder, stock top over own gate trees, own tree level by level
     - 42,108
     - as r35 (not routed)
     - 0.000 after the stage's repair (C7)
     - 0.000
     - 0.000 after 312 hold buffers (C7)
     - not routed
     - not routed
   * - :doc:`r38_release`
     - cc198c3
     - ``make signoff SIGNOFF_FLAGS=--release`` of the release 1.1 tree; fails only the record of its own figures
     - 42,108
     - 1,075,823 cell area (sign-off)
     - +0.285 (ECO +0.297)
     - 0
     - +0.019 (ECO +0.021)
     - 0
     - 0 (kit deck)
   * - :doc:`r39_release`
     - e6705f4
     - release 1.1, ``make signoff SIGNOFF_FLAGS=--release`` on r38's databases; both configurations pass, both packages pass their check
     - 42,108
     - 1,075,823 cell area (sign-off)
     - +0.285 (ECO +0.297)
     - 0
     - +0.019 (ECO +0.021)
     - 0
     - 0 (kit deck)
   * - :doc:`r40_sram_lead_routed`
     - 9699b4d (r38's ``7_cts.odb``), route stage, final and part of the sign-off
     - route stage; SRAM clock leads set again on the first routed extraction, 0.631 to 0.760 ns at the slow corner
     - 42,108
     - 1,075,428 cell area (``make clock-tree``)
     - +0.285 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0 (kit deck)
   * - :doc:`r41_input_hold_trace`
     - d784291 with the clock report fix, on r38's databases
     - clock tree reports only; port delay reference chosen after the parasitics, as in the sign-off
     - as r38
     - as r38
     - not reported
     - not reported
     - +0.019 fast (ECO +0.021), was -0.011 (ECO -0.014) in the clock report
     - as r38
     - as r38
   * - :doc:`r42_spare_trials`
     - 25cb6d1 and de9f861 on r38's placement
     - spare stage: trial a through final (64 groups), trial b through the clock tree (60 groups, scan spares)
     - 42,108
     - 1,098,151 cell area (trial a)
     - +0.251 (trial a, own timing)
     - 0
     - +0.051 fast (trial a)
     - 2
     - 0 (router)
   * - :doc:`r43_base_a0`
     - d98cfcc flow files, r38's placement
     - 1.2 base A0 with spares, kit-update ECO, A1 patch; A1 route left 11 markers
     - 42,108
     - 1,100,065 cell area (sign-off)
     - +0.149 (ECO +0.192)
     - 0
     - -0.005 slow (ECO +0.028)
     - 0
     - 0 (kit deck)
   * - :doc:`r44_route_fixes`
     - 3b5441e on r43's ``7_cts.odb``
     - route stage and frozen sign-off: setup repaired to 0.3 ns, spares FIRM after each round
     - 42,108
     - 1,100,100 cell area (sign-off)
     - +0.353 (sign-off)
     - 0
     - -0.004 slow (sign-off)
     - 0
     - 0 (kit deck)
   * - :doc:`r45_a1_patch_trial`
     - 1fbaaea on r39's ECO database with a scratch set of spares
     - A1 patch derivation and the sign-off's equivalence check of the unrouted patch (pass)
     - 42,108
     - as r39
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
   * - :doc:`r47_hold_recovery_trial`
     - 2504173 and deb3590 rounds on r44's ``8_first_route.odb``
     - post-route rounds alone: hold cell recovery (303 of 713 taken out) and delay cells at bank 1's inputs
     - 42,108
     - not measured
     - met (own report)
     - 0
     - met (own report)
     - not run
     - not run
   * - :doc:`r46_build_1_2`
     - 6432b6a, stages 1 to 6 kept from r43 by their stamps
     - release 1.2 build: A0, kit-update ECO, A1 and the three packages; record renewed
     - 42,108
     - 1,095,518 cell area (sign-off)
     - +0.302 (ECO +0.212, A1 +0.135)
     - 0
     - +0.049 fast (ECO +0.050, A1 +0.050)
     - 0
     - 0 (kit deck); density fails without fill
   * - :doc:`r48_release`
     - 4b0585e, clean clone, empty build folder
     - release 1.2, ``make signoff SIGNOFF_FLAGS=--release`` from synthesis: A0, kit-update ECO, A1 and the three packages; all three configurations pass, the three packages pass their check
     - 42,108
     - 1,095,518 cell area (sign-off)
     - +0.302 (ECO +0.212, A1 +0.135)
     - 0
     - +0.049 fast (ECO +0.050, A1 +0.050)
     - 0
     - 0 (kit deck)
   * - :doc:`r49_branch_repeaters`
     - 5f929fe with ``runs/r49_branch_repeaters.patch``, r48's stages 1 to 7
     - trial: route stage with larger repeaters on the SRAM branches of banks 0 and 1; all ten leads within 50 ps of 0.7 ns after round 1; the detailed router of round 2 stopped with a segmentation fault
     - 42,108
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not finished
   * - :doc:`r50_release_1_3`
     - 7240a16 in an empty build folder, A1 at e9fb840, sign-offs at 9a4413a
     - release 1.3 with the AHB crossing mends, from synthesis: A0, kit-update ECO, A1 and the three packages; the first A1 patch failed equivalence at STATUS[4] and was derived again
     - 41,930
     - 1,097,873 cell area (sign-off)
     - +0.309 (ECO +0.161, A1 +0.168)
     - 0
     - +0.039 fast (ECO +0.050, A1 +0.050)
     - 0
     - 0 (kit deck)
