=======================================================
r19: sign-off from a clean checkout on the sign-off's corners
=======================================================

A fresh clone of commit 9d64276, with an empty ``build/`` and an empty home folder, ran ``make signoff`` in one
``make`` call, 2 h 50 min of wall time while other runs shared the machine. The two fixes of the post-route repair
(commits 4be673e and 1c74d57, which change only ``flow/fix.tcl`` and the records) were pulled into the clone while
its route stage was still in the detailed router, before the stage sourced ``flow/fix.tcl``; every stage therefore
ran the files of commit 1c74d57. Stitching, the clock tree and the first route repeat r18 to the last figure.

Route stage, from ``build/dundalk_kpr/route.log``:

* global route: one overflowing edge; repair to the margins at both corners;
* detailed route: 0 violations after 19 iterations; antenna rounds of 126, 16 and 2 nets;
* extraction of that first route: setup -0.577 ns (TNS -3.635 ns) at the slow corner, hold -0.041 ns slow and
  -0.014 ns fast;
* post-route repair on that extraction: 76 buffers in 106 nets for 21 slew, 29 fanout and 64 capacitance
  violations; 28 cells upsized, 5 buffers and 8 pin swaps for 58 setup endpoints (+0.015 ns on the repair's own
  estimate, short of the 0.15 ns margin); 7 hold buffers for 143 endpoints under the 0.05 ns margin. 255 instances
  and 491 nets changed;
* the router of the same session took up only the changed nets: 6,474 violations after its first pass (against
  38,573 for the whole block) and 0 after 12 iterations; antenna rounds of 14 and 1 nets;
* extraction of the final route::

    corner   setup_wns_ns setup_tns_ns  hold_wns_ns  hold_tns_ns
    slow           -0.400       -0.400        0.000        0.000
    fast            0.000        0.000        0.000        0.000

The sign-off read the same setup slack, -0.40036 ns, and hold slack of at least +0.002 ns. Verdict of the run in the clone: ``SIGNOFF FAIL``, 24 checks
passed, rtl, slack and electrical open on their pending rows; ``clocks`` failed only because its pending row no
longer had anything to cover, and ``record`` because ``runs/signoff.csv`` still held r15's setup slack. With those
two rows brought up to date, the same database was judged again from the project tree with ``--record``
(``build/signoff/dundalk_kpr_record``), which wrote ``runs/signoff.csv``: ``SIGNOFF OPEN``, 26 checks passed, lock
among them, and rtl, slack and electrical open on their pending rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 and r17
     - r19
   * - setup slack, slow / typical / fast (ns)
     - -0.736 / 1.762 / 2.547
     - -0.400 / 1.744 / 2.516
   * - failing setup endpoints
     - 38
     - 1 of 17,944
   * - hold slack, slow / typical / fast (ns)
     - -0.036 / -0.045 / -0.076
     - 0.080 / 0.055 / 0.002
   * - ``clk`` latency, skew, port skew (slow, ns)
     - 3.636, 1.070, 0.281
     - 3.790, 1.107, 0.348
   * - clock-pin slew at typical (ps)
     - 219
     - 120
   * - pins over slew / capacitance (slow)
     - 49 / 121
     - 0 / 5
   * - ports without a buffer
     - 4
     - 0
   * - power, static drop
     - 45.7 mW, 0.059%
     - 46.5 mW, 0.131% (1.57 mV)
   * - placed cell area, utilization
     - 1,196,497 um2, 44.6%
     - 1,213,295 um2, 44.9%
   * - wire length, vias
     - 5,962,863 um, 490,761
     - 6,011,048 um, 502,192
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Worst paths::

    setup, func, slow   u_gather.late_y_odd_q -> u_gather.g_scale[2].first_q[62]                      -0.400
    hold, func, fast    scan_in[1] -> u_solver.g_multiplier[2].u_multiplier.g_output[3].product_q[29]/SCD  +0.002

The one setup miss is the worst path of r18. The repair upsized its first fanout buffer and swapped pins on its
gates, which put the changed nets on global-route estimates; on those the path met, and the routed wires gave back
0.4 ns. Its ``a22oi`` and ``o21ai`` cells have no larger drive in the library and still drive long wires alone.
The five capacitance misses are fanout buffers of the same repair, whose routed loads are larger than the
estimate. Both need the repair to judge a changed net by its routed length, or buffering of these two gates'
outputs before routing.

The project's scripts passed: the scan shift simulation (all eight chains), the four-state simulation of the final
netlist, the floorplan check, the chain check, the feed points and the clock report at every corner. The clock
report gives ``clk`` a skew of 1.162 ns at the slow corner over 8,348 flops (0.686 ns typical, 0.477 ns fast), and
macro clock leads of 0.41 to 1.21 ns at the slow corner against the plan's 0.7 ns.

``runs/layout.png`` is this run's final database.
