==================================================
r43: base A0 with spares, kit update and A1 trial
==================================================

r43 is the first build of revision A0 (the 1.2 base with spare cells) with the SRAM clock lead set on the routed
database, followed by the late kit update's ECO and a first attempt at revision A1. Its flow files are those of
commit d98cfcc. Synthesis through placement were taken from r38, whose stage stamps they equal, and ``make final``
built ``5_spares`` to ``final`` (14:03 to 15:39). ``make signoff RUN=r43`` then ran the sign-off of both
configurations, the project's own scripts, the ECO, both hand-off packages and ``make eco-a1``. It was not a release
run, and its ``make overview`` step was stopped when a later commit changed ``flow/cts.tcl`` under it.

Verdicts
========

.. code-block:: text

   SIGNOFF FAIL dundalk_kpr (not signed off): 28 passed; failed: slack, record
     fail hold/func/slow_1p08V_125C: -0.004903 ns, g_bank[1].u_bank.write_data_q[41]$_DFF_P_/Q to
          g_bank[1].u_bank.u_sram.u_macro/A_DIN[41]; 1 of 17979 endpoints miss
     fail cell_area_um2: 1.1001e+06, recorded as 1.0758e+06 (within 2.15e+04)
     fail power_mw: 37.212, recorded as 36.057 (within 0.721)
   SIGNOFF FAIL dundalk_kpr_eco (not signed off): 30 passed; failed: record
   error: the detailed route left 11 markers (build/dundalk_kpr_a1/route_drc.rpt)

Own scripts on the frozen database: scan shift simulation (8 chains intact), four-state check, floorplan check and
chain check pass. ``scripts/check_spares.py`` failed on two items: an antenna diode on the scan net after
``spare_g0_flop_1``, which the check did not yet allow, and ``spare_g18_flop_1`` left PLACED in place of FIRM by a
repair round, at its own place and master. Both are mended in later commits (check rule, and each repair round
sets the spares FIRM again).

Causes
======

* Setup at the slow corner is +0.149 ns, on ``kp_ready`` into the enable of an output FIFO entry's clock gate. The
  flow repairs setup to a margin of 0.15 ns and reads port paths about 30 ps better than the sign-off, because its
  port delay reference is chosen before the parasitics are read (runs/r41). In r38 no path happened to lie below
  +0.285 ns. The post-route rounds now repair setup to 0.3 ns.
* One SRAM data input of bank 1 misses hold at the slow corner by 5 ps. The lead changes of the first repair round
  left new slow-corner hold misses at SRAM inputs for three more rounds, and the fourth round ended at -0.005 ns.
  A fifth round is now allowed.
* Hold cells rose from 605 to 725, 294 of them before macro pins (r38: 258) and the rest on the scan paths of the
  spare flops and their neighbours.
* Banks 0 and 1 keep leads of 0.50 and 0.48 ns. Their branches run 2.8 mm to the east end of the south arm with
  five repeaters and no delay buffer, so the only change the step can make is to take out the pin buffer, which
  gave 0.1 ns. Faster repeaters or an earlier start on the trunk would be the next attempt.
* The record check fails because cell area and power moved with the spares.
* A1's route left 11 markers, all between a patch net and a held net at the pin access of a load or a spare (7
  shorts, 4 spacing, on Metal2 and Metal3). Every wire of the other nets was held, although the budget allows
  their Metal1 to Metal3 parts to move.

Results
=======

==========================================  ==================  ==================  ==================
Figure                                      target              r38 (release 1.1)   r43
==========================================  ==================  ==================  ==================
setup slack, slow, frozen / ECO             +0.248 / +0.207 ns  +0.285 / +0.297 ns  +0.149 / +0.192 ns
hold slack, worst, frozen / ECO             met                 +0.019 / +0.021 ns  -0.005 / +0.028 ns
latest ``clk`` arrival, slow                at most 2.8 ns      2.761 ns            2.769 ns
``clk`` skew, own report / sign-off         at most 0.35 ns     0.802 / 0.764 ns    0.850 / 0.809 ns
SRAM clock leads, slow                      0.7 +/- 0.1 ns      0.44 to 0.75 ns     0.48 to 0.74 ns
clock buffers, count and area               1,571, 53,691 um2   1,497, 29,624 um2   1,502, 29,867 um2
hold cells, frozen                          at most 672         605                 725
``clock_power_mw``, frozen / ECO            at most 11.0 mW     7.19 / 7.44 mW      7.67 / 7.93 mW
``power_mw``, frozen / ECO                  below 45.75 / 46.92 36.06 / 37.07 mW    37.21 / 38.24 mW
cell area, frozen                           none                1,075,823 um2       1,100,065 um2
spare cells                                 1% to 2% of logic   none                1,560, 20,902 um2
static IR drop                              3%                  0.10%               0.11%
DRC, LVS, router violations                 0                   0                   0
==========================================  ==================  ==================  ==================

The ECO under the updated kit added 292 cells, resized 9,139 and moved 3,647, with every spare unchanged by its
frozen check, and it gained 0.043 ns of setup slack against the frozen database, because its repair sized the gate
of the worst ``kp_ready`` path (``_57005_``, listed among its exceptions).

