================================
r32: the later flow rebuilds r31
================================

r32 is ``make signoff`` in a clean checkout of commit bba8152, whose post-route and ECO rounds also buffer cell
outputs over their limits and name the congestion report of each incremental global route (commit b6a047e). It was
run to check that the flow of the later commits still builds the signed-off block.

No cell output was over its limit in any post-route round, so the new step added nothing::

    post-route repair round 1 on 8_first_route: setup slow -0.124 ns, hold fast -0.016 ns, capacitance 1 pins, fanout 19 pins, macro pins within the margin of a limit 3 pins
    post-route repair round 1 put 3 buffers beside macro pins
    post-route repair round 1 put 0 buffers beside cell outputs
    post-route repair round 2 on 8_fix1: fanout 1 pins
    post-route repair round 2 put 0 buffers beside cell outputs
    post-route repair round 3 on 8_fix2: no miss

``final.v`` and ``final.def`` of r32 are identical to those of r31 (the same MD5 sums), so every figure of r31's
frozen database holds for the flow of the later commits. The GDS files differ in their time stamps.

Its sign-off agrees with the figures recorded from r31 and passes every check, record included::

    SIGNOFF PASS dundalk_kpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The scan shift and four-state simulations, the chain check and the floorplan check (58.77% over the L) pass.

The congestion report file
==========================

Naming the report on each ``global_route -end_incremental`` did not help. r32 still wrote a file of 3,670 bytes
under an unreadable name into the checkout's root during post-route round 2, the same size as
``route_congestion.rpt`` of the first global route, so the router most likely writes the first call's report again
under a file name whose text no longer exists. A session on r32's clock-tree database that routed the block, resized
one buffer between ``-start_incremental`` and ``-end_incremental`` and routed again wrote no such file, whether the
first call's file name was a temporary string or a variable, so the cause is not found. Such a file is never part of
a result.

The run was stopped while it built the hand-off views, after its sign-off and before the ECO, so the ECO rounds of
commit b6a047e have not run.
