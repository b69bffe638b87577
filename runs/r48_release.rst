=================================================
r48: release 1.2, all three configurations pass
=================================================

r48 is the release run of release 1.2: ``make signoff SIGNOFF_FLAGS=--release RUN=r48`` from a clean clone of
commit 4b0585e with the locked files present and an empty build folder. It built everything from synthesis: the
frozen block of revision A0 with its spare cells, its sign-off and the project's own scripts, the late kit update's
ECO on A0 with its sign-off, revision A1 by ``make eco-a1`` with its sign-off, the three hand-off packages, both
clock tree reports and ``make port-timing``. It ran from 23:40 to 03:01 (3 h 21 min) at pinned thread counts (4,
and 8 for the detailed router). The log holds no make error, and its last line is make leaving the last recipe.
The exit status was not kept, because the run was started detached without a wrapper that writes it.

Verdicts
========

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS dundalk_kpr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 275 s
   SIGNOFF PASS dundalk_kpr_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed, 285 s
   SIGNOFF PASS dundalk_kpr_a1: 32 passed; not applicable: rebuilt, levels

The record passes in all three (17 of 17 items each), against the rows that ``signoff run --record`` wrote from
r46 (:doc:`r46_build_1_2`). The release bars leave out the kit's extra DRC rules at this size, and no item was
open. A1's faults check passes: the bench catches each of A1's three listed faults, ``STATUS[4]`` without the core
reset (``core_reset``), a synchronizer without reset (``ahb_reset``) and a synchronizer of one stage
(``backpressure``).

Repeat of r46
=============

r46 built stages 7 to the packages from commit 6432b6a and took stages 1 to 6 from r43. r48 built every stage from
synthesis, and the flow files of 4b0585e equal those of 6432b6a. Compared file by file with r46's build folder:

* equal: ``synth.v`` and ``1_synth.odb``, ``5_place.odb``, ``5_spares.odb``, ``6_stitch.odb``, ``7_cts.odb``,
  ``8_global_route.odb``, the repair round messages of the route stage, the final DEF and netlist of the frozen,
  ECO and A1 databases, both clock tree reports, A1's patch report, rerouted nets, held-net and layer compare
  reports and spares used;
* equal but for date stamps: the three GDS files (211 to 213 date records differ, every other record is equal,
  compared record by record) and the SPEF files (the ``*DATE`` line);
* equal but for the run name and commit: the package manifests' other entries and ``port_timing.txt``;
* every sign-off figure of the three reports is equal; only check durations differ.

So every figure of r46's record holds for the release, and the figures below are r48's.

Own scripts
===========

==========================================  ==================  ==================  ==================
Script                                      Frozen              ECO                 A1
==========================================  ==================  ==================  ==================
scan shift simulation, eight chains         pass                pass                pass
four-state simulation                       pass                pass                pass
floorplan check (57.21% after routing)      pass                not run             not run
chain check                                 pass                not run             not run
spare check                                 pass (1,560)        pass, unchanged     pass, 13 used
feed points against the committed file      equal               not run             not run
clock reports at three corners              written             not run             not run
files left in the working directory         none                none                none
held nets and GDS layer compare             not run             not run             pass
hand-off package check                      pass                pass                pass
resolved SDC against the source (1 ps)      pass (0.000 ps)     pass (0.000 ps)     pass (0.000 ps)
model arcs against the port arrivals        pass (0.01 ps)      pass (0.01 ps)      pass (0.01 ps)
output hold report                          pass                pass                pass
clock tree report                           written             written             not run
port timing against the ECO package         not run             not run             pass
==========================================  ==================  ==================  ==================

Every selftest of the package, SDC, model arc, output hold, scan chain, spare, clock tree, patch, held-net, layer
compare and port timing checks failed on its bad input as it must.

Packages
========

Each package holds 17 files and ``MANIFEST.txt`` with ``run r48`` and commit
4b0585e6a7e2a66a6f47e457828a88e9f4f1fca7.

===============================  ==========  ================  ==========  ================  ==========  ================
File                             Frozen      sha256            ECO         sha256            A1          sha256
===============================  ==========  ================  ==========  ================  ==========  ================
``dundalk_kpr.gds``              80,390,196  4ee2c59320e98882  80,313,268  6a37e798cf20c9e5  80,382,852  dd8025acf81bfb08
``dundalk_kpr.v``                13,201,861  d92b0fdc2456bf6d  13,193,725  1b5a4e046455bef6  13,194,040  e8a64f437a142311
``dundalk_kpr_slow.lib``         180,560     0cb5eae49626c9c1  180,564     66fddc54e44406b3  180,563     0763f87c4fd743e4
``dundalk_kpr_fast.lib``         180,558     bf3207f600aa7cba  180,560     a2190c869d66ab74  180,563     9712c1cae77d1265
``dundalk_kpr_scan_chains.txt``  550,166     42f94bf8cbc619a0  550,170     a23b567f32ccc6dc  550,169     b201abbd0a5f455b
===============================  ==========  ================  ==========  ================  ==========  ================

