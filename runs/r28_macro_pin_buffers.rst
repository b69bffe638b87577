=============================================================
r28: buffers beside SRAM pins in the post-route rounds (open)
=============================================================

r26 left two SRAM data inputs over their slew limit and one SRAM output over its capacitance limit, because the
post-route repair judges those nets on its estimate. Commit a0699b2 puts a buffer beside each macro pin that the
extraction finds over its limit at the start of every post-route round (``flow/macro_pins.tcl``), stops a round that
changes nothing, and keeps ``sg13g2_buf_1`` out of the repair after scan stitching. r28 is ``make final`` in a clean
checkout of that commit, followed by ``signoff run signoff/dundalk_kpr.toml`` and ``make handoff``. Placement is the
same as r26's, since no input of that stage changed.

The rounds, from ``build/dundalk_kpr/route.log``::

    post-route repair round 1 on 8_first_route: hold slow -0.053 ns, hold fast -0.017 ns, slew 1 pins, capacitance 1 pins, fanout 14 pins
    post-route repair round 1 put 2 buffers beside macro pins
    post-route repair round 2 on 8_fix1: fanout 1 pins
    post-route repair round 3 on 8_fix2: fanout 1 pins
    post-route repair round 4 on 8_fix3: fanout 1 pins
    post-route repair stopped after 4 rounds with misses left: fanout 1 pins

The two pin buffers cleared the flow's slew and capacitance misses, and the final netlist holds no ``sg13g2_buf_1``.
Rounds 2 to 4 each resized one cell and left the same fanout miss, so the stop on an unchanged round never came
into play. The sign-off still finds one SRAM output just over its limit on its own extraction::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[1].u_bank.u_sram.u_macro/A_DOUT[13] 64.24 fF (at most 64)

The flow reads that pin within its limit, so the buffer step, which acts only on pins over the limit, did not
touch it. A margin on the macro pins, as the repair keeps on the other pins, would catch such a pin.

``signoff run`` gave ``SIGNOFF OPEN``: 27 checks pass, record among them, and rtl and electrical are open on their
pending rows, whose electrical text still names the r26 pins. ``make handoff`` passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r28
   * - setup slack slow / typical / fast (ns)
     - +0.192 / +1.690 / +2.504
     - +0.240 / +1.692 / +2.493
   * - hold slack, worst (ns)
     - +0.023
     - +0.021
   * - cell area (sign-off)
     - 1,227,730 um2
     - 1,227,149 um2
   * - SRAM pins over their limits
     - 3
     - 1 (64.24 fF against 64 fF)

The ECO has not been run on r28, so r26 with its ECO r27 stays the pair that the README reports.

