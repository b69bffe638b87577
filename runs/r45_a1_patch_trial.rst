=========================================================
r45: revision A1 patch derived on the ECO database of r39
=========================================================

Revision A1 is made from A0 by a change of Metal1 to Metal3 and Via1 to Via2 alone, so its logic must come from
rewired pins and spare cells. No database of A0 with spares existed when the patch script was written, so it was
developed on the kit update's ECO database of run r39 (``dundalk_kpr_eco/final.odb``) with five groups of the spare
plan's cells (two ``hclk`` groups near the AHB-Lite registers, three ``clk`` groups) placed in place of fillers by
a throwaway script. The spares carry the plan's names, masters, tie nets, dont_touch marks and clocks. That scratch
database is not part of the repository, and the spare choices below depend on its group positions. The rewires do
not, because the functional cells are those of r39.

Sources and synthesis
=====================

``make a1-sources`` copies ``rtl/`` and ``tb/`` to ``build/a1`` and applies ``eco/a1_rtl.patch``. ``make a1-synth``
runs ``flow/synth.tcl`` on the copies and gives 41,994 cells in ``build/dundalk_kpr_a1/synth.v`` (r38's A0
synthesis has 42,118, because ABC restructures the solver differently).

The A1 RTL was run on the locked bench through a run-time configuration that names ``design_a1.json``
(``signoff run ... --only bench``). 10 of 15 items pass. The five failures are the changes of A1 and nothing else:

=====================  ==================================================================================
Run                    Failure
=====================  ==================================================================================
``backpressure``       ``0 keypoints written while the port was held, expected 12`` (KEYPOINTS of A1)
``ahb``                ``ID: read 000 gave 4b505232, expected 4b505231``
``ahb_reset``          ``ID read wrong before the reset``
``resets`` seed 1, 3   ``reads after the first-cycle write gave 00000077 4b505232`` (ID)
=====================  ==================================================================================

Changes found
=============

``eco/netsim.py`` simulated the A1 synthesis and the database on 4,096 shared vectors. It found the register set
of A1 short of two registers in the database and 19 registers whose next state differs:

====================================================  =============================
Endpoint                                              Cause
====================================================  =============================
``u_ahb.hrdata[0]``, ``u_ahb.hrdata[1]``              ID 0x4B505232
``u_ahb.hrdata[4]``                                   STATUS[4]
``u_ahb.u_keypoint_counter.binary_q[0]`` to ``[15]``  increment from ``kp_release``
``u_ahb.u_kp_valid_sync.stage1_q``, ``stage2_q``      new registers
====================================================  =============================

The same compare of r38's A0 synthesis against the A1 synthesis gives the same 21 points. The sign-off's
equivalence check on the unpatched scratch database also fails on the same 19 registers and names the same two
registers without a partner.

Patch
=====

``make a1-patch ECO_DIR=build/scratch`` took 2 minutes. Three rewires from the ``kp_push`` branch to ``kp_release``
fix all 16 counter bits (``_60501_/B`` alone fixes 14). The ID needs one rewire to a tie cell and one spare gate,
and STATUS[4] needs four spare gates, because the synthesized read multiplexer of bit 4 has no pin at which an
existing net gives the new term.

=========================  ==============================================================================  ======
Change                     Patch                                                                           Spares
=========================  ==============================================================================  ======
KEYPOINTS                  ``_60501_/B``, ``_40660_/A`` and ``_60530_/A1`` moved to ``kp_release``         0
ID bit 0                   ``_63893_/C1`` moved from ``u_ahb.read_data[20]`` to a tie low net              0
ID bit 1                   ``sg13g2_a21oi_1`` on ``_63881_/C``                                             1
STATUS[4]                  ``hrdata[4]`` D from ``read_data[4]`` OR ``stage2_q`` AND the core reset seen     4
                           in ``hclk`` AND an existing STATUS select (2 ``inv_2``, ``nand2_1``,
                           ``o21ai_1``)
synchronizer               two ``hclk`` spare flops, D from ``kp_valid_q`` and ``stage1_q``, RESET_B from   2
                           an ``hresetn`` buffer
long new loads             two buffers each on ``kp_release`` and on ``kp_valid_q`` (1.2 and 1.4 mm)       4
=========================  ==============================================================================  ======

The patch uses 11 spares and changes 28 nets, whose wires the script destroys and lists in
``changed_nets.txt`` for routing. The full list of pins is in ``build/dundalk_kpr_a1/patch.txt``.

Checks
======

================================================  ============  ==========
Check                                             Before patch  After patch
================================================  ============  ==========
own compare, endpoints that differ                19            0
own compare, A1 registers without a partner       2             0
own compare on a second vector set                not run       0 of 46,114
sign-off equiv, registers proved equal            8,484/8,503   8,505/8,505
================================================  ============  ==========

A placement estimate of the new paths (OpenROAD ``estimate_parasitics -placement`` with the updated kit's slow
library and RC, ``constraints/flow.sdc``, propagated clocks) is no sign-off figure, but it shows that the repeaters
keep the new loads away from the port and that no slew or capacitance limit is broken:

===========================================  ==============  =============
Path (slow corner, placement estimate)       Before (ns)     After (ns)
===========================================  ==============  =============
``clk`` to ``kp_valid``, slack               2.70            2.62
``kp_release_q`` to ``binary_q[15]``, slack  4.05 (kp_push)  2.00
``hrdata`` D, worst slack                    6.49            6.52
``kp_valid_q`` to first stage, arrival       none            1.95 of 8.333
===========================================  ==============  =============

The sign-off's equivalence check ran on the unrouted patched database from a run-time configuration
(``make a1-patch``) and passed all six items. The derivation without spares, on r39's own ECO database, stops with
``error: no free spare flop on hclk for u_ahb.u_kp_valid_sync.stage1_q``, as it must.

Not run
=======

The patch has not been routed, timed on extracted parasitics or checked for crossings, antennas, DRC or LVS. The A1 sign-off configuration
needs a crossing entry for ``u_ahb.u_kp_valid_sync`` before crossings can pass. The A1 bench, which checks the new
ID, KEYPOINTS and STATUS[4], did not exist yet. The patch has not been derived on an A0 database built with the
spare stage.
