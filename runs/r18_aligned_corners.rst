==============================================
r18: the flow on the sign-off's corners (stopped at the repair)
==============================================

Commit 9d64276 ran the flow from synthesis in the working build folder, with the corners of r16: the platform's
standard-cell views, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner, electrical repair
with 20% of each limit free, the clock sink slew fix and the ``scan_in`` buffers.

* Stitching: eight chains (1,193, 1,192, 1,193, 1,193, 1,192, 1,193, 1,192 and 163 flops), the chain check passes,
  and each ``scan_in`` port now has its own buffer.
* Clock tree: 6 buffers for the fanout limit, and for the sink slew 22 drivers upsized and 13 buffers added, after
  which no register clock pin has a slow-corner slew over 0.18 ns on placement parasitics. ``clk`` reaches its
  registers at 4.403 ns on average at the slow corner, with 1.058 ns between the earliest and the latest.
* Global route: one overflowing edge (Metal4). Before its repair the slow corner missed setup by 0.550 ns
  (TNS -33.1 ns) and hold by 0.234 ns, the fast corner hold by 0.101 ns; the repair cleared both to the margins.
* Detailed route: 0 violations after 19 iterations; three antenna rounds (126, 16 and 2 nets; 195, 29 and 3
  diodes), after which ``check_antennas`` finds none.

Extracted timing of the first route (``8_first_route``)::

    corner   setup_wns_ns setup_tns_ns  hold_wns_ns  hold_tns_ns
    slow           -0.577       -3.635       -0.041       -0.068
    fast            0.000        0.000       -0.014       -0.048

The r15 route missed by -0.736 ns at sign-off with TNS -10.0 ns; with the corners aligned, the total is a third of
that, and hold is within 41 ps. The worst path still comes from nets that the global route underestimates: from
``u_gather.late_y_odd_q`` through a chain of six fanout buffers, three of them drive 1, to an ``a22oi`` and an
``o21ai`` cell (the library's only drives of these gates) that take 1.40 and 1.72 ns on long wires, into
``u_gather.g_scale[2].first_q[62]`` with a 0.64 ns setup time from the slow edge.

The post-route repair then stopped at once: ``[ERROR EST-0104] inconsistent parasitics state``. The antenna rounds
had changed nets after the last estimate, and the estimator refuses a repair while such nets are pending. A
global-route estimate does not clear that list; only a placement estimate does. A trial on this run's
``8_first_route.odb`` reproduced the error by adding one diode after the estimate, and passed with a placement
estimate, then a global-route estimate, and the extraction read again over both (``repair_design`` then added 76
buffers). That sequence is in ``flow/fix.tcl`` from commit 1c74d57, and the next run is r19.
