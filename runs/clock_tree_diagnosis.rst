================================================
Clock tree diagnosis: skew and hold cells of r33
================================================

The ``clk`` tree of the signed-off block carries close to a nanosecond of skew at the slow corner, and the block
carries 1,344 hold delay cells, which the ECO of the late kit update turns into ``sg13g2_buf_2`` and adds to. This
record finds where the early and late sinks sit, what sets the spread, and what the hold cells cost. Every figure
comes from the databases of run r33 (commit 88f96a9): the frozen ``final.odb`` with ``8_route`` parasitics and the
ECO's ``final.odb`` with its ``final`` parasitics and the updated kit's cell libraries. No flow setting or flow
script was changed.

``make clock-tree`` and ``make clock-tree-eco`` run ``scripts/report_clock_tree.tcl`` once for each corner (slow,
fast, typical) with the functional constraints, ``::clock_tree_built`` set and propagated clocks. The script walks
each clock from its port through the buffers and clock gates to the flop and SRAM clock pins.
``scripts/clock_tree_summary.py`` writes ``clock_tree.txt`` in each build folder. Arrivals are late rising arrivals
from the clock port, with the input driver of the constraints. The sessions took 37 to 44 s at the slow and typical
corners and 97 s (frozen) and 144 s (ECO) at the fast corner, where the hold path of every hold cell is traced.
``make clock-tree`` took 162 s and ``make clock-tree-eco`` 223 s, one session at a time.

The tree
========

``clk`` enters on the west edge at y = 428 um. A ``sg13g2_buf_16`` that repair put on the input net (``wire30651``,
764 x 562 um) drives the root buffer ``clkbuf_0_clk`` near the re-entrant corner (1428 x 758 um), which the edge
reaches at 0.463 ns at the slow corner. This trunk is common to every sink. Below the root the tree builder made
a top tree to the 171 clock gates and to the 503 ungated flops, a tree of its own below each gate, and 222 delay
buffers to balance them. The tree holds 3,143 buffers (1,527 ``sg13g2_buf_16``, 1,616 ``sg13g2_buf_8``), 9.2% of the
standard-cell area, for 8,503 flops. The ECO database has the same buffers.

.. list-table:: Flop sinks (``clock_tree.txt``)
   :header-rows: 1

   * - Database, corner
     - ``clk`` flops
     - ``clk`` min / mean / max (ns)
     - ``clk`` skew (ns)
     - ``hclk`` flops
     - ``hclk`` skew (ns)
   * - frozen, slow
     - 8,340
     - 3.421 / 3.923 / 4.358
     - 0.937
     - 163
     - 0.091
   * - frozen, typical
     - 8,340
     - 2.150 / 2.473 / 2.734
     - 0.584
     - 163
     - 0.069
   * - frozen, fast
     - 8,340
     - 1.439 / 1.672 / 1.843
     - 0.404
     - 163
     - 0.045
   * - ECO, slow
     - 8,340
     - 3.485 / 4.005 / 4.448
     - 0.963
     - 163
     - 0.087
   * - ECO, fast
     - 8,340
     - 1.455 / 1.694 / 1.868
     - 0.413
     - 163
     - 0.041

The slow-corner figures equal those of ``clocks_slow.txt`` of ``make signoff``. The sign-off's own skew figure
(0.892 ns) and the insertion delay of the hand-off models (2.594 to 3.908 ns) are measured differently and were not
reconciled here.

Earliest and latest sinks
=========================

The earliest ``clk`` flops are the write-data flops of bank 3 in the south arm, the farthest sinks from the pin.
The latest are product flops of the solver's multipliers in the hub, about half as far away. Both hang behind a
clock gate. At the fast corner and in the ECO database the extremes are again bank 3's write data and multiplier
products.

