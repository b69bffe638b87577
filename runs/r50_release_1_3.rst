==========================================================
r50: release 1.3, the AHB crossings mended through A0 and A1
==========================================================

Release 1.3 mends two faults of the AHB side's crossings in the RTL of revision A0, so that A0, its kit-update ECO
and revision A1 all carry them (``doc/design_review.rst``, rows X1 and X2):

* Two tile errors between two ``hclk`` samples flipped the tile error toggle twice and cancelled. The toggle now
  changes only when the ``hclk`` side's seen flag, brought back to ``clk`` through a new synchronizer
  (``u_ahb.u_tile_error_ack_sync``), equals it, and errors in between wait in one pending flag. The other crossings
  from ``clk`` to ``hclk`` carry levels (REFINE, A1's ``kp_valid``), a Gray count that steps by one (keypoints and
  drops) or the push acknowledge of a four-phase handshake, so none carries an event in one toggle or pulse.
* In scan capture the resets of 77 ``hclk`` crossing flops came from ``u_ahb.u_core_reset_sync.stage2_q``, a scan
  flop. With ``test_mode`` at 1 they now come from ``rst_n``.

The change adds three flops in ``clk`` and a reset select, so the base layers change and r50 built every database
from synthesis.

Runs
====

* ``make signoff RUN=r50`` from a clean clone of 7240a16 (the RTL mend) in an empty build folder, at pinned thread
  counts (4, and 8 for the detailed router), from 11:27 to 14:22 (2 h 55 min), exit status 2. It built A0 from
  synthesis, the kit-update ECO and the packages of both. A0 and the ECO failed only the record. A1 stopped at the
  equivalence of its patched netlist (below).
* ``make eco-a1`` in the same folder at e9fb840, which mends the patch derivation: exit 0.
* ``signoff run --record`` for the three configurations at e9fb840 on r50's build, each from its own clone that
  shares the build folder, because the three write one file.
* ``make signoff SIGNOFF_FLAGS=--release RUN=r50`` at 9a4413a on r50's build. Its inputs are unchanged, so it
  rebuilt nothing before the sign-offs and built the three packages again.

The bench and the own test-mode reset check (``scripts/check_test_resets.py``) were written after 7240a16, so the
first sign-offs ran the old bench. Every verdict below is from the later commits.

Tests of the mends
==================

``+test=tile_errors`` sends two one-beat short tiles on consecutive ``clk`` edges, at each ``clk`` edge of an
``hclk`` period, at 60 MHz with ``hclk`` rising at ten points of the ``clk`` period and at 25 MHz at 48 points, and
reads and clears STATUS[0] after each pair. On the RTL before the mend:

.. code-block:: text

   BENCH FAIL tile_errors: tile_errors: STATUS[0] read 0 after 10 of 20 pairs with hclk at 60 MHz and 38 of 48 at
   25 MHz, first pair at clk edge 1 of the hclk period (16.25 ns after hclk rises) with hclk at 60 MHz

On the mended RTL and on A1 every pair is reported. ``scripts/check_test_resets.py`` simulates a netlist with
``test_mode`` at 1 on 4,096 random states of the flops and macros. On the synthesis of the RTL before the mend it
reports 75 reset pins (the Gray synchronizers 64, the push 3, the acknowledge, REFINE and tile error synchronizers 2
each, ``tile_error_q`` and ``tile_error_seen_q``), each asserted in 1,967 of 4,096 capture patterns. On r50's A0,
ECO and A1 netlists it passes, with 523 reset pins that follow ``rst_n`` and 60 that follow ``hresetn``. The A0
configuration lists both faults, and its sign-off plants them:

.. code-block:: text

   pass test_mode_reset_from_flop: the command exited with 1 and printed 'is asserted with rst_n and hresetn at 1'
   pass tile_error_toggle_unguarded: caught by bench:run/test=tile_errors: BENCH FAIL tile_errors ...

Failures and fixes
==================

