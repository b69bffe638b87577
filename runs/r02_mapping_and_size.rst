==========================================
r02: delay mapping and eight multipliers
==========================================

Three changes went into this run. ABC maps with ``&nf`` after choice computation in place of the stock script,
``MULTIPLIERS`` is 8, and the frozen design keeps drive-1 scan flops, since the late kit update is handled as an
ECO on the frozen database. The cell count fell to 41,774 and the logic and flop area to 780,470 um2. The core
bounding box became 3012.96 x 2007.18 um.

Placement, still without setup repair::

    wns max -3.10
    tns max -257.54

The adders no longer appear among the worst paths. The remaining paths all start at ``u_solver.phase`` and reach
the first multiplier stage through the combinational issue select of cycle 10, which drives the operand
selection of every multiplier that has a cofactor product in that cycle (a fanout of about 250). The buffer tree
for that fanout takes 4.7 ns of the 8.33 ns period::

    u_solver.phase[1]$_DFF_PN0_/Q            0.33
    fanout11580/X (sg13g2_buf_1)             1.71
    fanout11561/X (sg13g2_buf_1)             4.72
    u_solver.g_multiplier[2].u_multiplier.sum_q[22]$_DFF_P_/D   10.79

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - cells
     - 49,264
     - 41,774
   * - WNS (ns)
     - -4.26
     - -3.10
   * - TNS (ns)
     - -1737.77
     - -257.54
