=====================================================================
r27: the late kit update's ECO on the r26 database
=====================================================================

``make signoff-eco handoff-eco`` ran in the r26 checkout with the ECO script of commit 84dab8a, which routes every
net globally before the swaps (r25), and in each repair round puts a clock buffer beside register clock pins whose
routed edge is slower than 0.18 ns at the slow corner and a buffer beside each SRAM pin over its limit.

.. list-table::
   :header-rows: 1

   * - Step (flow extraction, updated kit)
     - Setup WNS / TNS, slow (ns)
     - Hold WNS slow / fast (ns)
   * - r26 database under the updated kit
     - -0.076 / -0.076
     - met / met
   * - after the swaps (79 ``sg13g2_buf_1``, 8,414 ``sg13g2_sdfrbpq_1``, 1,425 ``sg13g2_dlygate4sd3_1``), on the
       frozen wires
     - met
     - -0.369 / -0.199
   * - after the first repair, routing every net again and the antenna rounds
     - -0.528 / -1.245
     - -0.225 / -0.248

The 10% more wire capacitance of the update cost the frozen r26 block 0.268 ns of setup slack at the slow corner,
from +0.192 ns to -0.076 ns, which the plan's 150 ps margin did not cover on its worst path. The swaps to drive-2
cells recovered setup and opened hold. The ECO changed 11,818 instances, and legalization moved cells 2.0 um on
average and 111.5 um at most. All 65,511 signal and clock nets were routed again with 0 violations in 50 minutes,
and the antenna rounds took another hour, because their router stayed at one violation for more than 30 iterations.

Round 1 read the rerouted block::

    eco repair round 1: setup slow -0.528 ns, hold slow -0.225 ns, hold fast -0.248 ns, slew 62 pins, capacitance 22 pins, fanout 22 pins, clock sink slew 39 pins
    eco repair round 1 put 11 buffers beside slow clock sinks
    eco repair round 1 put 22 buffers beside macro pins
    eco repair round 1 changed 172 instances and 342 nets

Round 2 met setup and hold, round 3 was left with one fanout miss that repair did not change, and the loop ended::

    eco repair round 2: slew 2 pins, capacitance 2 pins, fanout 3 pins
    eco repair round 2 changed 13 instances and 25 nets
    eco repair round 3: fanout 1 pins
    eco repair round 3 changed nothing, misses left
    no banned cell remains

The miss is the clock buffer ``clkbuf_4_6_0`` of bank 6's write-data clock, which drives 20 sinks against the
library's fanout limit of 8; the ECO repair does not split clock nets. The flow's extraction of the ECO database
meets setup and hold at both corners.

Against r21 on the r19 database (-1.671 ns, 116 slew and 29 capacitance misses at its first extraction), the start
is much closer, because the frozen block meets setup and has no chains of drive-1 fanout buffers.
