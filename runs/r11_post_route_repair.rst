================================
r11: repair on the routed block
================================

The repair stage (``flow/repair.tcl``, commit beaf768) read the r10 database, extracted it with OpenRCX and ran
``repair_design``, setup repair with a 150 ps margin and hold repair with a 50 ps margin, all at both corners.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_design``
     - 57 slew, 79 capacitance and 19 fanout violations, 119 buffers inserted
   * - setup repair
     - 116 endpoints, WNS -0.407 to +0.130 ns on the repair's own estimates (``RSZ-0062``, one endpoint left
       under the margin)
   * - hold repair
     - 312 endpoints, 306 hold buffers, WNS +0.050 ns
   * - changed
     - 550 instances, 1,111 nets

The first attempt rerouted only the nets whose pins had changed, and the detailed router then stopped on its
own wires (``DRT-1010 Unsupported non-orthogonal wire``) on 68 nets, 66 of them on a macro pin and two on a port,
each at the off-grid end of a pin access. The same database routed again without a repair raised no such error,
so the repair stage now destroys every signal and clock wire and keeps the global-route guides. The full route
took 33 minutes on 8 threads and ended with 0 violations. Antenna repair on the routed wires then needed five
rounds (119, 9, 5, 2 and 2 nets, 197 diodes), and ``check_antennas`` finds no violation.

Extracted timing after the repair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - slow, r10
     - -0.449
     - -4.579
     - -0.187
     - -1.535
   * - slow, r11
     - -0.774
     - -5.802
     - 0.000
     - 0.000
   * - fast, r10
     - 0.000
     - 0.000
     - -0.119
     - -2.835
   * - fast, r11
     - 0.000
     - 0.000
     - -0.033
     - -0.120

Hold is nearly closed, but setup got worse. The worst path now starts at ``cand_valid``, where hold repair put
``sg13g2_dlygate4sd3_1`` (1.49 ns at the slow corner) on the input, because the queue flops that it reaches are
clocked later than the port's reference. That path misses by 0.77 ns and four more of the same port miss by 0.49
to 0.68 ns. The block-wide reroute also changed the wires that setup repair had been judged on.

The flow's own checks also find 54 slew, 58 capacitance and 18 fanout violations. The fanout ones are clock buffers
of the landing-register gates (``clkbuf_0_g_bank[0].u_bank.landing_clk`` drives 16 sinks, against the library's
limit of 8). Most capacitance violations are macro data outputs loaded with 0.07 pF against 0.06, where the wire to
the landing register and the antenna diode meet.

``clk`` skew is 0.929 ns at the slow corner and 0.425 ns at the fast corner, and the macro clock leads its bank
slice by 0.54 to 0.87 ns at the slow corner and 0.21 to 0.36 ns at the fast corner. The clock tree's balancing
adds strings of up to 13 ``sg13g2_buf_16`` delay buffers on the early branches.

This database is the one that the sign-off run r12 judges. The next repair must hold the port paths' setup, keep
the clock tree within the fanout limit and buffer the macro outputs, and it must not need a full reroute.
