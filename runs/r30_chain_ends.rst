===========================================
r30: chain ends that stay known after reset
===========================================

r30 is ``make signoff`` in a clean checkout. Synthesis, scan replacement, floorplan, power grid and placement ran at
commit 7284150, and the checkout was then brought to commit eedc5ee, which changes no input of those stages, so
``make`` went on from the scan stitching. The run decided the chain ends and showed a miss of the post-route repair.

Chain ends
==========

In r29 the four-state simulation found ``scan_out[5]`` unknown, because its chain ended on a flop that reset clears
but that then follows the plan register ``x_phase_q``, which has no reset. A reset alone does not keep a flop
known. Commit eedc5ee follows unknown values forward from every flop without reset and every SRAM output through
every cell, leaving out reset pins and scan data pins, and ends each chain on a flop they do not reach::

    flops that stay known after reset 58 of 8503
    chain lengths 0:1192 1:1191 2:1191 3:1191 4:1192 5:1192 6:1191 7:163
    scan wire between flops 138.2 mm

The 58 flops are phase counters, the issue turn counter and the threshold registers of ``u_ahb``. The chains now
end on ``u_issue.turn_q``, ``u_issue.phase_q``, ``u_solver.phase``, ``u_deriv.phase``, ``u_gather.phase_q`` and
``u_ahb.contrast_q``. The four-state and scan shift simulations of the final netlist pass::

    XCHECK outputs at the end: tile_ready 1, cand_ready 1, kp_valid 0, hreadyout 1, hresp 0, scan_out 01010001
    xcheck pass
    scan shift pass

The same commit replaces the extraction by a placement estimate of every net before ``global_route
-end_incremental`` in the post-route and ECO rounds. An ECO round on the r28 database had stopped with a
segmentation fault at that step, where the extraction still held the networks of nets that the repair had changed.
All three post-route rounds of r30 passed the step.

Post-route repair
=================

::

    post-route repair round 1 on 8_first_route: setup slow -0.224 ns, hold fast -0.015 ns, slew 3 pins, capacitance 2 pins, fanout 16 pins, macro pins within the margin of a limit 16 pins
    post-route repair round 2 on 8_fix1: capacitance 1 pins, fanout 2 pins
    post-route repair round 3 on 8_fix2: capacitance 1 pins, fanout 1 pins
    post-route repair round 3 changed nothing, misses left: capacitance 1 pins, fanout 1 pins

The sign-off failed electrical on that pin alone::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[3].u_bank.land_q$_DFF_PN0_/Q 314.3 fF (at most 300)

The flop sits at x = 1783 um beside the loads of its bank-select logic, and its net also runs 960 um east to the
landing clock gate of bank 3. The repair judges that net on its own estimate, which is within the limit, and leaves
it alone, as it did with the SRAM pins of r26. A test script on the r30 database found this pin as the only cell
output within 5% of its limit and put a buffer beside the driver for the far load. The block was not routed again
after it, so its effect on the routed net is not measured, and the step is not in the flow. r31 (next record) does
not show the miss.

Result
======

``SIGNOFF FAIL`` with 28 checks passed and electrical failed. The utilization over the L after routing is 60.11%
(floorplan check), still over the flow's ceiling of 60%. The chain check, the scan shift and four-state simulations
and ``make handoff`` pass. ``make signoff`` went on to the ECO of the late kit update on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r30
   * - four-state simulation
     - ``scan_out[5]`` unknown
     - pass
   * - setup slack slow / typical / fast (ns)
     - +0.174 / +1.657 / +2.469
     - +0.158 / +1.653 / +2.479
   * - hold slack, worst (ns)
     - +0.051 (fast)
     - +0.044 (fast)
   * - cell area (sign-off)
     - 1,227,033 um2
     - 1,226,905 um2
   * - wire length
     - 5,844,438 um
     - 5,845,653 um
   * - electrical
     - pass
     - 1 pin over its capacitance limit
   * - utilization over the L after routing
     - 60.11%
     - 60.11%
