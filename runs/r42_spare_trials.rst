=====================================
r42: spare cells, two trials
=====================================

r42 holds the two trials of the spare stage ``5_spares`` on r38's placement (``5_place.odb`` of commit cc198c3,
whose stamps equal those of the 1.2 flow). Trial a is the first plan (64 groups of 19 cells, plain
``sg13g2_dfrbp_1`` spare flops out of the chains), built through ``make final`` and ``make clock-tree``. Trial b is
the plan as fixed after its review (60 groups of 26 cells, scan spare flops in the chains), built through the clock
tree stage only. Setup and hold of trial a come from a timing session on its routed parasitics, run the same way on
r38's database.

Trial a
=======

The spares met every check of their own: present, FIRM, tied, unloaded and unchanged from ``5_spares.odb`` through
``final.odb``, and ``signoff run --only logic,placement`` passed without an entry for them. The clock tree did not
hold release 1.1's figures:

.. code-block:: text

   clock clk: 3 levels above the gates, 4 trunk repeaters over 1517 um          (r38: 3 over 1491 um)

The spare flops are ungated sinks, so their stand-in buffers load the upper levels and move the ``clk`` root 26 um
further from the pin. The trunk took one repeater for each started 500 um, so the root passed three steps and got a
fourth repeater, which made every register about 0.2 ns later and changed the balance of the upper levels. Two
tree-only trials settled the cause: with one spare flop a group the root stayed past the step (four repeaters,
404 hold buffers at the tree stage), and with none the tree equalled r38's (three repeaters, 309 hold buffers).

Fix: the trunk takes the distance over 500 um rounded (commit 22f06db). r38's 1,491 um still gives three
repeaters, so release 1.1's tree is unchanged by it.

Trial b
=======

The review of the plan (rows S1 to S15 of the design review) changed the group: scan spare flops stitched into
the chains with RESET_B tied high, four inverters, an AND2, an OR2, two multiplexers and an antenna diode in each
group, eight ``hclk`` spare flops in the four groups beside the AHB-Lite slave, and a group in every channel and
band. 60 groups keep the total within 2% of r38's logic area. With the rounded trunk the root stands 1,520 um from
the pin and takes three repeaters.

Results
=======

=========================================  ================  ================  ================
Figure                                     r38               trial a           trial b
=========================================  ================  ================  ================
spare cells, area                          none              1,216, 16,605     1,560, 20,902
                                                             um2               um2
scan flops in chains                       8,503             8,503             8,623
scan wire                                  197.5 mm          197.5 mm          205.2 mm
clk trunk repeaters                        3                 4                 3
clock tree cells at the tree stage         1,497             1,533             1,517
hold buffers added at the tree stage       312               359               324
slow clk min / mean / max, tree stage      2.289 / 2.630 /   2.502 / 2.849 /   2.254 / 2.618 /
(placement parasitics)                     3.038 ns          3.364 ns          3.147 ns
setup WNS slow, routed                     +0.285 ns         +0.251 ns         not routed
hold fast, routed                          +0.052 ns         +0.051 ns         not routed
hold cells, routed                         605               920               not routed
latest clk arrival, routed                 2.761 ns          2.988 ns          not routed
clk skew slow, routed                      0.802 ns          0.856 ns          not routed
cell area, routed                          1,075,823 um2     1,098,151 um2     not routed
=========================================  ================  ================  ================

Trial b's latest arrival at the tree stage is 0.109 ns above r38's, and its skew 0.893 ns, so the routed figure
must be watched against the 2.8 ns target. Its routed figures come from the build of the 1.2 base. Not run in
r42: the route stage of trial b, the kit-update ECO and the full sign-off of either trial.
