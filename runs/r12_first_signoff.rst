===========================
r12: first complete sign-off
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran on the r11 database (flow of commit beaf768, configuration of commit
b0a8227): fill and GDS, then every check of ``signoff run signoff/dundalk_kpr.toml`` in both modes at the slow,
typical and fast corners, then the project's own scripts. The command took 13 minutes. The build folder had been
filled by ``make`` from the same commits during the session, so this run did not start from a clean checkout.

The verdict was ``SIGNOFF FAIL``. Most failures were pending rows that no longer failed, since the rows still
described the unrouted block. The checks that failed on the layout itself:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl
     - 41 of 8,700 registers' next states differ from the RTL (``u_test.u_edge`` product bits 53 and 52, sum and
       carry bits of solver multiplier 7). ``equiv`` proves all 8,511 registers of the final netlist equal to the
       synthesized one, and ``gatesim`` passes on both netlists, so the difference arises in synthesis. Both
       registers named sit behind operands whose top bits are constant. Synthesis keeps 99 of the 108 sum and carry
       flops of ``u_test.u_edge`` and drops those whose input is constant, which is the likely cause. It is not
       confirmed yet.
   * - structure
     - 10 constant outputs (``hrdata`` bits of value 0 in every register) and 34 unread inputs (``cand_data[31:20]``,
       ``haddr[1:0]``, ``hsize``, ``htrans[0]``, ``hwdata[31:16]``) were not listed. They are now listed under
       ``[[allow]]`` with their reasons, and ``--only structure`` passes.
   * - drc
     - 768 markers, ``metal5_drw_Offgrid`` (256) and ``via4_drw_Offgrid`` (512), all at the single-cut via stacks
       that r09 put onto the macros. The same stacks leave 4,488 Metal5 patches over the macros, which the floorplan
       check counts as supply shapes.
   * - slack
     - setup -0.843 ns at the slow corner on 32 endpoints, all from ``cand_valid`` through the hold delay cell of
       r11; hold -0.036 ns at the fast corner on ``tile_data[23]`` and three more, and -0.057 ns in shift mode from
       ``rst_n`` to the reset synchronizer
   * - clocks
     - clock-pin slew of 187 ps at the typical corner, over the 150 ps limit, on 16 clock pins of bank 0
   * - electrical
     - slew over the limit on 85 pins (worst 3.23 ns against 2.51 ns), capacitance on 108 pins (worst 514 fF
       against 300 fF), fanout 16 against 8 on 6 landing-gate clock buffers, and 132 ports that reach logic without
       a buffer

These checks passed on the layout: lock, design, bench, coverage, mutants, size, gatesim, equiv, crossings,
placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions and
goals. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. The record check wrote the main
figures to ``runs/signoff.csv``.

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - -0.843 / 1.223 / 2.392 ns
   * - hold slack, func, slow / typical / fast
     - 0.063 / 0.002 / -0.036 ns
   * - clock latency, skew and port skew (``clk``, slow)
     - 3.648 ns, 0.879 ns, 0.293 ns
   * - power on the workload run (typical)
     - 45.2 mW, of which 16.3 mW clock and 5.5 mW macros
   * - static drop
     - 0.70 mV, 0.058% of the supply
   * - wire length, vias
     - 5,999,813 um (65,773 um on TopMetal1), 495,070
   * - DRC markers
     - 768
   * - cells placed, logic cells
     - 67,986 (with fill, ties and diodes), 42,112

The project's own scripts: the scan shift simulation through all eight chains passed, the four-state simulation of
the final netlist passed (no control output unknown after reset), the chain check passed, the feed points written
from the final database equal the committed ones, and the clock report ran at all three corners. The floorplan
check crashed on a routed wire's bounding box, which Python can't read. With the script fixed, it fails only on the
Metal5 patches above.

Worst paths (sign-off timing reports)::

    setup, func, slow   cand_valid -> u_queue.g_entry[2].u_entry_gate.u_cell       -0.8435
    setup, func, slow   cand_valid -> u_queue.head_valid_q                         -0.8067
    hold, func, fast    tile_data[23] -> u_loader.write_data_q[23]                 -0.0357
    hold, shift, fast   rst_n -> u_reset_sync.u_sync.stage1_q                      -0.0575

Fixes taken into the next run (r13): the via stacks onto the macros go back to full arrays, timing is repaired on
global-route parasitics before the detailed route instead of on the routed block, antennas are repaired on the
routed wires within the route stage, and clock buffers with more than eight sinks are split after the tree.

Not run: a sign-off from a clean checkout, the kit's extra DRC rules (left out as at a release of this size), and
the ECO.
