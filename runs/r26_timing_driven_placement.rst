=================================================================
r26: timing-driven placement and no drive-1 repair buffers (open)
=================================================================

r23's worst routed paths had two causes. The fanout buffers of the repair were ``sg13g2_buf_1``, chained up to six
deep on the select of ``u_gather`` and on the solver's operand wires, at 0.4 to 0.5 ns a stage on about 100 fF
each. And the last two gates before ``u_gather.g_scale[2].first_q[62]`` each drove a single load over 120 fF of
wire, so the placer had left them far apart. The global placement ran with ``-skip_io``, under which the placer
uses neither its timing mode nor its routability mode, although both were asked for. Two trials from the r23
power grid, with the same placement script otherwise, gave::

    -skip_io, routability and timing asked for:  worst slack max -0.02, 115 endpoints at -2.195 ns before setup repair
    without -skip_io:                             worst slack max 0.07, no setup violation before setup repair
    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 74808.367 um^2 (+7.25%)
    [INFO GPL-1005] Routability final weighted congestion: 1.1433

Commit 9989ab5 drops ``-skip_io``, keeps ``sg13g2_buf_1`` out of the repairs of placement, clock tree and routing
(the late kit update bans it too) and allows a fourth post-route round. r26 is ``make signoff`` in a clean checkout
of that commit; it was brought to commit 6f646a8 before its sign-off runs, which changes only the ECO script, the
ECO configuration, the pending list and records. The flow's figures by stage, against r23:

.. list-table::
   :header-rows: 1

   * - Stage (slow corner unless named)
     - r23
     - r26
   * - placement, worst setup slack on the placement estimate
     - -0.07 ns
     - +0.07 ns
   * - placed cell area (``report_design_area``)
     - 2,557,576 um2
     - 2,575,666 um2
   * - global route, total overflow and wire length
     - 1, 7,225,416 um
     - 5, 7,021,526 um
   * - global route before its repair, setup WNS / TNS
     - -0.550 / -33.133 ns
     - -0.712 / -22.663 ns
   * - first detailed route (extracted), setup WNS
     - -0.577 ns
     - met (+0.21 ns)
   * - first detailed route, hold WNS slow / fast
     - -0.041 / -0.014 ns
     - -0.051 / -0.019 ns
   * - post-route rounds that changed cells
     - 3 (255, 16, 3 instances)
     - 2 (163, 10 instances)

The rounds, from ``build/dundalk_kpr/route.log``::

    post-route repair round 1 on 8_first_route: hold slow -0.051 ns, hold fast -0.019 ns, slew 5 pins, capacitance 3 pins, fanout 14 pins
    post-route repair round 2 on 8_fix1: slew 2 pins, capacitance 1 pins, fanout 3 pins
    post-route repair round 3 on 8_fix2: slew 2 pins, capacitance 1 pins
    post-route repair round 3 changed 0 instances and 0 nets
    post-route repair round 4 on 8_fix3: slew 2 pins, capacitance 1 pins
    post-route repair round 4 changed 0 instances and 0 nets

The three pins left are SRAM pins. The repair judges their nets on its estimate, which is within the limits, so
rounds 3 and 4 changed nothing and only spent a detailed route and an extraction each. The ECO script now puts a
buffer beside such a macro pin and stops a round that changes nothing; the route stage's rounds do neither yet.

Sign-off
--------

``signoff run signoff/dundalk_kpr.toml --record`` on the r26 database gave ``SIGNOFF OPEN``: 26 checks pass, and rtl
and electrical are open on their pending rows. The routing rules pass with the database written ahead of its
extraction, and DRC and LVS pass. The worst setup path at the slow corner runs from ``kp_ready`` to an entry clock
gate of ``u_outfifo``; the worst register path is 0.21 ns on the flow's extraction::

    slack setup/func/slow_1p08V_125C pass 0.1919 ns (at least 0), kp_ready to u_outfifo.g_entry[6].u_entry_gate.u_cell/GATE
    slack hold/func/fast_1p32V_m40C pass 0.041977 ns (at least 0), u_solver.context_second[72]$_DFF_P_/Q to u_solver.context_first[76]$_DFF_P_/SCD
    fail slew/func/slow_1p08V_125C: 2 pins over; worst g_bank[5].u_bank.u_sram.u_macro/A_DIN[46] 0.6676 ns (at most 0.5952), g_bank[3].u_bank.u_sram.u_macro/A_DIN[53] 0.6227 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[1].u_bank.u_sram.u_macro/A_DOUT[38] 68.93 fF (at most 64)
    clocks slew/func/typ_1p20V_25C pass 108.62 ps (at most 150), g_bank[3].u_bank.landing_q[41]$_DFF_P_/CLK; 0 of 8511 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r26
   * - setup slack slow / typical / fast (ns)
     - -0.400 / +1.74 / +2.52
     - +0.192 / +1.690 / +2.504
   * - hold slack slow / typical / fast (ns)
     - +0.080 / +0.055 / +0.002
     - +0.059 / +0.068 / +0.023 (shift mode, fast)
   * - cell area (sign-off)
     - 1,213,290 um2
     - 1,227,730 um2
   * - wire length
     - 6,011,050 um
     - 5,855,504 um
   * - power on the workload
     - 46.5 mW
     - 45.7 mW
   * - static IR drop
     - 1.57 mV
     - 1.33 mV

The project's own checks of ``make signoff`` passed (scan shift, four-state, chains, feed points, clocks at every
corner, the hand-off views) except one: ``scripts/check_floorplan.py`` finds the utilization over the L at 60.13%
against the flow's ceiling of 60% (``utilization_max``), from the buffers of the timing-driven placement. The repair
after scan stitching still has the synthesis list of excluded cells, so r26 holds 79 ``sg13g2_buf_1`` fanout
buffers from it.

``make signoff`` then went on to the ECO. It was stopped, because the ECO script of that commit stops in its first
repair round (r25), and the ECO of r26 was started again on the corrected script as r27.

``runs/layout.png`` is the r26 database.