A1's patch. The first ``make eco-a1`` derived 12 spares and 34 changed nets, and the equivalence of the patched
netlist failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 54 s
           fail registers: 1 of 8508 registers' next states differ from the synthesised netlist: u_ahb.hrdata[4]

The derivation simulated with ``scan_en`` and ``test_mode`` at 0. There the mended reset select of the AHB side
equals the synchronized core reset, and the patch fed STATUS[4]'s gate from a buffer of the select
(``spare_g7_nand2_0/A reads net27672``). The equivalence check holds only ``scan_en`` at 0, so it saw the
difference with ``test_mode`` at 1. The simulation now holds only ``scan_en``, the gate reads
``u_ahb.core_rst_hclk_n``, and the equivalence passes (6 of 6). The route took two attempts: the first left four
markers at neighbours, which the second routed again with the changed nets (0 markers, 38 nets rerouted). This is
row X7 of the design review.

Floorplan check. CI failed the placed block on ``scan enable: 166 flops off scan_en``. The placer's buffer tree on
``scan_en`` is up to 46 buffers deep, and the check stopped its trace at 40. It now keeps a set of the nets seen,
and still fails a database with one flop's ``SCE`` moved onto a data net. The depth itself is legal: shift has
25.4 ns of setup slack at the slow corner.

Record. The sign-offs of 7240a16 failed the record on ``excepted_endpoints`` (440 against 284) and
``wire_length_um`` (4.72 against 4.89 mm). In mode ``shift`` ``rst_n`` now reaches the resets of the 77 crossing
flops, whose paths start at ``clk`` and end at ``hclk``, so the clock-domain bounds of ``constraints/shift.sdc``
cover them. Their reason now says so.

Figures
=======

Sign-off figures of the record runs, which the release run repeated:

=============================  ============  ============  ============  ============
Figure                         A0            ECO           A1            r48 A0 / ECO / A1
=============================  ============  ============  ============  ============
setup slack, slow (ns)         +0.309        +0.161        +0.168        +0.302 / +0.212 / +0.135
setup slack, typical (ns)      +1.728        +1.637        +1.645        +1.799 / +1.696 / +1.654
setup slack, fast (ns)         +2.542        +2.494        +2.498        +2.584 / +2.533 / +2.508
hold slack, slow (ns)          +0.133        +0.062        +0.062        +0.092 / +0.055 / +0.055
hold slack, typical (ns)       +0.099        +0.062        +0.062        +0.079 / +0.067 / +0.067
hold slack, fast (ns)          +0.039        +0.050        +0.050        +0.049 / +0.050 / +0.050
cell area (um2)                1,097,873     1,113,298     1,113,298     1,095,518 / 1,111,006
power (mW)                     37.22         38.35         38.36         37.16 / 38.17 / 38.18
clock power (mW)               7.76          8.08          8.08          7.64 / 7.89 / 7.89
static IR drop                 0.10%         0.11%         0.11%         0.11%
``clk`` skew, sign-off (ns)    0.820         0.861         0.861         0.809 / 0.802 / 0.802
logic cells (synthesis)        41,898        41,898        42,042        42,076 / 42,076 / 41,952
=============================  ============  ============  ============  ============

The worst setup path at the slow corner runs from ``kp_ready`` to the enable of an output FIFO entry's clock gate
in all three. The late kit update costs it 0.148 ns (release 1.2: 0.090 ns), and A1 gives back 0.008 ns, because
the nets that A1 reroutes beside the path lower the load on the output of ``_61397_`` on it from 58.7 to 57.6 fF.
Every slack meets the 150 ps ECO margin.

Clock tree (``make clock-tree``, slow corner):

===================================  ====================  ====================  =================
Figure                               Target                r50                   r48
===================================  ====================  ====================  =================
``clk`` flop skew                    at most 0.35 ns       0.861 ns              0.850 ns
latest ``clk`` flop arrival          at most 2.8 ns        2.779 ns              2.763 ns
clock tree buffers                   at most 1,571         1,512, 30,763 um2     1,502, 29,867 um2
SRAM clock leads                     0.6 to 0.8 ns         0.591 to 0.759 ns     0.481 to 0.747 ns
hold cells, frozen                   at most 672           602                   449
hold cells added by the ECO          at most 848           370                   233
===================================  ====================  ====================  =================

