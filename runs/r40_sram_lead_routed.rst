==================================================
r40: SRAM clock lead set on the routed block
==================================================

r40 is the route stage of commit 9699b4d on r38's databases through ``7_cts.odb``, followed by ``make final``,
``make clock-tree`` and the sign-off checks ``slack``, ``clocks``, ``electrical``, ``routing``, ``antenna``,
``power`` and ``drc`` (``signoff run --only ... --out build/signoff/r40``). The stage stamps of synthesis through
the clock tree were equal to r38's, so ``make route`` started at routing. ``8_first_route.odb`` is equal to r38's
byte for byte, and the two runs part at the first repair round.

Cause
=====

The clock tree stage sets each macro clock 0.7 ns ahead of the mean clock of its bank slice on placement
parasitics. These overstate the long nets of the gate trees more than the macro branches, whose delay lies mostly
in their buffers, so routing brings the slices 0.3 to 0.4 ns closer to the macro clocks. r38 ended with leads of
0.44 to 0.75 ns at the slow corner, six of ten outside 0.7 +/- 0.1 ns.

Fix
===

``flow/macro_lead.tcl`` measures the leads as ``make clock-tree`` does: the late rising ``clk`` arrival at
``A_CLK`` against the mean arrival at the clock pins of the bank's slice registers, at the slow corner. Every repair
round of ``flow/fix.tcl`` measures them on the extraction that it reads, before its repairs. A lead more than
``macro_clock_tolerance`` (0.05 ns) off 0.7 ns is changed where the change brings it at least 0.02 ns nearer:

* A late branch loses delay buffers (``sg13g2_buf_2``) from the pin end. Each takes its own delay with it, 0.10 to
  0.15 ns at the slow corner.
* An early branch gains delay buffers beside the pin, each counted at the mean delay of the branch's own.
* A late branch without delay buffers loses the ``sg13g2_buf_8`` beside the pin. Its last repeater
  (``sg13g2_buf_16``) then drives ``A_CLK`` over the last hop, and a diode is placed beside the pin as beside the
  macro's signal inputs.

The branch is found from the net ``macro_clock_N`` back through the nets named ``macro_clock_delay_N_*`` to the
last repeater. The round's legalization and ECO route take the changed cells and nets with those of the repair.
On r38's first routed extraction, bank 0 had no delay buffer and stayed 0.1 ns late, and a ``sg13g2_buf_16`` beside
its pin gave 0.594 ns against 0.598 ns, because its input loads the last 450 um of the branch.

A probe session ran the step on r38's ``8_first_route.odb`` with its SPEF in under a minute and predicted the leads
of the table below. The first route stage with the step then stopped in round 1 after the edits:

