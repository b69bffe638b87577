==============================
r10: first detailed route
==============================

The flow of commit 3e96348 ran from synthesis to a detailed route on the r09 settings, with signals on Metal2 to
TopMetal1 and single-cut via stacks onto the macros. This is also the netlist of the RTL freeze.

RTL freeze
==========

The RTL is frozen at this run. After it an RTL change needs a reason from a report, a review or a failing test.
The outline below is computed once from the synthesized area and is the one the ECO keeps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cell area (Yosys, before scan)
     - 780,891 um2, of which 416,944 um2 in flops
   * - standard-cell area after scan replacement
     - 904,284 um2
   * - macro area
     - 1,501,024 um2 (ten 784.48 x 191.34 um macros)
   * - utilization over the L
     - 53.00%
   * - core bounding box
     - 3012.96 x 2007.18 um (ratio 1.501)
   * - die bounding box
     - 3033.12 x 2029.86 um
   * - notch (north-east quarter cut out)
     - re-entrant corner of the core at 1516.32, 1016.82 um
   * - core margins
     - 10.08 um in x and 11.34 um in y (whole sites and rows)
   * - channel width
     - 100.02 um

Global route
============

After the clock tree and the macro antenna diodes (3,480), two congestion iterations left four overflowing edges::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          453808        174183           38.38%             0 /  1 /  2
    Metal3          672770        248054           36.87%             0 /  0 /  0
    Metal4          763774        168074           22.01%             0 /  1 /  1
    Metal5         1381053        220247           15.95%             1 /  0 /  1
    TopMetal1       150702         10215            6.78%             0 /  0 /  0
    Total          3422107        820773           23.98%             1 /  2 /  4

Antenna repair at global route inserted 317 jumpers in three rounds. ``repair_antennas`` needs
``-allow_congestion`` as well, since its incremental global route otherwise stops on the four edges
(``GRT-0232``).

Detailed route
==============

The detailed router reached 0 violations in 14 iterations (37,548 after the first pass, 27 minutes on 8 threads),
with 5,972,568 um of wire, 63,335 um of it on TopMetal1, and 481,354 vias. ``check_antennas`` then found 153 nets
over the ratio on the routed wires (171 pins), most of them on Metal3 just above 200.

Routed timing (OpenRCX, one extraction for both corners, clocks propagated):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - slow
     - -0.449
     - -4.579
     - -0.187
     - -1.535
   * - fast
     - 0.000
     - 0.000
     - -0.119
     - -2.835

The worst setup path runs inside the solver (``u_solver.offset_shift[4]`` to ``u_solver.o_x[13]``), followed by
multiplier accumulations. The worst hold paths end at macro data inputs (``g_bank[2].u_bank.write_data_q[0]`` to
its macro, -0.19 ns at the slow corner). ``clk`` has 8,348 sinks with 0.924 ns of skew at the slow corner and 0.418
ns at the fast corner, and the macro clock leads its bank slice by 0.55 to 0.86 ns at the slow corner and 0.24 to
0.36 ns at the fast corner.

The repair stage that follows (r11) extracts the routed block and repairs slew, setup and hold on it.