Nine leads lie within 0.7 +/- 0.1 ns, and bank 0 is 9 ps short at 0.591 ns (the ECO database reads 0.596 to
0.785 ns). Bank 1, at 0.481 ns in r48, is at 0.759 ns. The first post-route round put 22 delay cells before SRAM
data inputs before it set the leads, and 19 of them stay after the recovery (r48: 45 and 41). The recovery took
141 of 743 hold cells out.

Layout of A1. 12 spares are used, 34 nets change and 38 are rerouted. Shapes differ on Metal1 (45), Metal2 (699),
Via1 (45), Via2 (401) and Metal3 (580) alone, the held-net compare finds all 55,358 held nets unchanged, and the
spare check passes (12 taken). The picture is ``runs/r50_a1_layout.png``.

Other figures of A0: utilization 52.98% at floorplan and 57.27% after routing, 8,626 scan flops on eight chains
(six of 1,208, one of 1,207 and chain 7 of 171 on ``hclk``), 100% of lines and 94.5% of branches, 90% of mutants
caught (A1: 93.3%), with the same three survivors as release 1.2.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release RUN=r50`` at 9a4413a on r50's build ran from 15:12 to 15:57 with exit
status 0. It rebuilt no database:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 82 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dundalk_kpr: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  frozen       8 of 8 items passed, 285 s
   SIGNOFF PASS dundalk_kpr_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed, 301 s
   PASS  faults       3 of 3 items passed, 137 s
   SIGNOFF PASS dundalk_kpr_a1: 32 passed; not applicable: rebuilt, levels

The own scripts of the three levels pass: the scan shift simulation through the eight chains, the four-state
simulation and the test-mode reset check on each netlist, the floorplan, chain and spare checks, the feed points
against the committed file, the held-net and layer compares of A1, no file left in a working directory, and the
hand-off package, view and output hold checks of the three packages and the port timing of A1 against the ECO.
Each package holds 17 files and ``MANIFEST.txt`` with ``run r50`` and commit
9a4413a5e4a4d50c3bb53b1c1ea73e7dc9cc9605:

===============================  ==========  ================  ==========  ================  ==========  ================
File                             Frozen      sha256            ECO         sha256            A1          sha256
===============================  ==========  ================  ==========  ================  ==========  ================
``dundalk_kpr.gds``              79,564,090  01c7a4d53ab3c107  79,622,648  ceb4beb360e36f2f  79,650,426  00e1d50583138d0c
``dundalk_kpr.v``                13,164,637  4f8cffbce4f99eb2  13,174,809  a9335768453011cd  13,175,131  55f77811a418b19e
``dundalk_kpr_slow.lib``         180,570     00fb527a2f0357a6  180,571     4cd1f98fe217d8ce  180,571     5bf44901301b08cd
``dundalk_kpr_fast.lib``         180,567     7ed6040dcba0b163  180,568     7fba54eacd2f62cf  180,569     b771759bc7315330
``dundalk_kpr_scan_chains.txt``  550,363     db05de4b6d656801  550,367     8ea9c405a6b3427b  550,366     a3989405e4659689
===============================  ==========  ================  ==========  ================  ==========  ================

Sizes in bytes; the sha256 column gives the first 16 digits. CI (``.ci/run`` with an empty ``HOME``) passed on
9a4413a in 628 s.

Not run
=======

* A release run of the release commit from an empty folder (``signoff/pending``). The databases come from 7240a16
  and A1's from e9fb840, and the flow files that built them equal those of 9a4413a.
* ``make drc-extra`` on r50's GDS. It ran on r46's GDS of release 1.2 (0 markers of the kit's extra rules, the
  density rules fail without fill).
* The strict antenna deck of the closing notes.
