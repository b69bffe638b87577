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
under an unreadable name into the checkout's root during post-route round 2, and another one named
``_55962_ A1 sg13g2_a221oi_1 {372000 816480}``; the ECO below added two more. A session on r32's clock-tree database
that routed the block, resized one buffer between ``-start_incremental`` and ``-end_incremental`` and routed again
wrote no such file, because none of its routes had congestion to report.

The cause was found later with two sessions on r32's placed database, each with the global-route adjustment at 0.97
on every layer so that the route has congestion to report. Both set the report's name with
``grt::set_congestion_report_file``, filled the Tcl heap with 200,000 short strings, and then ran
``global_route -allow_congestion``. The one that named the file with a temporary string wrote its report into the
working directory under the name ``global_route -allow_congestion -congestion_iterations 1``, the text of the
command that reused the freed memory; the one that held the name in a global variable wrote it under that name. The
global router keeps a pointer to the name, not a copy, and every later route of the session writes there: the
incremental updates under repair and the reroutes of antenna repair, which run after ``global_route`` has returned
and its argument has been freed. Commit 88f96a9 holds every name in a global array for the session
(``kpr_congestion_report`` in ``flow/corners.tcl``), and the route and ECO sessions list the files that they leave in
the working directory, which ``make signoff`` requires to be none.

The ECO
=======

The run was first stopped while it built the hand-off views, after its sign-off and before the ECO. Its checkout was
later brought to commit a5e64b2, whose flow differs from bba8152 only in the ECO's list of frozen exceptions
(484729b), and ``make eco signoff-eco handoff-eco`` ran the ECO of the late kit update on r32's database. So the ECO
repair rounds of commit b6a047e have run once. Their new step found no cell output over its limit::

    eco repair round 1: setup slow -0.237 ns, hold slow -0.008 ns, hold fast -0.004 ns, slew 2 pins, capacitance 1 pins, fanout 7 pins, macro pins within the margin of a limit 3 pins
    eco repair round 1 put 3 buffers beside macro pins
    eco repair round 1 put 0 buffers beside cell outputs
    eco repair round 2: fanout 1 pins
    eco repair round 2 put 0 buffers beside cell outputs
    eco repair round 3: no miss
    no banned cell remains

The rounds are those of r31's ECO. The ECO netlist differs from r31's only in which of two buffers beside macro pins
takes which name, and the DEF also in one net whose wire runs 3.84 um further west. Its sign-off, with the figures
recorded from r31's ECO, passes::

    SIGNOFF PASS dundalk_kpr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Setup slack is +0.173 ns at the slow corner and hold slack +0.035 ns at the fast corner, as in r31's ECO. The scan
shift and four-state simulations of the ECO netlist and the check of its hand-off views pass.