.. list-table:: Extreme flop sinks, frozen database, slow corner
   :header-rows: 1

   * - Sink
     - Arrival (ns)
     - Region
     - From the pin (um)
     - Buffer levels
     - Delay buffers
     - Clock gate
   * - ``g_bank[3].u_bank.write_data_q[43]`` (earliest ``clk``)
     - 3.421
     - south arm
     - 2,602
     - 20
     - 0
     - ``g_bank[3].u_bank.u_write_gate``
   * - ``u_solver.g_multiplier[1].u_multiplier.g_output[0].product_q[13]`` (latest ``clk``)
     - 4.358
     - hub
     - 1,428
     - 29
     - 16
     - ``u_gate_product`` of that output
   * - ``u_ahb.u_keypoint_counter.u_gray_sync.stage2_q[4]`` (earliest ``hclk``)
     - 0.808
     - hub
     - 257
     - 6
     - 2
     - none
   * - ``u_ahb.u_push.hold_q[26]`` (latest ``hclk``)
     - 0.899
     - hub
     - 202
     - 4
     - 0
     - ``u_ahb.u_push.u_hold_gate``

The earliest branch runs from the root through nine ``sg13g2_buf_8`` of the top tree (``clkbuf_1_1_0_clk`` to
``clkbuf_leaf_35_clk``) to the bank's write gate at 1.976 ns, and then through nine more buffers of the gate's own
tree, which run down the channel to y = 13 um and back up. The latest branch passes six delay buffers beside the
root, six buffers of the top tree, three delay buffers, two more buffers of the top tree, seven delay buffers, a leaf
buffer and the product gate at 3.779 ns, and two ``sg13g2_buf_16`` below the gate.

.. list-table:: ``clk`` flops by region, frozen database, slow corner
   :header-rows: 1

   * - Region
     - Flops
     - Min / mean / max (ns)
     - Spread (ns)
     - Mean distance (um)
     - Mean levels
   * - hub (corner quadrant)
     - 5,162
     - 3.597 / 3.927 / 4.358
     - 0.761
     - 1,103
     - 26.2
   * - band along the notch's south edge
     - 796
     - 3.499 / 3.933 / 4.225
     - 0.725
     - 2,334
     - 24.9
   * - south arm
     - 557
     - 3.421 / 3.752 / 4.224
     - 0.803
     - 2,523
     - 23.2
   * - band below the west-arm pairs
     - 608
     - 3.682 / 4.050 / 4.352
     - 0.670
     - 1,388
     - 27.3
   * - west arm
     - 104
     - 3.972 / 4.007 / 4.080
     - 0.108
     - 1,780
     - 26.0
   * - west quadrant east of the arms
     - 1,113
     - 3.771 / 3.910 / 4.281
     - 0.510
     - 2,027
     - 25.1

.. list-table:: ``clk`` flops by clock gate, frozen database, slow corner
   :header-rows: 1

   * - Unit
     - Gates
     - Flops
     - Min / mean / max (ns)
     - Spread (ns)
     - Gate input (ns)
     - Below the gate (ns)
     - Levels below the gate
   * - none (``clk_regs``)
     - 0
     - 503
     - 3.597 / 3.847 / 4.095
     - 0.498
     -
     -
     -
   * - bank slices
     - 60
     - 1,980
     - 3.421 / 3.949 / 4.313
     - 0.892
     - 3.186
     - 0.535
     - 3.7
   * - ``u_solver``
     - 50
     - 2,831
     - 3.607 / 3.923 / 4.358
     - 0.751
     - 3.108
     - 0.594
     - 4.0
   * - ``u_test``
     - 14
     - 939
     - 3.766 / 3.932 / 4.282
     - 0.515
     - 3.082
     - 0.628
     - 4.3
   * - ``u_outfifo``
     - 12
     - 768
     - 3.771 / 3.839 / 4.140
     - 0.369
     - 3.054
     - 0.554
     - 3.8
   * - ``u_deriv``
     - 2
     - 392
     - 3.807 / 3.973 / 4.008
     - 0.201
     - 2.955
     - 0.798
     - 5.6
   * - ``u_gather``
     - 2
     - 304
     - 3.681 / 3.870 / 3.988
     - 0.307
     - 2.785
     - 0.840
     - 5.7
   * - ``u_queue``, ``u_issue``, ``u_loader``, ``u_ahb``
     - 27
     - 623
     - 3.919 to 4.113
     - 0.008 to 0.081 (each unit)
     - 3.401 to 3.580
     - 0.311 to 0.367
     - 2.0 to 2.1

