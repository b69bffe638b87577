=========================================================================
r25: ECO repair rounds on the r19 database, stopped at round 1 (GRT-0703)
=========================================================================

The ECO script of commit 87b599a ran on the r19 final database in a clean checkout of that commit, with
``BUILD_DIR``, ``ECO_DIR`` and ``KIT_UPDATE_DIR`` pointing at the r19 build. Up to its first round it repeated r21
and r22: the same swaps (8,459 flops, 5,371 ``sg13g2_buf_1``, 1,355 delay cells), 17,261 changed instances,
65,674 nets routed again, 0 router violations. Legalization of the wider cells moved them 1.8 um on average and
211 um at most, and raised the placement's wire length by 3%.

Round 1 read the extraction, repaired the electrical misses and started setup repair, then stopped::

    eco repair round 1: setup slow -1.671 ns, hold slow -0.363 ns, hold fast -0.357 ns, slew 116 pins, capacitance 29 pins, fanout 40 pins
    [INFO RSZ-0038] Inserted 98 buffers in 184 nets.
    [INFO RSZ-0094] Found 175 endpoints with setup violations.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The round works inside ``global_route -start_incremental``, and the incremental router updates each net that the
repair changes. The ECO session had routed globally only the nets that the swaps touched, so a net outside them
that setup repair changed had no global route to update. The route stage's rounds never met this, because its
session routes every net globally. Commit 84dab8a routes every net globally at the start of the ECO.

The same r21 database also showed why its clocks failed: the leaf buffer ``clkbuf_4_3_0`` of bank 5's write-data
clock stands at x = 1,844 um and its four flops at x = 2,266 um, and on the rerouted wires 63 register clock pins
had a slow-corner edge over the flow's clock sink limit of 0.18 ns. Each ECO round now puts a clock buffer beside
such sinks, and a buffer beside each SRAM pin left over its slew or capacitance limit. A trial of the clock step on
the r21 database found the 63 pins on 16 nets and inserted 16 buffers.