A1 patch
========

The patch step derived the patch from the synthesis of A1 and found it within the spares of group 7 beside the
AHB-Lite slave and four buffers along the two long nets:

.. code-block:: text

   spare spare_g7_flop_0 (sg13g2_sdfrbpq_2) on hclk takes register u_ahb.u_kp_valid_sync.stage1_q
   spare spare_g7_flop_1 (sg13g2_sdfrbpq_2) on hclk takes register u_ahb.u_kp_valid_sync.stage2_q
   rewire _63893_/C1 from u_ahb.read_data[20] to spare_g7_tie_0
   rewire u_ahb.hrdata[4]$_DFF_PN0_/D from u_ahb.read_data[4] to a1_patch_7, the output of 4 spare gates
   rewire _60501_/B from kp_push to kp_release, 14 endpoints

Attempt 1 routed its 35 changed nets on Metal1 to Metal3 with every other net held, and the router's 64 passes
ended at 11 markers (7 shorts and 4 spacing faults between a patch net and a held net at the pin access of a load
or a spare), so ``make eco-a1`` stopped there.

Attempt 2 (commits 57a5755 to 14adad8) lets the route rip up the neighbours named in the markers, which the mask
budget allows as long as their wiring from Via3 up stays, and mends two faults that only a finished route showed:
a net that the patch leaves with its driver alone needs no wire, and a spare scan flop taken for a register must
keep its output net, which the first patch had replaced and so left two scan inputs undriven. Its patch steps and
the route of the seven neighbours were run by hand on r43's databases, in the order that ``make eco-a1`` runs them,
with the neighbour list of attempt 1:

.. code-block:: text

   a1 route rips up 7 neighbouring nets
   a1 route drc markers 0
   a1 route paths of the new route by layer: Metal1 173, Metal2 1391, Metal3 822, Via1 173, Via2 455
   layers that differ: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0),
       Metal3.drawing (30/0)
   every layer outside the budget is equal in build/dundalk_kpr_eco/final.gds and build/dundalk_kpr_a1/final.gds
   NETS: 55700 held nets, 55700 equal, 0 differ, 0 missing; 40 changed nets differ from the start

The patch uses 12 spares (two ``hclk`` scan flops, five gates and a tie of group 7 beside the AHB-Lite slave, and
four buffers along the two long nets) and changes 33 nets, and the route takes 7 more.

``signoff run signoff/dundalk_kpr_a1.toml`` on the result, with ``scripts/scan_sim.py`` and ``scripts/xcheck.py``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    13 of 13 items passed
   PASS  frozen       12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  faults       3 of 3 items passed
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 55704 loaded nets have no or partial parasitics (unrouted or open?):
                g_bank\[7\].u_bank.landing_q\[14\]
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst fanout17674/X 10 (at most 8), place27812/X 9
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dundalk_kpr_a1: run once with --record, and commit it
   SIGNOFF FAIL dundalk_kpr_a1 (not signed off): 29 passed; failed: parasitics, electrical, record
   scan shift pass (eight chains intact, the two spare flops in chain 7)

The frozen check holds the ports, outline, pins, pin order, placement, base layers and every layer from Via3 to
TopMetal1, and the equivalence check proves the A1 synthesis with the spare flops in place of the synchronizer's
registers, under their spare names. Three faults remain in attempt 2:

* ``landing_q[14]`` of bank 7, one of the ripped neighbours, is open in the sign-off's extraction although the
  routing check passes. Its kept Metal4 and Metal5 pieces are joined at their Via3 landings by the new Metal3
  route; the join that the extraction misses was not traced.
* The patch taps nets for new loads by function and distance alone, so the reset buffer of the AHB domain
  (``fanout17674``) takes the two ``RESET_B`` pins to a fanout of 10, and ``place27812`` a spare gate's input to
  9, against the limit of 8. Taps must leave out nets at the limit, where the reset tree has other buffers of the
  same function.
* Setup at the slow corner is +0.085 ns against +0.192 ns on the kit-update database, so A1 costs 0.107 ns, on the
  same ``kp_ready`` paths into the output FIFO's clock gates. The cause within A1's 40 rerouted nets was not traced.

=======================  ======================  ======================  ======================
Figure                   frozen A0               kit-update ECO          A1 (attempt 2)
=======================  ======================  ======================  ======================
setup slack, slow        +0.149 ns               +0.192 ns               +0.085 ns
hold slack, worst        -0.005 ns               +0.028 ns               +0.028 ns
``power_mw``             37.21 mW                38.24 mW                38.25 mW
cells added              none                    292                     0
nets rerouted            none                    36,266                  40
masks changed            all                     all                     Metal1, Via1, Metal2,
                                                                         Via2, Metal3
=======================  ======================  ======================  ======================

Not run in r43: ``make drc-extra``, the overview picture, A1's hand-off package, ``check_spares.py`` on A1 (it has
no mode for a used spare yet), and any release bar.