Sizes in bytes; the sha256 column gives the first 16 digits.

Figures
=======

Sign-off figures (``build/signoff/*/report.json``):

=============================  ============  ============  ============
Figure                         Frozen        ECO           A1
=============================  ============  ============  ============
setup slack, slow (ns)         +0.302        +0.212        +0.135
setup slack, typical (ns)      +1.799        +1.696        +1.654
setup slack, fast (ns)         +2.584        +2.533        +2.508
hold slack, slow (ns)          +0.092        +0.055        +0.055
hold slack, typical (ns)       +0.079        +0.067        +0.067
hold slack, fast (ns)          +0.049        +0.050        +0.050
cell area (um2)                1,095,518     1,111,006     1,111,006
power (mW)                     37.16         38.17         38.18
clock power (mW)               7.64          7.89          7.89
static IR drop                 0.11%         0.11%         0.11%
``clk`` skew, sign-off (ns)    0.809         0.802         0.802
=============================  ============  ============  ============

Hold in shift mode is the same to 1 ps at every corner. The ECO costs 0.090 ns of setup slack at the slow corner
(release 1.1: a gain of 0.012 ns) and A1 a further 0.077 ns.

Release 1.2 against release 1.1
===============================

Slow corner, routed frozen database, unless stated. Release 1.1's figures are those of r38 and r39, release 1.0's
those of r35.

=======================================  ==================  =====================  =====================  =====
Figure                                   Target              Release 1.1 (r38/r39)  Release 1.2 (r48)      Met
=======================================  ==================  =====================  =====================  =====
setup slack, frozen / ECO                at least r35's      +0.285 / +0.297 ns     +0.302 / +0.212 ns     yes
                                         +0.248 / +0.207 ns
hold, every corner, both modes           met                 +0.019 ns worst        +0.049 ns worst        yes
latest ``clk`` arrival                   at most 2.8 ns      2.761 ns               2.763 ns               yes
clock tree buffers                       at most 1,571       1,497                  1,502                  yes
clock tree buffer area                   at most 53,691 um2  29,624 um2             29,867 um2             yes
hold cells, frozen                       at most 672         605                    449                    yes
hold cells added by the ECO              at most 848         325                    233                    yes
``clock_power_mw``, frozen               at most 11.0 mW     7.19 mW                7.64 mW                yes
``power_mw``, frozen / ECO               below 45.75 /       36.06 / 37.07 mW       37.16 / 38.17 mW       yes
                                         46.92 mW
SRAM clock lead                          0.6 to 0.8 ns       0.44 to 0.75 ns        0.48 to 0.75 ns        no
``clk`` skew, own report / sign-off      at most 0.35 ns     0.802 / 0.764 ns       0.850 / 0.809 ns       no
spare cells                              1% to 2% of logic   none                   1,560, 20,902 um2      yes
spare leakage, slow corner               in the record       none                   0.95 uW (1.0%)         yes
ECO: banned cells, frozen items, spares  none, unchanged     passes                 passes                 yes
A1: layers that differ                   Metal1 to Metal3,   none                   Metal1, Via1, Metal2,  yes
                                         Via1, Via2                                 Via2, Metal3
A1: sign-off                             ``SIGNOFF PASS``    none                   ``SIGNOFF PASS``       yes
=======================================  ==================  =====================  =====================  =====

The hold cell, clock buffer, clock arrival and lead figures come from the databases that r48 rebuilt equal to r46's
(:doc:`r46_build_1_2`: 42 of the 449 hold cells are delay cells, the leads of banks 0 and 1 are 0.575 and 0.481 ns
and the other eight 0.614 to 0.747 ns). Every other target of release 1.1 holds: outline goal, macro placement,
pins, utilization (52.97% at floorplan, 57.21% after routing), IR drop, layers, no DRC error, LVS clean, scan (8,623
flops, the 120 spare flops among them, on eight chains) and the bench goals (4 cycles per iteration, 28 per relocation, 100% of lines and 94.4% of branches in both revisions,
90% of mutants caught in A0 and 93.3% in A1).

The lead and the skew stay open (``signoff/pending``). A1's setup slack of +0.135 ns lies below the 150 ps ECO
margin that the base must leave.

Not run
=======

``make drc-extra`` was not run in r48: it ran on r46's frozen and ECO GDS, which equal r48's but for date stamps
(0 markers of the kit's extra rules, the density rules fail without fill). LVS and DRC of the sign-off ran on all
three GDS files.
