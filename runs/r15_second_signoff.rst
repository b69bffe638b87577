==========================
r15: second sign-off run
==========================

Commit 1834f4b ran from the power grid to GDS (single cuts on the grid, timing repair at global route, antenna
rounds with ``-allow_congestion``), then ``make signoff SIGNOFF_FLAGS=--record``. The build folder was filled by
``make`` in the same session, not from a clean checkout.

The route converged as in r14 and the antenna rounds took 157, 30, 2 and 0 nets (diodes 236, 30 and 10). The
flow's own extraction gave setup -0.374 ns at the slow corner and hold -0.104 ns at the fast corner.

Sign-off verdict ``SIGNOFF FAIL``: 24 checks passed, ``drc`` failed only on its stale pending row (0 markers, the
r12 row is removed), and rtl, slack, clocks and electrical stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r15
   * - setup slack, slow / typical / fast (ns)
     - -0.843 / 1.223 / 2.392
     - -0.736 / 1.762 / 2.547
   * - hold slack, slow / typical / fast (ns)
     - 0.063 / 0.002 / -0.036
     - -0.036 / -0.045 / -0.076
   * - failing setup / hold endpoints
     - 32 / 4
     - 38 / 10
   * - ``clk`` latency, skew, port skew (slow, ns)
     - 3.648, 0.879, 0.293
     - 3.636, 1.070, 0.281
   * - clock-pin slew at typical (ps)
     - 187
     - 219
   * - DRC markers
     - 768
     - 0
   * - pins over slew / capacitance (slow)
     - 85 / 108
     - 49 / 121
   * - ports without a buffer
     - 132
     - 4 (``scan_in``)
   * - power, static drop
     - 45.2 mW, 0.058%
     - 45.7 mW, 0.059%
   * - wire length, vias
     - 5,999,813 um, 495,070
     - 5,962,863 um, 490,761

The project's own scripts passed: the scan shift simulation through all eight chains, the four-state simulation of
the final netlist, the floorplan check, the chain check and the feed-point comparison. The clock report, one corner
a session, gives ``clk`` a skew of 1.125 ns at the slow corner over 8,348 flops and a macro clock lead of 0.59 to
1.03 ns.

Worst paths::

    setup, func, slow   u_deriv.hxy[0] -> u_solver.g_multiplier[3].u_multiplier.sum_q[11]         -0.736
    hold, func, fast    g_bank[2].u_bank.g_staging[2].staging_q[7] -> g_bank[3].u_bank.merge_q[1]/SCD -0.076

The repair at global route met setup and hold on its own parasitics, but the detailed route moved the solver
path by 0.74 ns and the scan path from bank 2 into bank 3 by 0.08 ns. The next fix is a timing repair on the
saved detailed route that keeps the unchanged wires, or more margin at global route. The ``scan_in`` ports keep no
buffer because ``buffer_ports`` leaves them out, and the clock-pin slew and capacitance misses on the macro data
outputs and the output FIFO need repair settings of their own.
