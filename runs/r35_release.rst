===========================================
r35: release 1.0, both configurations pass
===========================================

r35 is the release run of release 1.0: ``make signoff SIGNOFF_FLAGS=--release RUN=r35`` from a clean checkout of
commit 8ce63b0 with the locked files present, from synthesis through the ECO of the late kit update and both hand-off
packages. It ran from 21:29 to 00:08 (2 h 39 min) and ended with exit status 0. It differs from r34
(:doc:`r34_release`) only in the ECO's exception list for the frozen check, which the ECO session now writes from its
final database.

Verdicts
========

::

    SIGNOFF PASS dundalk_kpr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 264 s
            note: clock_tree: frozen.except allows 5 changes
            note: placement: frozen.except allows 4636 changes
    SIGNOFF PASS dundalk_kpr_eco: 31 passed; not applicable: rebuilt, levels, faults

Lock passed in both. The release bars leave out the kit's extra DRC rules at this size, and no item was open.

The frozen block's netlist and DEF equal r34's, and every sign-off figure of it equals r34's and r33's. The ECO
repeated r34's: one buffer beside slow clock sinks in its first repair round, the same three resized gates, and the
exception list ``"*$_*_", "hold*", "_45553_", "_57852_", "eco_clock_slew_1_033726"``. The ECO script's third round
stopped with one fanout pin over the limit by its own estimate, and the sign-off's electrical check passes.

Own scripts
===========

==========================================  ===================  ===================
Script                                      Frozen               ECO
==========================================  ===================  ===================
scan shift simulation, eight chains         pass                 pass
four-state simulation                       pass                 pass
floorplan check (58.77% after routing)      pass                 not run
chain check                                 pass                 not run
feed points against the committed file      equal                not run
clock reports at three corners              written              not run
files left in the working directory         none                 none
hand-off package check                      pass                 pass
resolved SDC against the source (1 ps)      pass (0.906 ps)      pass (0.906 ps)
output hold report                          pass                 pass
clock tree report                           written              written
==========================================  ===================  ===================

Figures
=======

=============================  ============  ============
Figure                         Frozen        ECO
=============================  ============  ============
``die_area_um2`` (goal)        6,156,809     6,156,809
setup slack, slow (ns)         +0.248        +0.207
setup slack, typical (ns)      +1.705        +1.678
setup slack, fast (ns)         +2.514        +2.489
hold slack, slow (ns)          +0.079        +0.080
hold slack, typical (ns)       +0.080        +0.063
hold slack, fast (ns)          +0.050        +0.032
``clk`` skew, sign-off (ns)    0.892         0.925
cell area (um2)                1,165,913     1,188,046
power (mW)                     45.8          46.9
static IR drop                 0.081%        0.077%
DRC markers                    0             0
frozen: cells added            n/a           1,730
frozen: cells removed          n/a           0
frozen: cells resized          n/a           9,755
frozen: cells moved            n/a           4,636
frozen: nets rerouted          n/a           40,284
=============================  ============  ============

The bench goals hold in both (iteration interval 4 cycles, relocation loop 28 cycles), and the SRAM area is
1,501,024 um2. The late kit update costs 0.041 ns of setup slack at the slow corner. The ECO script's own counts are
8,408 swapped flops, 1,344 delay cells turned into ``sg13g2_buf_2``, three resized gates, and in its first round one
clock buffer and three macro-pin buffers.

Packages
========

Both packages pass their check, and their manifests name run r35 and commit 8ce63b0. The GDS and SPEF files carry
the time they were written, so their sha256 differ from r34's at equal sizes. Excerpt:

=============================  =============  ============================  =============  ============================
File                           Frozen bytes   Frozen sha256 (first 16)      ECO bytes      ECO sha256 (first 16)
=============================  =============  ============================  =============  ============================
``dundalk_kpr.gds``            81,444,498     ``12ee9e34f5ca931f``          82,685,458     ``94f659050859aeb1``
``dundalk_kpr.lef``            601,871        ``85cc42bef6c2b766``          589,741        ``3dfc93e5db25ce8e``
``dundalk_kpr.v``              13,590,345     ``75e65defb106d1c5``          13,680,712     ``d6a42a900c02e0f6``
``dundalk_kpr_slow.lib``       180,577        ``c0abcfeaf1278dd4``          180,577        ``05220f01b0818ed9``
``dundalk_kpr_fast.lib``       180,565        ``1bd6ea0fb97492a3``          180,574        ``bfaff405b805eb88``
``dundalk_kpr_fast.spef``      65,251,223     ``036e21dbad73f3cf``          69,514,173     ``0d1d99b49d0e4d36``
``dundalk_kpr_func.sdc``       115,640        ``7aab6514251d4d85``          116,008        ``9565e93cab0720e3``
``dundalk_kpr_scan_chains``    545,514        ``3fc7739dcf1ca4c9``          545,518        ``496eb80529c463a5``
=============================  =============  ============================  =============  ============================

The output hold margins are 20 ps on ``tile_ready``, ``cand_ready``, ``kp_*`` and the AHB outputs and 10 ps on
``scan_out`` in both packages (``doc/integration.rst``).

Not run: the kit's extra DRC rules and the density rules (``make drc-extra``), which r31 and r33 cover on GDS of the
same layout. The clock tree diagnosis (:doc:`clock_tree_diagnosis`) and the ECO exception record
(:doc:`eco_frozen_list`) give r33's figures. The frozen database of r35 carries r33's tree and figures, and its ECO
reads 0.971 ns of ``clk`` skew at the slow corner in ``clock_tree.txt`` against r33's 0.963 ns.
