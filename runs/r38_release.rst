==================================================================
r38: first release run of the release 1.1 tree
==================================================================

r38 is ``make signoff SIGNOFF_FLAGS=--release RUN=r38`` from a clean checkout of commit cc198c3 with the locked
files present, from synthesis through the ECO of the late kit update and both hand-off packages. It ran from 05:45
to 08:02 (2 h 17 min) and ended with exit status 2. The flow met every target of the sign-off, but two project
checks failed, each on a fault of the project's own files, not of the design: the sign-off's record of the main
figures, and the SDC check of the frozen hand-off package. Both are mended in later commits, and the release run
r39 (:doc:`r39_release`) repeats the sign-off on r38's databases.

Verdicts
========

::

    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 1.0758e+06, recorded as 1.1659e+06 (within 2.33e+04)
            fail power_mw: 36.057, recorded as 45.755 (within 0.915)
    SIGNOFF FAIL dundalk_kpr (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dundalk_kpr_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compares the main figures with ``runs/signoff.csv``, which still held release 1.0's. The new tree
lowers the cell area by 8% and the power by 21%, as intended. ``signoff run --record`` on r38's frozen database
(SIGNOFF PASS, 29 checks) and on its ECO database (SIGNOFF PASS, 30 checks) wrote the new figures, and commit
8238953 holds them. The ECO's own verdict above is not a valid release verdict: its record check read the CSV after
the ``--record`` run of the ECO database had rewritten it in the working tree.

Own scripts
===========

==========================================  ===================  ===================
Script                                      Frozen               ECO
==========================================  ===================  ===================
scan shift simulation, eight chains         pass                 pass
four-state simulation                       pass                 pass
floorplan check (56.78% after routing)      pass                 not run
chain check                                 pass                 not run
feed points against the committed file      equal                not run
files left in the working directory         none                 none
hand-off package                            fail (SDC check)     pass
resolved SDC against the source (1 ps)      fail (1.564 ps)      pass (0.868 ps)
model arcs against the port arrivals        pass (0.01 ps)       pass (0.01 ps)
clock tree report                           written              written
==========================================  ===================  ===================

The SDC check timed the written files and the source constraints in plain OpenSTA. There the sign-off's helper,
which finds macros only through OpenDB, counts the ten SRAM clock pins among the registers, and with the new tree
their lead moved the mean arrival enough to choose another reference register: the source differed from the
written files by up to 1.564 ps at a port at the slow corner, against 0.906 ps in release 1.0. Commit e6705f4 times
the source constraints in OpenROAD on ``final.odb``, and on r38's files the two then agree to 0.000 ps at every
port in both modes, at every corner and in both databases. Its selftest still fails on a file without the output
delay of ``kp_valid``.

Figures
=======

=============================  ============  ============
Figure                         Frozen        ECO
=============================  ============  ============
``die_area_um2`` (goal)        6,156,809     6,156,809
setup slack, slow (ns)         +0.285        +0.297
setup slack, typical (ns)      +1.782        +1.749
setup slack, fast (ns)         +2.565        +2.553
hold slack, slow (ns)          +0.053        +0.054
hold slack, typical (ns)       +0.066        +0.062
hold slack, fast (ns)          +0.019        +0.021
``clk`` skew, sign-off (ns)    0.764         0.822
clock latency, sign-off (ns)   2.311         2.381
cell area (um2)                1,075,823     1,090,732
power (mW)                     36.06         37.07
clock power (mW)               7.19          7.44
static IR drop                 0.10%         0.11%
DRC markers                    0             0
frozen: cells added            n/a           366
frozen: cells resized          n/a           9,016
frozen: cells moved            n/a           3,248
frozen: nets rerouted          n/a           35,150
=============================  ============  ============

The frozen check of the ECO passes, with the exception list ``"*$_*_", "hold*", "_62946_"`` that the ECO wrote
from its final database. Hold is met at every corner in both modes in both databases. The update gains 0.012 ns of
setup slack at the slow corner, because the ECO's repair rounds mend the paths that the kit update slows, against a
cost of 0.041 ns in release 1.0.

Clock tree
==========

``make clock-tree`` on the frozen database (``clock_tree.txt``) reads ``clk`` at the slow corner from 1.958 to
2.761 ns (skew 0.802 ns), at the typical corner from 1.266 to 1.755 ns and at the fast corner from 0.866 to
1.199 ns (0.333 ns). The tree holds 1,497 buffers with 29,624 um2 (137 ``sg13g2_buf_16``, 468 ``sg13g2_buf_8``, 786
``sg13g2_buf_4`` and 106 ``sg13g2_buf_2``), and the frozen design 605 hold delay cells. The ECO database has 930
hold cells, the 605 delay cells turned into ``sg13g2_buf_2`` and 325 added, and reads ``clk`` from 1.989 to
2.852 ns at the slow corner (0.863 ns).

The SRAM clock pins lead their bank slices by 0.44 to 0.75 ns at the slow corner, against 0.67 to 0.75 ns at the
clock tree stage. Routing made the slices 0.3 to 0.4 ns earlier than the placement estimate and the macro branches,
whose delay lies mostly in their buffers, less so. Six of the ten leads are outside 0.7 +/- 0.1 ns.

The flow's own clock report disagrees with the sign-off on hold at the fast corner: its worst hold paths are 11 ps
negative from ``cand_data[1]`` and ``tile_data`` inputs, where the sign-off reads +0.019 ns worst. In release 1.0 the
two agreed, because the worst paths then ran between flops. The difference at the input ports was not traced, and
the sign-off's figure is the one signed off.

Rebuild
=======

A second clean checkout of cc198c3 in another folder, with another environment, built the flow to routing at the
same time. Every stage database through ``8_route.odb`` is equal to r38's byte for byte, and so are the netlist and
the DEF written from them (:doc:`r36_rebuild_order`).