.. list-table:: ``clk`` flops by buffer levels from the port, frozen database, slow corner
   :header-rows: 1

   * - Levels
     - 20
     - 21 to 23
     - 24 to 25
     - 26 to 27
     - 28 to 30
   * - Flops
     - 167
     - 679
     - 2,684
     - 3,032
     - 1,778
   * - Mean arrival (ns)
     - 3.495
     - 3.680 to 3.809
     - 3.808 to 3.877
     - 3.961 to 4.005
     - 4.013 to 4.048

The SRAM clock pins are taken from the top tree through a ``sg13g2_buf_8`` beside each pin, 19 to 23 levels from
the port:

.. list-table:: Macro clock pins against their bank slice, frozen database
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Arrival, slow (ns)
     - 3.241
     - 3.346
     - 3.155
     - 2.978
     - 3.189
     - 3.147
     - 3.365
     - 3.368
     - 3.004
     - 3.029
   * - Lead over the slice, slow (ns)
     - 0.680
     - 0.557
     - 0.730
     - 0.738
     - 0.675
     - 0.705
     - 0.727
     - 0.692
     - 1.013
     - 1.049
   * - Lead over the slice, fast (ns)
     - 0.292
     - 0.198
     - 0.341
     - 0.321
     - 0.275
     - 0.303
     - 0.281
     - 0.269
     - 0.418
     - 0.417

What sets the spread
====================

The spread is made of buffer stages, not of wire. Every ``clk`` flop sees 0.35 ns of port and wire delay whatever
its place, while the cell delay along its branch runs from 3.06 to 4.00 ns::

    part            sinks  mean_ns  cells_ns  wires_ns  levels  delay_buffers  gated_pct  distance_um  branch_um
    earliest tenth    834    3.681     3.327     0.354    23.6            7.6         82         2073       4281
    middle           6672    3.917     3.566     0.351    25.8           10.9         95         1370       3935
    latest tenth      834    4.219     3.869     0.350    28.0           14.2        100         1646       3766

