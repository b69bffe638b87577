==========================================
r17: sign-off from a clean checkout (r15 flow)
==========================================

A fresh clone of commit aee6ae4, with an empty ``build/`` and an empty home folder, ran ``make signoff`` from
synthesis to GDS and through the sign-off command and the project's own scripts, in one ``make`` call (2 h 37 min
of wall time, sharing the machine with other runs).

Every figure of the sign-off equals r15 to the last digit: setup slack -0.736171 ns at the slow corner, hold
-0.076489 ns at the fast corner, 5,962,862.51 um of wire and 490,761 vias, 45.725 mW. The flow therefore repeats
exactly at its fixed thread counts (4 for the stages, 8 for the detailed router).

Verdict ``SIGNOFF OPEN``: 25 checks pass, among them drc with 0 markers now that its stale pending row is gone, and
rtl, slack, clocks and electrical are open with their pending rows. ``lock`` is not applicable in a clone outside
the project tree, since the locked files are compared only there.

The project's scripts passed: the scan shift simulation (all eight chains return the pattern intact), the
four-state simulation of the final netlist (no control output unknown after reset), the floorplan check, the chain
check, the feed points (equal to the committed ones) and the clock report at the slow, typical and fast corners
(``clk`` skew 1.125 ns at the slow corner, macro clock lead 0.59 to 1.03 ns).

This closes the clean-checkout part of the first full pass for the r15 flow. The flow that follows r16 is run from
a clean checkout as r19.
