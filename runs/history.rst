===========================
Sign-off history to r33
===========================

This page keeps the account of the sign-off runs that led to release 1.0. Each run has its own record, and
:doc:`index` lists them all with their figures.

Sign-off of the frozen block
============================

The first sign-off run of the final flow, r31, is `make signoff` from a clean checkout of commit d64712d, brought to
commit c609c03 after its placement stopped. Synthesis, scan replacement, floorplan and power grid are the same in both
commits, and every later stage ran at c609c03 (:doc:`r31_shared_ties`). Its recorded judgement (`signoff run
signoff/dundalk_kpr.toml --record` in the same checkout) is `SIGNOFF PASS` with 28 checks passed. Lock had nothing to
compare in that checkout, and frozen, rebuilt, levels and faults have nothing to judge in a flat block without an
ECO. The project's own scripts passed on r31: the scan shift simulation through all eight chains, the four-state
simulation of the final netlist, the chain check, the floorplan check (58.77% over the L after routing), the feed
points, the clock reports at every corner and the hand-off views.

In r30 the post-route repair left one flop output at 314.3 fF against its 300 fF limit, on a 1 mm net that the repair
judged on its own estimate (:doc:`r30_chain_ends`). r31 has no such pin. Commit b6a047e adds a buffer beside such a
driver in each post-route and ECO round. The RTL change of r29 (registers that held a constant) has the sign-off's rtl
report as its reason (:doc:`r29_constant_registers`).

Late kit update
===============

The ECO of the late kit update ran earlier on the r17, r19 and r26 databases (runs r20 to r27), whose records keep
their figures from earlier RTL and flow commits. On r31 it ran within the same `make signoff`
(:doc:`r31_eco_kit_update`). Its sign-off in that run failed only frozen, on four names in the configuration's list
of exceptions that matched no change, and record, on r27's figures. Commit 484729b dropped those four names, and the
recorded judgement with that list is `SIGNOFF PASS` with 29 checks passed.

r32 is a full `make signoff` of the later flow with its ECO at commit a5e64b2. Its netlist and DEF equal r31's, and
its ECO differs from r31's only in the names of two buffers and one wire. Its ECO ran the repair rounds of b6a047e,
which found no driver over its limit, and both sign-offs pass (:doc:`r32_head_rebuild`).

Congestion reports in the working directory
===========================================

The global router keeps its congestion report's file name as a pointer to the Tcl string that it was given. The
incremental routes under repair and antenna repair then wrote reports into the working directory under names of
reused memory (r30 to r32, cause in :doc:`r32_head_rebuild`). Commit 88f96a9 holds each name for the whole session
(`kpr_congestion_report` in `flow/corners.tcl`), and `make signoff` fails if a route or ECO session leaves a file in
the working directory. The workaround stands in the flow, not in the router.

Clean rebuild
=============

r33 is `make signoff` from a clean checkout of commit 88f96a9, from synthesis to the ECO's hand-off views, in 3 h 15
min. Its netlist and DEF equal r31's, its ECO's equal those of r32's ECO, both sign-offs pass (29 and 30 checks), and
neither the route nor the ECO session left a file in the working directory (:doc:`r33_clean_rebuild`). The kit's
extra DRC rules and its density rules were run on r31's GDS and on r33's ECO GDS (:doc:`r31_extra_decks`).
