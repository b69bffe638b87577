================================
r31: ties shared by placed loads
================================

r31 is ``make signoff`` in a clean checkout of commit d64712d, brought to commit c609c03 after its placement
failed. Synthesis, scan replacement, floorplan and power grid are the same in both, so ``make`` went on from the
placement. It is the block's sign-off run.

Cause
=====

The floorplan check of r26 to r30 read the utilization over the L after routing at 60.11 to 60.13%, over the flow's
ceiling of 60%. The cell counts of the r30 placement showed where the area went between the floorplan and the placed
block (902,720 and 1,074,709 um2 of cells)::

    sg13g2_tiehi        1 -> 8582 cells      7 -> 62285 um2
    sg13g2_buf_2        0 -> 6122 cells      0 -> 55539 um2
    sg13g2_buf_8        0 -> 1725 cells      0 -> 40688 um2
    sg13g2_tielo        1 -> 1444 cells      7 -> 10480 um2

``repair_tie_fanout`` gives every load a tie cell of its own, whatever its ``-max_fanout``, and 7,929 of the
``sg13g2_tiehi`` loads are the reset pins of flops without reset. Most ``sg13g2_tielo`` loads are the BIST pins of
the SRAMs.

Fix
===

Commit d64712d lets each tie take the loads of its nearest neighbours once global placement has placed them, up to
eight loads (the library's fanout limit) within 40 um, and removes the emptied ties. On the r30 placement a radius of
15 um left 4,218 ties, 25 um left 2,272 and 40 um left 1,595, and the placement's half-perimeter wire length fell
with each. The first placement of r31 then stopped::

    shared ties: 1444 sg13g2_tielo cells, 1243 removed
    shared ties: 8582 sg13g2_tiehi cells, 7147 removed
    [INFO RSZ-0028] Inserted 91 sg13g2_buf_2 output buffers.
    [CRITICAL ORD-2008] unknown master term type

Before stitching each ``scan_out`` port is driven by a tie that has no instance load, so the sharing had removed
that tie with its net and left the port unconnected. Commit c609c03 leaves a tie that drives a port as it is, and
the placement then passed::

    shared ties: 1426 sg13g2_tielo cells, 1225 removed
    shared ties: 8582 sg13g2_tiehi cells, 7147 removed

Result
======

The post-route rounds ended without a miss::

    post-route repair round 1 on 8_first_route: setup slow -0.124 ns, hold fast -0.016 ns, capacitance 1 pins, fanout 19 pins, macro pins within the margin of a limit 3 pins
    post-route repair round 2 on 8_fix1: fanout 1 pins
    post-route repair round 3 on 8_fix2: no miss

The run's sign-off passed 28 checks and failed only record, because ``runs/signoff.csv`` held r29's cell area and
wire length::

    fail cell_area_um2: 1.1659e+06, recorded as 1.2277e+06 (within 2.46e+04)
    fail wire_length_um: 4.928e+06, recorded as 5.8555e+06 (within 1.17e+05)

``signoff run signoff/dundalk_kpr.toml --record`` in the same checkout then renewed the file. The worst setup path
at the slow corner runs from ``kp_ready`` to an entry clock gate of ``u_outfifo``::

    pass setup/func/slow_1p08V_125C 0.24827 ns (at least 0), kp_ready to u_outfifo.g_entry[8].u_entry_gate.u_cell/GATE
    pass hold/func/fast_1p32V_m40C 0.050275 ns
    pass capacitance/func/slow_1p08V_125C 0 pins over; worst g_bank[0].u_bank.u_sram.u_macro/A_DOUT[41] 56.11 fF (at most 64)
    pass slew/func/typ_1p20V_25C 96.409 ps (at most 150), g_bank[5].u_bank.write_data_q[0]$_DFF_P_/CLK; 0 of 8503 pins over

The project's own scripts pass: scan shift, four-state, chains, feed points, the floorplan check (58.77% over the L
after routing) and the hand-off views. Global routing ended without overflow, against 4 in r30. The wire length fell
by 16%. Global placement had spread the ties of r30 away from their loads, and its 10,018 routed tie nets held
1,228.6 mm of wire (123 um each); the 1,646 tie nets of r31 hold 332.9 mm. A shared tie stays where global
placement put it and is not moved towards its loads, so its net still averages 202 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - r30
     - r31
   * - tie cells
     - 10,026
     - 1,636
   * - cell area (sign-off)
     - 1,226,905 um2
     - 1,165,913 um2
   * - utilization over the L after routing
     - 60.11%
     - 58.77%
   * - wire length
     - 5,845,653 um
     - 4,928,047 um
   * - global-route overflow
     - 4
     - 0
   * - setup slack slow / typical / fast (ns)
     - +0.158 / +1.653 / +2.479
     - +0.248 / +1.705 / +2.514
   * - hold slack, worst (ns)
     - +0.044 (fast)
     - +0.050 (fast)
   * - electrical
     - 1 pin over its capacitance limit
     - pass
   * - clock-pin slew, typical
     - 112.1 ps
     - 96.4 ps
   * - ``clk`` skew, slow (sign-off)
     - 0.909 ns
     - 0.892 ns
   * - power; static drop
     - 45.8 mW; 0.99 mV
     - 45.8 mW; 0.97 mV
   * - route stage, ``7_cts`` to ``8_route``
     - 103 min
     - 81 min
