=====================================================
r41: hold at the cand_data and tile_data inputs
=====================================================

In r38 and r39 the flow's clock tree report (``make clock-tree``) read the worst hold paths at the fast corner from
the ``cand_data`` and ``tile_data`` ports 11 ps negative, where the sign-off reads them +0.019 ns. r41 traced the
difference on copies of r38's frozen database (``final.odb`` with ``8_route.*.spef``) and of its ECO database
(``final.odb`` with ``final.*.spef`` and the updated kit), which r39 also signed off. Only ``scripts/report_clock_tree.tcl``
reports hold. ``clocks_fast.txt`` of ``scripts/report_clock_corner.tcl`` gives clock arrivals alone.

Cause
=====

Both tools time the same worst path with the same data path and the same capture clock. The report's session order
was reproduced in a short OpenROAD session in the build folder, with ``report_checks -format full_clock_expanded``.
Only the launch differs::

    clock report, func.sdc read before the SPEF
       0.9176 ^ u_loader.write_address_q[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       0.9176 v input external delay
       0.9829   data arrival time
       1.0371 ^ u_queue.g_entry[4].entry_q[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.9936   data required time
      -0.0107   slack (VIOLATED)

    sign-off (r39, timing/func/fast_1p32V_m40C/hold.rpt)
       0.9472 ^ u_test.u_edge.g_output[0].product_q[48]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.9472 v input external delay
       1.0125   data arrival time
       1.0371 ^ u_queue.g_entry[4].entry_q[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.9936   data required time
       0.0189   slack (MET)

``func.sdc`` sets every port delay against ``at_mean_arrival clk`` (``hclk`` on AHB-Lite). The sign-off's SDC
helper answers with the register whose clock arrival, midway between early and late, lies nearest the mean of all
registers, and it chooses that register while the SDC is read. The sign-off reads the SPEF before it sources the
SDC. The clock report read ``func.sdc`` first and the SPEF after it, so the register was chosen on unloaded wires.
On the routed block that register sits 31 ps below the mean, and its early arrival, which launches the hold check,
29.6 ps below the sign-off's. Every port path of ``clk`` moved by that amount: hold from the inputs read 29.6 ps
worse than it is, and hold at the outputs up to 29.6 ps better.

Everything else was compared and is the same in both sessions:

===========================================  ==================================================================
Item                                         Both tools
===========================================  ==================================================================
constraints                                  ``constraints/func.sdc`` with the sign-off's helper
propagated clocks                            set by the helper before it measures, and again after the SDC
input delay and driver                       -min 0.0 against the reference register, ``sg13g2_buf_4``
input slew and delay at ``cand_data[1]``     0.0221 ns, 0.0126 ns
hold uncertainty                             0.05 ns
derates                                      0.95 early, 1.05 late
libraries                                    platform fast cell library, kit SRAM fast library (same file)
parasitics                                   0.88 times the nominal extraction; the flow's ``8_route.fast.spef``
                                             and the sign-off's own extraction give equal slacks
clock reconvergence pessimism                0.0000 on these paths in both
===========================================  ==================================================================

Note that neither tool gives credit for the trunk that the reference register and the capture register share
(up to ``clktree_clk_upper2_032030``, 0.305 ns early and 0.337 ns late). That pessimism is common to both and is
not part of the difference.

Fix
===

``scripts/report_clock_tree.tcl`` reads the SPEF before ``func.sdc``, as the sign-off and the project's other timing
sessions (``flow/handoff.tcl``, ``flow/write_sdc.tcl``, ``scripts/check_sdc.tcl``) already do.
``scripts/report_clock_corner.tcl`` takes the same order. Its clock arrivals do not depend on the port delays, and
its ``clocks_fast.log`` on r38's database is byte for byte the same as before.

The report now writes, for each clock and corner, the register that the constraints chose, its arrival, the mean,
and the register that the helper chooses on the timed design. ``scripts/clock_tree_summary.py`` fails when the two
registers differ and lists them in ``clock_tree.txt``. ``make clock-tree-selftest`` rejects
``tests/cases/clock_tree/early_reference.tsv``, a fast corner whose ``clk`` reference is not the register nearest the
mean. The selftest passes.

Results
=======

``make clock-tree`` and ``make clock-tree-eco`` were run on the copies (3 min 28 s and 3 min 52 s on two cores).
Worst hold slack in ns, function mode:

==============  ======  ===================  ==========  ==============
Database        Corner  Before (r38 report)  After, r41  Sign-off (r39)
==============  ======  ===================  ==========  ==============
frozen          slow    +0.0534              +0.0534     +0.0534
frozen          typ     +0.0336              +0.0662     +0.0662
frozen          fast    -0.0107              +0.0189     +0.0189
ECO             slow    +0.0535              +0.0535     +0.0535
ECO             typ     +0.0366              +0.0620     +0.0620
ECO             fast    -0.0141              +0.0210     +0.0210
==============  ======  ===================  ==========  ==============

At every corner of both databases the report now chooses the sign-off's reference registers. At the fast corner
these are ``u_test.u_edge.g_output[0].product_q[48]`` for ``clk`` and ``u_ahb.contrast_q[4]`` for ``hclk`` in the
frozen design, and ``u_queue.g_entry[9].entry_q[18]`` and ``u_ahb.u_keypoint_counter.u_gray_sync.stage2_q[11]`` in
the ECO. Before the fix both databases referred to ``u_loader.write_address_q[2]`` and ``u_ahb.edge_q[0]``.

The slack of every hold endpoint at the fast corner (18,530 in each database) was also written in both session
orders and compared with the sign-off's ``sta.tsv``:

==============  ===============  =========  ===========================  ===========================
Database        Endpoints        Order      From input ports             At output ports
==============  ===============  =========  ===========================  ===========================
frozen          18,530           before     -3.5 to -29.6 ps             +6.1 to +29.6 ps
frozen          18,530           after      0.000 ps                     0.000 ps
ECO             18,530           before     -1.4 to -35.1 ps             +8.2 to +35.1 ps
ECO             18,530           after      0.000 ps                     0.000 ps
==============  ===============  =========  ===========================  ===========================

Register-to-register endpoints agreed in both orders. After the fix no endpoint differs from the sign-off by more
than 0.000001 ns. The sign-off's figure (+0.019 ns frozen, +0.021 ns ECO) is the right one, and the 11 ps
violation was an error of the clock report.

Not run
=======

``make signoff`` was not run, and no stage was rebuilt. ``flow/route.tcl`` and ``eco/eco.tcl`` also read
``flow.sdc`` before their extraction, so their repairs time the port paths against a register chosen on unloaded wires. They were left as they are, because a change would rebuild the route stage and the ECO. The sign-off
chooses its own reference on the finished database.
