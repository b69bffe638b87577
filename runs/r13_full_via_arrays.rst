==============================================
r13: full via arrays onto the macros (stopped)
==============================================

Commit c211803 took the fixes of r12 into the flow: full via arrays from the TopMetal1 straps onto the macros
(the single cuts of r09 had left 128 shapes off the 5 nm grid), ``buffer_ports`` in placement (121 input and 91
output buffers), six clock buffers split for the fanout limit after the tree, and timing repair on global-route
parasitics ahead of the detailed route.

Placement and the tree were as before (placed WNS -0.06 ns, clean setup and hold after the tree at placement
parasitics). Global routing left 35 overflowing edges, 34 of them on Metal5. Repair on global-route parasitics
took setup from -0.426 ns to +0.068 ns and hold from -0.120 ns to +0.050 ns, with 57 buffers for slew and
capacitance and 166 hold buffers, and the global-route report then showed no negative slack at either corner.

The detailed route did not converge. Violations after each iteration::

    53,142  21,989  21,059  10,156  9,076  8,592  8,197  7,780  7,421

After the eighth optimization iteration 7,113 of the 7,421 were Metal5 shorts, at the full via arrays over the
macros, where each Metal5 pad is as wide as the strap and as tall as the macro stripe. r10 had reached 0 violations
in 14 iterations with single cuts. The run was stopped after 34 minutes of detailed routing.

The flow goes back to single cuts and moves the 64 off-grid cuts and their 64 Metal5 patches onto the manufacturing
grid after ``pdngen`` (the grid scan of the power shapes then finds none off the grid, and ``check_power_grid``
still finds both nets connected). The floorplan check now counts only Metal5 supply shapes longer than a strap is
wide, since the pads and patches of the stacks are part of the vertical connection and not supply wires over the
macros. The other fixes of this run are kept. The next run is r14.
