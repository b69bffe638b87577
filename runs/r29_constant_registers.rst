====================================================================
r29: no register holds a constant, and the block passes its sign-off
====================================================================

r29 is ``make signoff`` in a clean checkout of commit 19073c6. Its sign-off figures were recorded by
``signoff run signoff/dundalk_kpr.toml --record`` in the same checkout, brought to commit 62eb054, whose only change
is ``signoff/pending``.

The rtl check
=============

From r12 to r28 the rtl check failed on the same registers (r28's report)::

    fail registers: 41 of 8700 registers' next states differ from the RTL: u_test.u_edge.g_output[0].product_q[52],
        u_test.u_edge.g_output[0].product_q[53], u_solver.g_multiplier[7].u_multiplier.carry_q[17], ... and 36 more
    note: 1 registers of the RTL have no partner: u_solver.operand_a[466]

``points.txt`` of that check lists the 39 sum, carry and sign registers of solver multiplier 7 as unmatched and the
two product bits of ``u_edge`` as different. ``operand_a[466]`` is bit 16 of product 25's first operand, which is
``{1'b0, seed_q}``: bit 16 of the reciprocal seed. Every entry of the reciprocal table lies between 2\ :sup:`16`
and 2\ :sup:`17`, so that register holds a constant 1, and synthesis removes it (``synth.v`` of r28 has
``seed_q[15:0]`` only). Multiplier 7 takes that constant into its Booth rows in the netlist and a free register
in the RTL. The edge multiplier ``u_edge`` multiplies ``{2'b00, f_value}`` by ``{2'b00, edge_threshold}``, so its
product is below 2\ :sup:`50`; synthesis removes its sum and carry registers of bits 52 and 53, whose inputs are
constant for these operands, and the product bits 52 and 53 that follow them then differ from the RTL's.

Both are registers that hold a constant, so the fix is in the RTL (commit 63231dc): the solver holds only bits 15:0
of the seed and sets bit 16, with a check on the table that every entry has it set, and ``kpr_multiplier`` takes a
``PRODUCT_WIDTH`` parameter, which ``u_edge`` sets to 50. The edge test compares the 50-bit product zero-extended,
so its result is unchanged. The bench passed on the changed RTL (15 of 15 items), and ``signoff run --only rtl``
with the synthesized netlist of that RTL as the database passed before the run started::

    PASS  rtl          7 of 7 items passed, 463 s
            note: not a full proof: 7 of 28774 compare points rest on 20000 random cycles

This is an RTL change after the freeze of r10, with the rtl report above as its reason. It removes 8 flops (8511 to
8503) and leaves the outline as it was frozen: ``flow/config.tcl`` now holds the r10 core size, and the floorplan
reports the utilization of the new netlist over it, 52.97% (``floorplan.txt``).

Flow changes in the same run
============================

* Post-route repair buffers every SRAM pin within 10% of its slew or capacitance limit, not only those over it
  (``flow/macro_pins.tcl``, ``macro_pin_margin``), since in r28 the sign-off read an SRAM output at 64.24 fF
  where the flow read it within 64 fF. The report it parses is held to list enough pins: a call with 200 checks and
  a 50% margin stopped with ``macro pin report: the 200 slew checks listed end at slack 0.24395, within the
  margin``.
* Buffers beside slow clock sinks drive at most 8 sinks each (``flow/clock_sinks.tcl``, shared by the clock tree
  stage and the ECO), as r27's ECO left one driving 20.
* A 1 um TopMetal1 obstruction runs inside each outer die edge, since r27's ECO route put a jog of ``net31854`` at
  x = 3032.64 um, 1.64 um wide, whose shape reached 0.34 um past the east edge.
* The post-route rounds stop when a round leaves the same misses as the one before (r28 spent rounds 2 to 4 on one
  fanout miss whose ninth load is an antenna diode).

The rounds, from ``route.log``::

    post-route repair round 1 on 8_first_route: setup slow -0.302 ns, hold fast -0.028 ns, slew 1 pins, capacitance 1 pins, fanout 16 pins, macro pins within the margin of a limit 13 pins
    post-route repair round 1 put 13 buffers beside macro pins
    post-route repair round 1 changed 146 instances and 291 nets
    post-route repair round 2 on 8_fix1: fanout 1 pins
    post-route repair round 2 changed 7 instances and 13 nets
    post-route repair round 3 on 8_fix2: no miss

Result
======

The run's own sign-off was ``SIGNOFF FAIL`` with 27 checks passed: rtl and electrical passed every item and failed
only on ``nothing fails under the pending row ...: remove the row``. With those rows removed, the recorded run is
``SIGNOFF PASS``. The worst setup path at the slow corner runs from ``kp_ready`` to an entry clock gate of
``u_outfifo``::

    pass setup/func/slow_1p08V_125C 0.17432 ns (at least 0), kp_ready to u_outfifo.g_entry[0].u_entry_gate.u_cell/GATE
    pass slew/func/slow_1p08V_125C 0 pins over; worst g_bank[3].u_bank.u_sram.u_macro/A_DIN[50] 0.5176 ns (at most 0.5952)
    pass capacitance/func/typ_1p20V_25C 0 pins over; worst g_bank[1].u_bank.u_sram.u_macro/A_DOUT[23] 52.23 fF (at most 64)
    pass slew/func/typ_1p20V_25C 123.67 ps (at most 150), g_bank[2].u_bank.write_data_q[34]$_DFF_P_/CLK; 0 of 8503 pins over

The project's own scripts: the scan shift simulation passes on all eight chains, the chain check and the feed
points pass, and ``make handoff`` passes. Two fail and stand in ``signoff/pending`` as the project's own rows:

* The four-state simulation finds ``scan_out[5]`` unknown from clk cycle 5 after the ``rst_n`` release
  (``error: scan_out[5] is x at 141.678 ns ..., unknown in 292 samples up to clk cycle 199``). Chain 5 ends on
  ``g_bank[6].u_bank.sample_index_q[1]``: stitching chose a flop that reset clears, but this one then follows
  ``land_phase_q`` and the plan register ``x_phase_q``, which has no reset. In r26 and r28 the chains ended on flops
  that stay known. Every other control output is known.
* The floorplan check finds the utilization over the L after routing at 60.11%, over the flow's ceiling of 60%.

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - r29
   * - sign-off
     - open on rtl and electrical
     - pass
   * - registers (synthesis)
     - 8,511
     - 8,503
   * - setup slack slow / typical / fast (ns)
     - +0.240 / +1.692 / +2.493
     - +0.174 / +1.657 / +2.469
   * - hold slack, worst (ns)
     - +0.021
     - +0.051 (fast)
   * - cell area (sign-off)
     - 1,227,149 um2
     - 1,227,033 um2
   * - wire length
     -
     - 5,844,438 um
   * - SRAM pins over their limits
     - 1 (64.24 fF against 64 fF)
     - 0
   * - clock-pin slew, typical
     -
     - 123.7 ps
   * - ``clk`` skew, slow; SRAM clock lead, slow
     -
     - 1.016 ns; 0.53 to 1.07 ns
   * - power; static drop
     -
     - 45.8 mW; 0.96 mV
   * - utilization over the L after routing
     - 60.13% (r26)
     - 60.11%
   * - route stage, ``8_first_route`` to ``8_route``
     - 76 min, 4 rounds
     - 33 min, 3 rounds, the last without a miss
