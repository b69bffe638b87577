=================================================
r14: single cuts on the grid (antenna round stopped)
=================================================

Commit 8320298 ran the flow with single-cut via stacks onto the macros, moved onto the manufacturing grid after
``pdngen``, and kept the other fixes of r13. Global routing left 4 overflowing edges. Repair on global-route
parasitics took setup from -0.459 ns to a clean report and hold from -0.145 ns (slow) and -0.081 ns (fast) to a
clean report at both corners.

The detailed route converged as in r10::

    37,747  12,243  11,346  911  415  288  226  209  ...  0

``check_antennas`` then found 157 nets over the ratio on the routed wires, and ``repair_antennas`` inserted 236
diodes. The detailed route of the first antenna round stopped at once::

    [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` reroutes the changed nets globally, and without ``-allow_congestion`` it marks the guides
congested because of the four overflowing edges, so the router refuses them. r11 did not meet this, since its
incremental global route allowed congestion. The stage wrote no database after the detailed route, so the run was
lost.

The route stage now saves ``8_detailed_route.odb`` after the detailed route and gives the antenna rounds
``-allow_congestion``. The run is repeated as r15.
