====================================================
r49: larger repeaters on the SRAM branches (trial)
====================================================

r49 is a trial for a release after 1.2, made after the release run r48 (:doc:`r48_release`) on r48's databases. It
tries two changes of the post-route rounds for the two misses that release 1.2 lists: the SRAM clock leads of banks
0 and 1, and the delay cells that the first round puts before macro inputs before it sets the leads. The flow
change is ``runs/r49_branch_repeaters.patch``, written by ``git diff`` against commit 5f929fe
(``flow/macro_lead.tcl`` and ``flow/fix.tcl``). It is not applied to the flow, because the trial's route stage did not finish (below).

Probe on r48's routed database
==============================

The branches of banks 0 and 1 run 2.8 mm from the trunk with five ``sg13g2_buf_8`` repeaters and no delay buffer,
and the rounds of r48 had already taken out their pin buffers. On ``final.odb`` of r48 with its slow extraction
(one OpenSTA session at the slow corner with the flow's constraints), the ten repeaters were swapped for the trunk
cell ``sg13g2_buf_16``:

==========  ==================  ==================  ==================
Bank        macro clock         slice mean          lead
==========  ==================  ==================  ==================
0, r48      1.493 ns            2.068 ns            0.575 ns
0, buf_16   1.349 ns            2.077 ns            0.728 ns
1, r48      1.615 ns            2.096 ns            0.481 ns
1, buf_16   1.431 ns            2.105 ns            0.674 ns
==========  ==================  ==================  ==================

Both leads then lie within 0.7 +/- 0.1 ns. The slices move 9 ps later, because the trunk sees the larger inputs.
The swap keeps the wires of r48, so the figures leave out the rerouting of the ten repeaters' nets.

The change
==========

* A late branch without delay buffers may take the trunk cell for its repeaters (``upsize``), lose its pin buffer
  (``pin``, as before), or both, whichever prediction comes nearest 0.7 ns. The gain of the larger repeaters is
  timed by swapping them in and back on the round's extraction, and each swap is counted so that the round clears
  the estimator's pending nets as after a lead change.
* A round that sets SRAM clock leads puts in no delay cell before a hold endpoint, because its lead changes move
  the hold checks that the misses were read from.

Route stage with the change
===========================

``make route`` in a checkout of 5f929fe with the patch, with r48's stages 1 to 7 in the build folder (their stamps
equal), from 03:39 to 04:47. The global route, repair, antenna repair and detailed route repeated r48's
(``8_detailed_route.odb`` byte-equal). The post-route rounds:

.. code-block:: text

   post-route repair round 1 on 8_first_route: ... macro clock lead of bank 0 0.377 ns, macro clock lead of bank 1 0.344 ns, ...
   macro clock lead of bank 0: 0.377 ns, 5 repeaters to sg13g2_buf_16
   macro clock lead of bank 0: 0.377 ns, buffer beside the pin taken out for 0.709 ns
   macro clock lead of bank 1: 0.344 ns, 5 repeaters to sg13g2_buf_16
   macro clock lead of bank 1: 0.344 ns, buffer beside the pin taken out for 0.686 ns
   post-route repair round 2 on 8_fix1: fanout 2 pins, macro pins within the margin of a limit 1 pins , hold cell recovery
   post-route repair round 2 hold cell recovery: 678 hold cells, 297 taken out, 381 kept, 0 without a path through them kept
   Signal 11 received ... drt::FlexPA::genInstRowPattern ... drt::FlexGCWorker::Impl::initDesign

* Round 1 set all ten leads and put in no delay cell (r48: 45). Its hold repair added 9 hold buffers (r48: 11).
* At the start of round 2, on the routed and extracted result of round 1, no lead lay more than 50 ps off 0.7 ns,
  so banks 0 and 1 reached 0.65 to 0.75 ns. The exact figures were not written, because the stage stopped before
  its clock report.
* The recovery of round 2 kept 381 hold cells (r48: 448).
* The detailed router of round 2 stopped with a segmentation fault in its pin access, after the recovery had taken
  out 297 cells and the round had put one buffer beside a macro pin. r48's round 2 took out 277 and put none. The
  cause was not traced in this trial.

An earlier attempt ran the rounds alone on r48's ``8_first_route.odb`` in a session of its own. Its detailed router
stopped on 67 nets with non-orthogonal wires at macro pins and ports (DRT-1010), which the saved database holds
but the router of the route stage never reads again, since it keeps its own copy of the routed nets. A trial of
the rounds therefore runs the whole route stage.

Not run: the final stage, the sign-off, the ECO and A1 on the changed base. The next attempt traces the router's
fault in round 2 and then needs a release run, since the change moves the base of revision A1.
