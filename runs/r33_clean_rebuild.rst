====================================================
r33: clean rebuild with the congestion reports named
====================================================

r33 is ``make signoff`` in a clean checkout of commit 88f96a9, whose route and ECO sessions hold the name of each
global-route congestion report for the whole session and list the files that they leave in the working directory
(``runs/r32_head_rebuild.rst``). It ran from synthesis to the ECO's hand-off views in 3 h 15 min and ended with
``make signoff exit 0``.

Results
=======

``final.v`` and ``final.def`` equal those of r31, and the ECO's ``final.v`` and ``final.def`` equal those of r32's
ECO (the same MD5 sums), so the new naming of the reports changed no result. Both sign-offs pass::

    SIGNOFF PASS dundalk_kpr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS dundalk_kpr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The post-route rounds are r31's::

    post-route repair round 1 on 8_first_route: setup slow -0.124 ns, hold fast -0.016 ns, capacitance 1 pins, fanout 19 pins, macro pins within the margin of a limit 3 pins
    post-route repair round 1 put 3 buffers beside macro pins
    post-route repair round 1 put 0 buffers beside cell outputs
    post-route repair round 2 on 8_fix1: fanout 1 pins
    post-route repair round 3 on 8_fix2: no miss

The scan shift simulation (all eight chains), the four-state simulation, the floorplan check (58.77% over the L),
the chain check, the feed points, the clock reports and the checks of both sets of hand-off views pass, for the
frozen database and for the ECO database.

The congestion reports
======================

Neither session left a file in the working directory::

    files left in the working directory: 0

and both lists (``route_workdir.txt``, ``eco_workdir.txt``) are empty. The report that r30 to r32 wrote under
names of reused memory now lands under its own name: ``fix_congestion.rpt`` (written during the post-route rounds)
and ``round_congestion.rpt`` (during the ECO rounds), each 3,670 bytes, beside ``route_congestion.rpt`` of the first
global route of each session.