::

    macro clock lead of bank 9: 0.627 ns, -1 delay buffers for 0.748 ns
    [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
    [ERROR EST-0104] inconsistent parasitics state
    Error: route.tcl, 103 EST-0104

The estimator keeps the nets that the edits changed as pending and refuses the next buffer insertion, as it did
after the antenna rounds in r18. The round now reads a placement estimate and the round's extraction again after
the edits. A probe of the round without the detailed route showed that a global-route estimate in that place
stops the next ``insert_buffer`` with a floating-point exception (signal 8) in the detailed placer, and that the placement estimate
lets the repairs through.

Round 1 of r40 then judged the first routed extraction and changed eight branches:

::

    macro clock lead of bank 0: 0.598 ns, buffer beside the pin taken out for 0.723 ns
    macro clock lead of bank 2: 0.491 ns, -2 delay buffers for 0.714 ns
    macro clock lead of bank 3: 0.432 ns, -2 delay buffers for 0.656 ns
    ...
    post-route repair round 1 changed 45 instances and 97 nets
    post-route repair round 2 on 8_fix1: fanout 2 pins
    post-route repair round 3 on 8_fix2: fanout 1 pins
    post-route repair round 3 changed nothing, misses left: fanout 1 pins

Rounds 2 and 3 found no lead to change. The fanout miss left after round 3 is the one of r38, a clock leaf whose
ninth load is an antenna diode, which the sign-off does not count as fanout.

SRAM clock leads
================

Leads are at the slow corner unless stated, from ``make clock-tree`` on ``final.odb`` with the ``8_route``
parasitics. The prediction is that of round 1 on the first routed extraction.

.. list-table::
   :header-rows: 1

   * - Bank
     - Delay buffers in r38
     - r38 lead (ns)
     - Change in round 1
     - Predicted (ns)
     - r40 lead (ns)
     - r38 fast (ns)
     - r40 fast (ns)
   * - 0
     - 0
     - 0.599
     - pin buffer out
     - 0.723
     - 0.711
     - 0.265
     - 0.308
   * - 1
     - 0
     - 0.752
     - none
     - 0.748
     - 0.760
     - 0.329
     - 0.332
   * - 2
     - 3
     - 0.493
     - 2 out
     - 0.714
     - 0.710
     - 0.256
     - 0.348
   * - 3
     - 3
     - 0.436
     - 2 out
     - 0.656
     - 0.631
     - 0.248
     - 0.332
   * - 4
     - 6
     - 0.543
     - 1 out
     - 0.664
     - 0.649
     - 0.266
     - 0.311
   * - 5
     - 5
     - 0.489
     - 2 out
     - 0.706
     - 0.697
     - 0.253
     - 0.341
   * - 6
     - 4
     - 0.670
     - none
     - 0.668
     - 0.671
     - 0.309
     - 0.309
   * - 7
     - 6
     - 0.597
     - 1 out
     - 0.727
     - 0.719
     - 0.295
     - 0.344
   * - 8
     - 7
     - 0.621
     - 1 out
     - 0.743
     - 0.736
     - 0.329
     - 0.376
   * - 9
     - 7
     - 0.626
     - 1 out
     - 0.748
     - 0.741
     - 0.316
     - 0.363

Every lead now lies within 0.7 +/- 0.1 ns, from 0.631 to 0.760 ns. The routed result falls short of the prediction
by up to 0.025 ns, mainly because the prediction leaves out the larger load that the last remaining buffer drives. Banks 3 and
4 stay more than 0.05 ns early, where the next step of 0.15 and 0.10 ns would take them past 0.75 ns.

Main figures
============

Sign-off figures come from ``build/signoff/r40`` against r38's sign-off. The SRAM path slacks are the flow's own
timing of ``final.odb`` with the ``8_route`` parasitics and ``constraints/func.sdc``, worst over all ten banks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - r38
     - r40
   * - setup slack, slow, sign-off (ns)
     - at least +0.248
     - +0.285
     - +0.285
   * - hold slack, slow, typical, fast, sign-off (ns)
     - not negative
     - +0.053, +0.066, +0.019
     - +0.074, +0.074, +0.020
   * - ``clk`` skew, sign-off (ns)
     -
     - 0.764
     - 0.756
   * - latest ``clk`` flop arrival, slow (ns)
     - at most 2.8
     - 2.761
     - 2.759
   * - ``clk`` skew, ``make clock-tree`` (ns)
     -
     - 0.802
     - 0.794
   * - clock tree buffers, count and area
     - at most 1,571 and 53,691 um2
     - 1,497, 29,624 um2
     - 1,486, 29,509 um2
   * - hold cells
     - at most 672
     - 605
     - 577
   * - hold cells whose worst fast path ends at a macro pin
     -
     - 258
     - 228
   * - ``clock_power_mw``, sign-off
     - at most 11.0
     - 7.19
     - 7.17
   * - total power, sign-off (mW)
     -
     - 36.06
     - 36.04
   * - router violations, kit deck DRC
     - 0
     - 0, 0
     - 0, 0
   * - SRAM read setup, slow (ns)
     -
     - +0.631
     - +0.745
   * - SRAM read hold, fast (ns)
     -
     - +1.892
     - +1.859
   * - SRAM input setup, slow (ns)
     -
     - +5.049
     - +4.856
   * - SRAM input hold, slow and fast (ns)
     -
     - +0.053, +0.052
     - +0.074, +0.055

The earlier macro clocks give the read data 0.11 ns more and take 0.19 ns from the wide setup margin at the macro
inputs. Hold at the macro inputs eases, so round 1 inserted 12 hold buffers against 36 in r38. The worst setup path
of the block is not an SRAM path and moved by less than 1 ps. The clock tree loses ten ``sg13g2_buf_2`` and one
``sg13g2_buf_8``. The slowest clock edge of the sign-off (typical corner, at a flop) is 87.2 ps against 85.7 ps in
r38, with a limit of 150 ps.

Not run
=======

The ECO of the late kit update, both hand-off packages, the project's own scan, four-state, floorplan and chain
scripts, and the sign-off checks other than the seven above (among them ``lvs``, ``ir``, ``equiv`` and ``record``)
were not run on r40's databases. The step was not tried on a branch that needs buffers added, since no bank of r38
was early by more than 0.05 ns.
