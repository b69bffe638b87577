===================================================
r37: clock tree trials for release 1.1
===================================================

Release 1.0 (run r35) carries 3,143 clock buffers, 0.937 ns of ``clk`` skew and a latest ``clk`` arrival of
4.358 ns at the slow corner on the routed block, and its frozen design holds 1,344 hold delay cells
(:doc:`clock_tree_diagnosis`). r37 is a series of trials of the clock tree stage alone on the placement of r35 (its
``6_stitch.odb``, and for the later trials a copy restitched with the new scan order). Each trial ran
``flow/cts.tcl`` or a variant of it in a folder of its own at four threads. A trial that stopped after the tree
reports the tree on placement parasitics before the macro clocks, the clock sink slew step and timing repair. A
trial of the whole stage reports ``clocks_cts.txt`` after repair. Every figure below is at the slow corner unless
stated, and none comes from a routed database.

Stock tree builder
==================

The first attempt kept ``clock_tree_synthesis`` and changed what the diagnosis pointed at. The builder puts a
buffer every 100 um along its wires, which gives the 20 to 29 stages, and it uses the root buffer
(``sg13g2_buf_16``) for every buffer of its H-trees, 1,808 of 2,458 at a buffer distance of 300 um.

.. list-table:: Stock builder, tree only
   :header-rows: 1

   * - Trial
     - Settings
     - Buffers
     - Skew (ns)
     - Latest ``clk`` (ns)
   * - A1
     - as release 1.0 (100 um)
     - 3,121
     - 0.757
     - 4.650
   * - A2
     - 300 um
     - 2,458
     - 0.780
     - 3.800
   * - A3
     - 500 um
     - 2,313
     - 0.821
     - 3.590
   * - A4
     - 300 um, ``sg13g2_buf_8`` root
     - 2,463
     - 0.798
     - 3.727
   * - A5
     - 400 um, ``sg13g2_buf_8`` root, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only
     - 2,392
     - 0.828
     - 3.568

``-balance_levels``, ``-tree_buf sg13g2_buf_8`` and ``-delay_buffer_derate 0.5`` left the tree unchanged. Resizing
the leaf buffers and the first buffer below each gate by the mean arrival of their registers, in two to three
rounds on A4, widened the skew to 1.07 and 1.17 ns, because a smaller buffer on a long net slows far more than one
stage. The builder cannot reach the skew target, and it keeps about twice the buffers of the target.

Stock top tree over own gate trees
==================================

The second attempt let the builder make only the tree above the gates (``-clk_nets``) and built the trees below
the gates with the flow's own levels afterwards. The builder skips a net that already has buffers (CTS-0105), so
the gate trees could not come first, and once they came afterwards nothing balanced them against the top: skew
2.33 ns (B1) and 2.54 ns with ``-no_insertion_delay`` (B2), with the arrivals at the gates alone already 0.6 ns
apart.

Own tree, level by level
========================

The third attempt builds both trees with ``flow/clock_tree.tcl``. Each step below was kept only where it helped:

.. list-table:: Own tree
   :header-rows: 1

   * - Trial
     - Change
     - Buffers
     - Skew (ns)
     - Latest ``clk`` (ns)
     - Hold buffers at the stage
   * - C1
     - levels of eight from the registers up, driver at the centre of its middles
     - 1,535
     - 1.650
     - 3.698
     - not run
   * - C2
     - gate moved to the centre of its registers, driver beside the gate
     - 1,552
     - 1.306
     - 3.360
     - not run
   * - C3
     - every buffer sized by its load
     - 1,552
     - 1.112
     - 3.145
     - not run
   * - C4
     - each gate fed from the tree net within 800 um that best matches its own delay
     - 1,552
     - 0.870
     - 2.903
     - 1,141 (whole stage: 1.286 ns, macro clocks on tree nets)
   * - C5
     - series buffers at the second upper level, two passes
     - 1,558
     - 0.790
     - 3.177
     - not run
   * - C6
     - macro clocks on branches of their own from the trunk, upper levels of seven, gate taps dropped, new scan
       order
     - 1,481
     - 0.750
     - 3.125
     - 255
   * - C7
     - branch repeaters ``sg13g2_buf_8``, trunk resized under the branches (committed as cc198c3)
     - 1,497
     - 0.750
     - 3.038
     - 312

C4 moved only the gates that its traversal could see. Letting it move every gate and the lowest upper buffers as
well made the skew 1.2 to 1.4 ns, because each move loads another net and the wire estimate of the move was coarse.
With the macro clocks taken from tree nets, a branch that hung a long wire on the trunk slowed every register by
about 0.9 ns, so the branches now start with a small repeater beside the trunk. C6 and C7 are whole-stage figures
after timing repair, so they include the macro branches.

Scan order
==========

A shift path between two gate trees sees their difference in delay as skew, and the hold repair of release 1.0
spent about half of its delay cells before scan inputs. ``flow/stitch.py`` now counts a step between registers of
different clock gates as longer than it is in its two-opt pass:

.. list-table:: Scan order on the placement of r35
   :header-rows: 1

   * - Penalty a step (um)
     - Steps between gate trees
     - Scan wire (mm)
   * - 0 (release 1.0)
     - 3,806
     - 138.2
   * - 40
     - 1,326
     - 167.9
   * - 100 (committed)
     - 684
     - 197.5

With the tree of C4 the whole stage inserted 1,213 hold buffers on the chains of release 1.0 and 799 on the new
order.

What limits the skew
====================

The gate trees are not balanced against each other. A gate whose registers lie close together reaches them in
about 0.6 ns, and one whose registers spread over 1.1 to 1.4 mm (the write data and landing words of the south
banks, the operands of the solver's multipliers, the test unit's first and third stages) in up to 1.2 ns. Balancing
each early gate with one to three series buffers would add 100 to 300 buffers to the 1,497, which the buffer target
(at most 1,571) does not leave room for, and the gate taps of C4 were not stable enough to keep. The skew target of
0.35 ns and the arrival target of 2.8 ns are therefore open after these three attempts, at 0.75 ns and 3.04 ns at
the clock tree stage. The routed figures are those of the release run r38.

Not run
=======

No trial was routed. The trials that stopped after the tree give no hold count, and B1, B2 and A1 to A5 were not
carried through timing repair.