The early sinks are the farther ones and have the longer branches, so the distance to the far sinks does not set
the skew. A stage costs about 0.13 ns at the slow corner (a ``sg13g2_buf_8`` of the tree) or 0.10 ns (a
``sg13g2_buf_16`` delay buffer). The latest tenth has 4.4 more stages than the earliest and 6.6 more delay buffers,
so the delay buffers make most of the difference. The gate trees differ by up to 3.7 levels (2.0 below the queue's and issue's gates, 5.7 below the
gather's), and the 222 delay buffers that balance them upstream overshoot in places. The 258 flops with 16 delay
buffers on their branch (multiplier products) arrive at 4.26 to 4.36 ns, and the 64 without any (the write data
of bank 3 in the south arm) at 3.42 to 3.78 ns. The mismatch is the tree builder's own and comes
from the clock tree stage: ``clocks_cts.txt`` of r33 reads 0.834 ns of skew at the slow corner on placement
parasitics, and routing added 0.10 ns. The trunk from the port to the root (0.463 ns) and the SRAM branches do not
add to the flop skew. The SRAM branches are placed by the flow's own lead search, and banks 8 and 9 lead their
slices by 1.0 ns against the planned 0.7 ns.

Hold cells and what they cost
=============================

All hold cells are named ``hold*`` by the repair. In the ECO database, a hold cell whose name is in the frozen
database is a converted delay cell.

.. list-table:: Hold cells (leakage at the typical corner, where the sign-off measures power)
   :header-rows: 1

   * - Database
     - Cells
     - Area (um2)
     - Share of standard-cell area
     - Leakage (uW)
     - Share of leakage
   * - frozen
     - 1,344 ``sg13g2_dlygate4sd3_1``
     - 21,947
     - 1.88% of 1,165,914 um2
     - 0.540
     - 2.51% of 21.48 uW
   * - ECO
     - 1,344 converted and 1,697 added, all ``sg13g2_buf_2``
     - 27,588 (12,193 converted, 15,395 added)
     - 2.32% of 1,188,104 um2
     - 0.561
     - 2.54% of 22.09 uW

The ECO log reports 1,661 hold buffers inserted (1,622 in the first repair and 37 and 2 in the repair rounds),
against the 1,697 new ``hold*`` cells counted in its database. The difference of 36 was not traced. The sign-off's
power check used the activity of its workload simulation (45.75 mW on the frozen block at the typical corner), and
that activity is not kept in the build folder, so the hold cells' dynamic power could not be given on it. On the
vectorless activity of OpenSTA (its default input activity, propagated), the hold cells take 0.40% of the dynamic
power in the frozen database and 0.44% in the ECO's. These shares rest on a guessed activity and are estimates.
Leakage does not depend on activity, and the block's 21.48 uW here is close to the sign-off's 21.29 uW.

The worst hold paths
====================

.. list-table:: Ten worst hold paths, frozen database, fast corner (launch early, capture late, ns)
   :header-rows: 1

   * - Slack
     - Launch clock
     - Capture clock
     - Capture minus launch
     - Hold cells
     - From, to
   * - 0.050
     - 1.600
     - 1.830
     - 0.231
     - 0
     - ``u_solver.g_multiplier[1]...product_q[3]`` to ``g_multiplier[0]...product_q[5]/SCD``
   * - 0.050
     - 1.399
     - 1.640
     - 0.242
     - 0
     - ``g_bank[5].u_bank.write_data_q[11]`` to ``g_bank[2].u_bank.landing_q[43]/SCD``
   * - 0.051
     - 1.490
     - 1.786
     - 0.297
     - 0
     - ``u_test.fields_third[29]`` to ``u_test.kp_word[29]/D``
   * - 0.051
     - 1.395
     - 1.647
     - 0.252
     - 0
     - ``g_bank[5].u_bank.write_data_q[55]`` to ``g_bank[2].u_bank.landing_q[10]/SCD``
   * - 0.051
     - 1.394
     - 1.301
     - -0.093
     - 0
     - ``g_bank[2].u_bank.write_data_q[57]`` to bank 2's macro ``A_DIN[57]``
   * - 0.051
     - 1.492
     - 1.685
     - 0.193
     - 0
     - ``u_solver.copy_f[8]`` to ``g_multiplier[5]...product_q[34]/SCD``
   * - 0.052
     - 1.450
     - 1.676
     - 0.226
     - 0
     - ``g_multiplier[6].u_multiplier.sum_q[2]`` to ``g_output[0].product_q[2]/D``
   * - 0.052
     - 1.424
     - 1.718
     - 0.294
     - 0
     - ``g_bank[0].u_bank.landing_q[6]`` to ``g_bank[1].u_bank.landing_q[20]/SCD``
   * - 0.052
     - 1.459
     - 1.749
     - 0.290
     - 0
     - ``u_test.edge_threshold[7]`` to ``u_ahb.u_push.thr_edge[9]/SCD``
   * - 0.052
     - 1.509
     - 1.723
     - 0.214
     - 0
     - ``u_queue.g_entry[3].entry_q[4]`` to ``u_queue.g_entry[7].entry_q[4]/SCD``

.. list-table:: Ten worst hold paths, ECO database, fast corner (ns)
   :header-rows: 1

   * - Slack
     - Launch clock
     - Capture clock
     - Capture minus launch
     - Hold cells
     - From, to
   * - 0.040
     - 1.451
     - 1.746
     - 0.295
     - 1
     - ``u_issue.read_scale_q[3]`` to ``g_bank[9].u_bank.write_data_q[60]/SCD``
   * - 0.051
     - 1.333
     - 1.586
     - 0.253
     - 1
     - ``g_bank[3].u_bank.write_data_q[63]`` to ``g_bank[2].u_bank.write_data_q[20]/SCD``
   * - 0.051
     - 1.422
     - 1.372
     - -0.051
     - 2
     - ``g_bank[4].u_bank.write_data_q[48]`` to bank 4's macro ``A_DIN[48]``
   * - 0.051
     - 1.599
     - 1.477
     - -0.122
     - 0
     - ``g_bank[7].u_bank.write_data_q[58]`` to bank 7's macro ``A_DIN[58]``
   * - 0.052
     - 1.533
     - 1.758
     - 0.225
     - 0
     - ``u_queue.g_entry[3].entry_q[4]`` to ``u_queue.g_entry[7].entry_q[4]/SCD``
   * - 0.052
     - 1.591
     - 1.477
     - -0.114
     - 0
     - ``g_bank[7].u_bank.write_data_q[6]`` to bank 7's macro ``A_DIN[6]``
   * - 0.052
     - 1.572
     - 1.801
     - 0.229
     - 1
     - ``g_bank[3].u_bank.g_staging[2].staging_q[4]`` to ``g_staging[0].staging_q[3]/SCD``
   * - 0.052
     - 1.502
     - 1.748
     - 0.246
     - 2
     - ``g_bank[1].u_bank.word_right_q[1]`` to ``g_bank[1].u_bank.address_q[2]/SCD``
   * - 0.052
     - 1.357
     - 1.566
     - 0.208
     - 0
     - ``g_bank[1].u_bank.write_data_q[43]`` to ``g_bank[3].u_bank.write_data_q[45]/SCD``
   * - 0.052
     - 1.483
     - 1.769
     - 0.286
     - 3
     - ``u_outfifo.g_entry[7].entry_q[49]`` to ``u_outfifo.g_entry[2].entry_q[49]/SCD``

The frozen figures agree with the sign-off (0.050275 ns at the fast corner). The ECO sign-off reads 0.034698 ns,
against 0.040 ns here, and the difference was not traced. Seven of the ten worst flop-to-flop paths in each
database end on a scan data input, between flops of different gate trees, and the capture clock is 0.19 to 0.30 ns
later than the launch clock on every one of them.

Tracing the worst hold path through every hold cell at the fast corner relates them to the skew:

.. list-table:: Hold cells by the capture clock against the launch clock on their worst path, fast corner
   :header-rows: 1

   * - Capture against launch
     - Frozen cells
     - of which to SRAM inputs
     - of which to scan data inputs
     - ECO cells
     - of which to SRAM inputs
     - of which to scan data inputs
   * - capture earlier
     - 292
     - 292
     - 0
     - 760
     - 760
     - 0
   * - 0 to 0.1 ns later
     - 68
     - 0
     - 68
     - 682
     - 617
     - 65
   * - 0.1 to 0.2 ns later
     - 380
     - 121
     - 160
     - 267
     - 0
     - 178
   * - 0.2 to 0.3 ns later
     - 431
     - 0
     - 383
     - 741
     - 0
     - 650
   * - over 0.3 ns later
     - 82
     - 0
     - 64
     - 313
     - 0
     - 279
   * - launched from a port
     - 91
     - 0
     - 7
     - 278
     - 0
     - 9

Cells before an SRAM input serve the macro's own hold time (0.40 ns at the fast corner), which the macro clock's
lead does not fully cover. Their worst paths end at an SRAM input for 413 of the frozen delay cells and for 1,377 of
the ECO's hold cells, against the plan's at most one hold buffer on each of the 760 macro inputs. Whether an input
carries more than one was not checked. The rest lie mostly on flop-to-flop paths whose capture clock is at least
0.1 ns late: 893 of the 1,344 delay cells of the frozen block and 1,321 of the ECO's 3,041 hold cells. About half of
the frozen delay cells (682) lead to a scan data input.

Starting points
===============

* Balance the trees below the clock gates before the top tree is balanced, for example by holding every gate tree
  to the same number of levels. The 222 delay buffers then have less to make up, and the 4.4 stages between the
  earliest and the latest tenth are the figure to reduce.
* Order the scan chains by gate tree, so that a chain crosses from one gate tree to another as seldom as possible.
  682 of the frozen delay cells lead to scan data inputs.
* Bring the lead of banks 8 and 9 (1.0 ns at the slow corner) to the planned 0.7 ns.
* Trace the 36 hold buffers between the ECO log and its database, and the 5 ps between this hold slack of the ECO
  and its sign-off.
* Give the hold cells' dynamic power on the sign-off's workload activity, which needs the activity file kept.

The shift mode was not analysed, and the sign-off was not run again. No flow setting or script of the flow was
changed, so the databases of r33 stand as they are.
