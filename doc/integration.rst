=============================
Dundalk-KPR integration notes
=============================

Dundalk-KPR is a hard block that sits between the DoG pyramid block and the descriptor block. It is L-shaped, with
the north-east quarter of its bounding box left to the chip for the descriptor block's orientation SRAM. The
block's ports and their behavior are given in the interface specification, and its plan in the specification.


Outline and pins
================

The core bounding box is 1.5 times as wide as it is tall. At the synthesized area of run r03 it is
3012.96 x 2007.18 um and the notch about 1,506 x 1,004 um. The outline is fixed at RTL freeze, and the LEF view
gives the exact outline and pin positions.

=================================  ==========================================================  ======
Edge                               Ports                                                       Pins
=================================  ==========================================================  ======
west edge, south half              ``clk``, ``rst_n``, ``tile_*``, ``cand_*``                  103
south edge, west half              ``hclk``, ``hresetn``, AHB-Lite, ``test_mode``,             106
                                   ``scan_en``, ``scan_in``, ``scan_out``
inner edges of the notch           ``kp_*``, near the re-entrant corner                        66
=================================  ==========================================================  ======

Pins on vertical edges are on Metal3 and pins on horizontal edges on Metal2. The block routes signals on Metal2 to
TopMetal1 and its supply on TopMetal1, and it leaves TopMetal2 to the chip. Signal wires on TopMetal1 run between
the supply straps, mostly over the macros.

Notch
-----

Nothing of the block lies in the notch, and in the LEF view the notch carries no obstruction, so the orientation
SRAM can be placed there. The keypoint wires leave the block on the notch's inner edges. Their 66 wires need about
16 um of Metal2 to Metal5 tracks (66 wires at 0.48 um on two layers), so the chip keeps a routing margin of at
least 20 um between the orientation SRAM and the keypoint pin stretch.


Clocks
======

==========  =========================  ===========================================================
Clock       Functional                 Relation
==========  =========================  ===========================================================
``clk``     120 MHz                    core, drives the tile, candidate and keypoint ports
``hclk``    60 MHz                     AHB-Lite fabric clock, asynchronous to ``clk``
==========  =========================  ===========================================================

The block needs no phase relation between the two clocks, because every crossing is synchronized inside it.
Each clock is buffered by the block's own tree, and the timing models give its minimum and maximum insertion delay for
the chip's clock tree (see Timing models). The chip's constraints treat ``clk`` and ``hclk`` as asynchronous. In scan
shift both clocks run at 25 MHz, with ``test_mode`` and ``scan_en`` at 1. Chains 0 to 6 shift on ``clk`` and chain 7 on
``hclk``. In functional operation ``test_mode`` and ``scan_en`` are held at 0.

The timing budgets at the ports are given in the interface specification. They assume an ``sg13g2_buf_4`` driver
on every input and 15 fF on every output.


Resets
======

The SoC must keep these rules:

* ``rst_n`` may be asserted and released at any time, because the block synchronizes both edges. It must stay low
  for at least 12 ``clk`` cycles and at least 4 ``hclk`` cycles.
* ``hresetn`` may be asserted at any time and must be released synchronously to ``hclk``. It must stay low for at
  least 4 ``hclk`` cycles and at least 8 ``clk`` cycles.
* Both clocks run during either reset.
* ``test_mode`` is 0 in functional operation. With ``test_mode`` at 1, ``rst_n`` resets the core and the AHB
  side's crossing flops directly and asynchronously, so in scan capture every asynchronous reset is held from a
  port (``rst_n`` or ``hresetn``).

After a core reset the tile must be sent again from its first beat, and candidates are accepted only once
``cand_ready`` rises, after the thresholds have been pushed to the core. If the pyramid block sends the rest of a
tile that the reset interrupted, the block reports a short tile in STATUS[0] and loads the next complete tile
correctly. An AHB reset alone does not disturb the tile, candidate and keypoint ports.


Flow control
============

* Tile beats must never wait for ``cand_ready``. While a tile loads, the 16-entry queue can fill and
  ``cand_ready`` then stays 0 until REFINE begins, which needs the complete tile. If the SoC held tile beats back
  while ``cand_ready`` is 0, both ports would stop for good.
* The candidates of each tile end with a word that has the last-of-tile flag set, or a flag-only word for a tile
  without candidates. Without it the block stays in REFINE and never asks for the next tile.
* The descriptor block may hold ``kp_ready`` low for any time. Issue stops and no keypoint is lost. Keypoints
  arrive in completion order, not in candidate order.


Power
=====

The supply pins of the block are its vertical TopMetal1 straps of VDD and VSS. Static IR drop within the block is
held to 3% per rail, measured from feed points where the chip's TopMetal2 straps cross the block's TopMetal1
straps. The analysis assumes that the chip grid has horizontal TopMetal2 straps of VDD and VSS every 200 um across
the block, each connected to every block strap of its net that it crosses. The first pair is taken 100 um above the
south edge of the core, and both nets are fed at the height of each pair. The chip grid's own drop from the supply
pads to those feed points is outside the block's 3% and belongs to the chip's share of the drop budget. A chip grid
at the same or a finer pitch keeps the block within its share, and a coarser one needs the block analyzed again.


Fill and density
================

The block's GDS holds filler cells in every free site and no metal or Activ fill. The kit's density rules, run on
r31's GDS by ``make drc-extra``, fail on every layer: over the bounding box, Activ covers 24.96% (35% at least),
Metal1 20.57%, Metal2 13.83%, Metal3 15.90%, Metal4 14.77% and Metal5 4.33% (35% each), TopMetal1 12.63% and TopMetal2
0% (25% each), and the 800 um windows fail too (``runs/r31_extra_decks.rst``). The chip's fill covers the block's area
on every layer, the notch included. The block was extracted and signed off without fill: its setup slack at the slow
corner, +0.285 ns on the frozen database and +0.297 ns on the ECO database of r38, leaves out the fill's coupling
capacitance, so the filled block is extracted and timed again at the chip. The kit's extra DRC rules, which the
sign-off configuration leaves out at this size, pass on r31's GDS and on the GDS of its ECO.


Hand-off views
==============

The block is handed to integration as a package, a folder of files that can be taken alone. ``make handoff``
builds the package of the frozen database (``build/dundalk_kpr/final.odb``) in ``build/dundalk_kpr/handoff/`` and
checks it. ``make handoff-eco`` builds the package of the ECO database, which carries the late kit update, in
``build/dundalk_kpr_eco/handoff/`` with the updated cell libraries and the ECO's extraction, and checks it in the same
way. ``make signoff RUN=<name>`` or ``make handoff RUN=<name>`` gives the package a run name. The logs, the run-time
SDC copies of the timing models and the check reports are written to ``handoff_logs/`` beside the package folder, so
that the folder holds nothing but the package.

The databases, netlists, SPEF files and scan chains of release 1.1 were built by run r38 (commit cc198c3). The
release run r39 (commit e6705f4) reused them, because their inputs are unchanged, and built both packages again:
each holds 17 files and its manifest (``run r39``, commit e6705f4), and each passes its check. Both databases sign
off with the release bars in r39 (``runs/r39_release.rst``). The figures of release 1.1 in these notes are read from
r38's files, which r39's packages contain unchanged, and the frozen package's output hold report of r39 gives the
same margins.

Run r50 built the databases of release 1.3 from synthesis (``runs/r50_release_1_3.rst``): the frozen and the ECO
database of revision A0, which carries the spare cells and the mended AHB crossings, and revision A1 (see Revision
A1). Its release sign-offs at commit 9a4413a built the three packages, each with the same 17 files and its
manifest (``run r50``, commit 9a4413a), and each passes its check. The figures of release 1.3 in these notes are
r50's. On A0 the late kit update costs 0.148 ns of setup slack at the slow corner (+0.309 ns frozen, +0.161 ns
ECO), on the paths from ``kp_ready`` into the output FIFO's clock gates, and no hold slack (+0.039 and +0.050 ns at
the fast corner). The packages of release 1.2 (run r48, commit 4b0585e) and their figures are in
``runs/r48_release.rst``.

The late kit update costs the block no setup slack in r38. The sign-off reads +0.285 ns at the slow corner on the
frozen database and +0.297 ns on the ECO database under the updated kit, a gain of 0.012 ns, against a cost of
0.041 ns in release 1.0 (r35). Hold slack at the fast corner goes from +0.019 ns to +0.021 ns.

===============================  ======================================================================
File                             Contents
===============================  ======================================================================
``dundalk_kpr.gds``              full layout with the standard cells and the ten SRAM macros, a copy of
                                 the database's ``final.gds``
``dundalk_kpr.lef``              abstract with the outline, the pins, the TopMetal1 supply pins and the
                                 obstructions
``dundalk_kpr_slow.lib``,        timing model of the block's ports, one file and library a corner
``dundalk_kpr_typ.lib``,         (``dundalk_kpr_slow``, ``dundalk_kpr_typ``, ``dundalk_kpr_fast``)
``dundalk_kpr_fast.lib``
``dundalk_kpr.v``                gate-level Verilog netlist with the scan chains, a copy of ``final.v``
``dundalk_kpr_slow.spef``,       parasitics of the routed block at the slow, typical and fast corners,
``dundalk_kpr_typ.spef``,        copies of ``8_route.slow.spef``, ``8_route.spef`` and
``dundalk_kpr_fast.spef``        ``8_route.fast.spef`` (ECO: ``final.slow.spef``, ``final.spef`` and
                                 ``final.fast.spef``)
``dundalk_kpr_func.sdc``,        the block's constraints for the modes ``func`` and ``shift`` at the slow
``dundalk_kpr_shift.sdc``        corner, written by ``make handoff-sdc`` (ECO: ``make handoff-sdc-eco``)
``dundalk_kpr_func_typ.sdc``,    the same constraints at the typical and the fast corner, which differ
``dundalk_kpr_func_fast.sdc``,   only in the reference registers of the port delays (see Constraints)
``dundalk_kpr_shift_typ.sdc``,
``dundalk_kpr_shift_fast.sdc``
``dundalk_kpr_output_hold.txt``  check of the models' clock-to-output arcs at every corner and hold
                                 figures of the outputs, written by ``make output-spread`` (ECO:
                                 ``make output-spread-eco``)
``dundalk_kpr_scan_chains.txt``  the eight scan chains in shift order, traced in the database
``MANIFEST.txt``                 run, commit and database of the package, and the size and sha256 of
                                 every other file
===============================  ======================================================================

Manifest
--------

``MANIFEST.txt`` is written after every other file of the package. Its header gives the run name (``run r39``),
which is ``unnamed`` when the make variable ``RUN`` is not set, and the commit of the checkout that built the package
(``commit`` and the 40-digit id). The word ``modified`` follows the id when tracked files of the checkout differ from
that commit. Files that git does not track, such as the build folder, do not count. A ``database`` line names the
database that the package was taken from. Each further line gives one file's name, its size in bytes and its sha256,
in the order of the names. Lines that begin with ``#`` are comments.

Scan chains
-----------

``scripts/scan_chains.py`` writes ``dundalk_kpr_scan_chains.txt`` from the final database. Each chain is traced from
its ``scan_in`` port through buffers and inverters to the scan data input of a flop, and from that flop's output to
the next, until it reaches its ``scan_out`` port. The scan data input and output are the pins of types
``test_scan_in`` and ``test_scan_out`` in the flop's ``test_cell`` group of the standard-cell Liberty library (``SCD``
and ``Q`` of the ``sg13g2_sdfrbpq`` flops). The clock of a chain is found by tracing each flop's clock pin back
through the clock tree and its gates to ``clk`` or ``hclk``. The script fails, and writes no file, if a step reaches
no scan input or more than one, passes an odd number of inverters, returns to a flop already chained or ends on
another port, if a chain mixes clocks or differs from the planned clock, if a scan flop is left out, or if a chain
differs from the stitching step's list (``chains.txt``). The ECO keeps the flop names and the chains, and changes the
masters.

A chain begins with a line of the chain number, the ``scan_in`` port, the ``scan_out`` port, the clock and the length.
A line for each flop follows in shift order: the position, the instance name and the master. Position 0 is the flop
whose scan input is driven from ``scan_in``, and the last flop drives ``scan_out``. Instance names are those of the
netlist, without the backslash that escapes them there. For example::

    chain 0 scan_in[0] scan_out[0] clk 1192
    0 u_test.u_gradient_s.sum_q[21]$_DFF_P_ sg13g2_sdfrbpq_1
    1 u_test.u_gradient_s.carry_q[22]$_DFF_P_ sg13g2_sdfrbpq_1

The stitching step orders each chain by position, with a penalty of 100 um on each step between registers of
different clock gates, so that a chain keeps to one gate tree where it can. The chains of run r38 have 684 such
steps and 197.5 mm of scan wire between flops. They trace cleanly in the ECO database, exactly in the order of the
stitching list. The frozen package of r38 has no chain file, and in r38 the frozen database was traced only by the
script's selftest, which found all 8,503 flops in chains of the same lengths.

=====  ==============  ===============  =====  ======
Chain  Scan input      Scan output      Clock  Flops
=====  ==============  ===============  =====  ======
0      ``scan_in[0]``  ``scan_out[0]``  clk    1,192
1      ``scan_in[1]``  ``scan_out[1]``  clk    1,191
2      ``scan_in[2]``  ``scan_out[2]``  clk    1,191
3      ``scan_in[3]``  ``scan_out[3]``  clk    1,191
4      ``scan_in[4]``  ``scan_out[4]``  clk    1,192
5      ``scan_in[5]``  ``scan_out[5]``  clk    1,192
6      ``scan_in[6]``  ``scan_out[6]``  clk    1,191
7      ``scan_in[7]``  ``scan_out[7]``  hclk   163
=====  ==============  ===============  =====  ======

The 8,503 flops of run r38 are 8,408 ``sg13g2_sdfrbpq_1`` and 95 ``sg13g2_sdfrbpq_2`` in the frozen netlist, and all
are ``sg13g2_sdfrbpq_2`` in the ECO netlist.

LEF abstract
------------

The macro ``dundalk_kpr`` is of class BLOCK, and its SIZE is the bounding box of the L. The L itself is given by two
rectangles on the OVERLAP layer. OpenROAD marks the notch of the L-shaped die with a reserved obstruction on every
layer, and the abstract is written without them, because they would close the keypoint pins to the chip. Its
obstructions are the block's own shapes on Metal1 to TopMetal1, merged, and the notch and TopMetal2 stay free. VDD
and VSS are the vertical TopMetal1 straps of the block.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, which reads only the standard-cell
and SRAM Liberty views and the SPEF of that corner. With two corners in one session, the fast model takes the slow
corner's clock-to-output delays.

======  ===============  ===============  ======================
Corner  Standard cells   SRAM             SPEF
======  ===============  ===============  ======================
slow    1.08 V, 125 C    1.08 V, 125 C    ``8_route.slow.spef``
typ     1.20 V, 25 C     1.20 V, 25 C     ``8_route.spef``
fast    1.32 V, -40 C    1.32 V, -55 C    ``8_route.fast.spef``
======  ===============  ===============  ======================

The standard-cell views are those of the flow platform, and the SRAM views are the kit's
``RM_IHPSG13_1P_512x64_c2_bm_bist`` views. The slow and fast SPEF files carry the extracted capacitance scaled by
1.12 and 0.88.

The model is derived from the functional constraints with the clock tree propagated. The input driver and the 5%
derate of those constraints are left out, because the model would add the driver's delay on ``clk`` to every arc and
the chip applies its own derate. The port delays are not in the models either. A model contains the setup and hold
times of every input against ``clk`` or ``hclk``, the clock-to-output delay of every output as a table over its load,
and the minimum and maximum insertion delay of ``clk`` and ``hclk``. The arcs start at the clock ports, so the
clock-to-output delays include the block's insertion delay. The supply ports are not in the models, as in the kit's
cell libraries.

At 15 fF, each clock-to-output table gives the latest arrival at its port in a session with the same libraries, SPEF
and constraints. ``write_timing_model`` takes the slope of a table from the library table of the cell that drives the
port, but it offsets the table from an arrival that does not fit the table's load axis. With the 15 fF load in the
constraints, the arcs of r35's packages lay up to 17 ps above the latest arrival at the fast corner and up to 43 ps
above it at the slow corner. Without the load they fall up to 11 ps below it at the fast corner. ``flow/handoff.tcl``
therefore takes the latest arrival at every output before it writes the model, and shifts each table so that it gives
that arrival at 15 fF. The writer also gives each output the capacitance of the block's own net, which the arcs
already contain. OpenSTA adds a pin's capacitance to the load of its net, so the outputs are written with no
capacitance. Away from 15 fF a table follows the driving cell's library table.

``make output-spread`` checks the models of the frozen database and ``make output-spread-eco`` those of the ECO
database. Each target times every output in OpenROAD, one session a mode and corner, with the libraries and the
extraction of that corner's model, the mode's constraints without the derate and the input driver, and 15 fF on every
output. ``scripts/output_hold.py`` interpolates every clock-to-output table at 15 fF plus the pin's own capacitance, as
a chip tool reads it, and compares it with the latest arrival at the port in mode ``func`` at the model's corner, for
the rising and the falling output. The check fails on a difference over 1 ps, a port without its arc, an arc without
its port, a missing model or corner, a group of outputs that matches no port and a report line that it does not read.
The ten constant bits of ``hrdata`` have no arc. The report, ``handoff/dundalk_kpr_output_hold.txt``, gives the
largest difference at each corner and the figures of every output bit. Both targets first run
``make output-spread-selftest``. It shows that the check passes on the small case in ``tests/cases/model_arcs`` and
refuses the models of r35's packages at every corner, the slow model given as the fast one, a model without the arc
of ``kp_valid``, a set of models without the typical one, a group that matches no port and an arrival line that is not
read.

The largest difference between an arc and the latest arrival on the databases of r38, in ps:

=======  ========  ========
Corner   Frozen    ECO
=======  ========  ========
slow     +0.01     +0.01
typ      +0.01     -0.01
fast     +0.01     -0.01
=======  ========  ========

The figures are those of the output hold report in each package of r39 (``dundalk_kpr_output_hold.txt``), written
by ``scripts/report_output_spread.tcl`` and ``scripts/output_hold.py`` in ``make output-spread``.

A model has one clock-to-output table for each output and edge, and a chip tool uses it for the earliest arrival as
well. A hold check at the chip against the fast model is therefore optimistic by the spread between the latest and
the earliest arrival at the port, and the chip must add the margins below to the hold checks of the block's outputs.
The margins are taken at the fast corner as the models are, without the block's derate and input driver. Each output
is driven from one flop on one branch of its clock tree, so its earliest and latest arrival differ by less than
0.1 ps. The margin of a group is its largest spread, or its largest difference between the arc and the earliest
arrival where an arc lies above the latest arrival, rounded up to the next 1 ps. The functional outputs are timed in
mode ``func``, and ``scan_out`` in mode ``shift`` as well. With the sign-off's derate and input driver the spread is
0.13 to 0.16 ns on the ``clk`` outputs and 0.06 ns on the ``hclk`` outputs, almost all of it from the derate.

The figures are from the databases of r38 as packaged by r39, in ps, at the fast corner and 15 fF. The chip needs no
hold margin at the outputs of the frozen database. At the ECO database it needs 1 ps at ``kp_valid``, ``kp_data`` and
the AHB-Lite outputs, and none at the others.

====================================  =====  ======  ===========  ======  ============
Frozen database                       Mode   Spread  Arc above    Margin  Spread with
                                                     latest               derate
====================================  =====  ======  ===========  ======  ============
``tile_ready``                        func   0.01    0.01         0       146.6
``cand_ready``                        func   0.01    0.01         0       134.1
``kp_valid``, ``kp_data``             func   0.02    0.01         0       153.0
``hreadyout``, ``hresp``, ``hrdata``  func   0.01    0.01         0       58.6
``scan_out``                          shift  0.02    0.01         0       155.0
``scan_out``                          func   0.02    0.01         0       155.0
====================================  =====  ======  ===========  ======  ============

====================================  =====  ======  ===========  ======  ============
ECO database                          Mode   Spread  Arc above    Margin  Spread with
                                                     latest               derate
====================================  =====  ======  ===========  ======  ============
``tile_ready``                        func   0.01    0.01         0       137.5
``cand_ready``                        func   0.01    0.00         0       127.1
``kp_valid``, ``kp_data``             func   0.06    0.01         1       141.8
``hreadyout``, ``hresp``, ``hrdata``  func   0.06    0.01         1       59.0
``scan_out``                          shift  0.01    0.02         0       145.1
``scan_out``                          func   0.01    0.01         0       145.1
====================================  =====  ======  ===========  ======  ============

The insertion delays of the models and their arc from ``clk`` to ``kp_valid`` are given below for the packages of
run r38, at 15 fF on the output and for a rising clock and output. The insertion delays leave out the input driver,
as the models do.

========================================  =============  =============  =============
Figure                                    slow           typical        fast
========================================  =============  =============  =============
``clk`` insertion delay, min / max (ns)
frozen                                    1.304 / 2.591  0.836 / 1.649  0.580 / 1.129
ECO                                       1.354 / 2.677  0.867 / 1.693  0.598 / 1.154
``hclk`` insertion delay, min / max (ns)
frozen                                    0.709 / 0.821  0.435 / 0.510  0.288 / 0.337
ECO                                       0.738 / 0.859  0.452 / 0.531  0.297 / 0.348
``clk`` to ``kp_valid`` (ns)
frozen                                    3.609          2.219          1.443
ECO                                       3.435          2.129          1.404
========================================  =============  =============  =============

The die's bounding box in both databases is 3033.12 x 2029.86 um.

Constraints
-----------

The constraints of both modes are handed off as SDC files written out resolved, because ``constraints/func.sdc`` and
``constraints/shift.sdc`` source the sign-off command's SDC helper, which the chip team does not have. The helper
places every port delay against the register whose clock arrival is nearest the mean arrival of its clock, by
``-reference_pin``, and only once the clock tree is built. ``make handoff-sdc`` reads ``final.odb`` with the Liberty
views and the SPEF of one corner, reads the mode's SDC with the tree marked as built, and writes it with
``write_sdc``. Each file holds plain SDC commands only, with the clocks propagated and each reference register named.

The sign-off times every corner in a session of its own, so it chooses the reference register anew at each corner. On
both databases of r38 the ``clk`` register is a different one at every corner, and the register of one corner lies 2
to 25 ps (frozen) and 1 to 40 ps (ECO) off the mean ``clk`` arrival of another. On ``hclk`` the registers lie within 3
ps of every corner's mean. One file is therefore written for each mode and corner into ``build/dundalk_kpr/handoff/``,
``dundalk_kpr_func.sdc`` and ``dundalk_kpr_shift.sdc`` for the slow corner and the same names with ``_typ`` and
``_fast`` for the other two. They differ only in the reference registers. ``make handoff-sdc-eco`` writes the ECO
database's files into ``build/dundalk_kpr_eco/handoff/`` with the updated cell libraries and the ECO's SPEF.

The offsets are computed from the late register arrivals in the clock tree reports of r38, divided by the 1.05 of the
late derate to give the arrival midway between early and late that the helper uses. The mean arrivals found this way
agree with those of the sign-off reports to 0.1 ps.

``scripts/check_sdc.py`` times every written file in plain OpenSTA on ``final.v``, as the chip will, and the source
constraints in OpenROAD on ``final.odb``, one session for each file, mode and corner, with the Liberty views and the
SPEF of the corner that the timing models use. The source is read in OpenROAD because the helper finds the macros
only through OpenDB. In plain OpenSTA it counts the ten SRAM clock pins among the registers and places the port
delays against another register, which put the source 1.6 ps off the written files at a port of the release 1.1
tree (run r38). The check compares the worst setup and hold slack, the worst setup and hold slack at every port bit,
and the number of constrained endpoints. It fails when a written file contains a ``source`` command, when reading it
prints a warning or an error, when a figure is missing or differs by more than 1 ps, or when a session ends with an
error or prints a line that the check does not expect. Its report and the session logs are in ``handoff_logs/``.
Each target also runs a selftest, in which a copy of the slow corner's ``func`` file without the setup output delay
of ``kp_valid`` must fail with that port named. On the databases of r38 the written files and the source agree to
0.000 ps at every port, in both modes, at every corner and in both databases.

The worst slack of the written files on the databases of r38, as the check reports it, in ns:

=====  =======  ============  ===========  ==========  =========
Mode   Corner   Setup frozen  Hold frozen  Setup ECO   Hold ECO
=====  =======  ============  ===========  ==========  =========
func   slow     +0.2851       +0.0534      +0.2970     +0.0535
func   typ      +1.7821       +0.0662      +1.7494     +0.0620
func   fast     +2.5650       +0.0189      +2.5532     +0.0210
shift  slow     +24.4517      +0.0534      +24.2555    +0.0537
shift  typ      +26.5727      +0.0662      +26.4584    +0.0621
shift  fast     +27.7867      +0.0189      +27.7177    +0.0210
=====  =======  ============  ===========  ==========  =========

Check
-----

``scripts/check_package.py`` checks a package folder against its manifest and its database. It fails unless all of
the following hold:

* The folder holds exactly the files of the table above, and none of them is empty.
* The manifest lists exactly the other files, with their sizes and sha256, and its run and commit lines are filled.
* The GDS, the netlist and the three SPEF files are equal (sha256) to the database's files that they were copied from.
* The scan chain file holds chains 0 to 7 from ``scan_in[n]`` to ``scan_out[n]`` on ``clk`` or ``hclk``, each with as
  many flops as its length, every flop is a scan flop of the netlist under the listed master and appears once, and
  the lengths add up to the number of scan flops in the netlist.

The package check then runs ``scripts/check_handoff.py`` on the LEF, the three models, the package's netlist and the
database's DEF. That check fails unless all of the following hold:

* Every port bit of the netlist is a LEF pin and a pin of every model, with the same direction, and neither view has
  another signal pin.
* The LEF has the macro ``dundalk_kpr`` of class BLOCK, with the bounding box of the DIEAREA as its SIZE, and with a
  VDD pin of USE POWER and a VSS pin of USE GROUND on TopMetal1. Its OVERLAP rectangles cover exactly the DIEAREA, no
  obstruction lies outside the DIEAREA, and nothing is on TopMetal2.
* Each model is the library ``dundalk_kpr_<corner>`` with the cell ``dundalk_kpr`` and timing arcs relative to
  ``clk``.
* Every clock-to-output arc, interpolated at 15 fF, is faster at the fast corner than at the typical corner and
  faster at the typical corner than at the slow corner, for the rising and the falling output.

A file that is missing or cannot be read in full fails either check. ``make handoff`` and ``make handoff-eco`` first
run ``make handoff-selftest``, which shows that the view check passes on the small views in ``tests/cases/handoff``
and rejects both a LEF without the pin of ``kp_data[1]`` and a fast model with the slow corner's delays. They then run
``make package-selftest``, which shows that the package check passes on the small package in
``tests/cases/package/good`` and rejects it once with one wrong sha256 in its manifest and once without
``dundalk_kpr_fast.spef``, each with that error alone. The checks do not read the GDS, the SPEF and the SDC files
beyond their hashes and do not compare pin positions with the DEF. They do not compare the models' arcs with a timing
run of the whole block, which ``make output-spread`` does.


Revision A1
===========

Revision A1 changes three registers of the AHB-Lite slave by a metal-only ECO on the kit-update layout of A0. Its
ports, pins, outline, placement, constraints and scan chains are those of the ECO database, so a chip that
has integrated the ECO package takes A1 by exchanging the package. ``make handoff-a1`` builds A1's package in
``build/dundalk_kpr_a1/handoff/`` from ``build/dundalk_kpr_a1/final.odb`` in the same way as the ECO package, with
the updated cell libraries and A1's extraction, checks it, and writes the port timing compare below
(``build/dundalk_kpr_a1/port_timing.txt``, ``make port-timing``).

==============  ==========================================  ==========================================
Register        A0 (releases 1.1 to 1.3)                    A1
==============  ==========================================  ==========================================
ID              ``0x4B505231``                              ``0x4B505232``
KEYPOINTS       keypoints written to the output FIFO        keypoints transferred on the keypoint port
STATUS[4]       reads 0                                     ``kp_valid`` through a two-flop ``hclk``
                                                            synchronizer, 0 while STATUS[3] is 1
==============  ==========================================  ==========================================

The interface specification gives both read latencies. With ``kp_ready`` held low, KEYPOINTS stays where it is in
A1, while in A0 it runs ahead of the keypoint port as the output FIFO fills. Software that must tell the revisions
apart reads ID.

Masks
-----

Release 1.3 changes the RTL of A0, so every mask of A0 and A1 differs from release 1.2's, and a part made with the
masks of release 1.2 keeps the two faults of the AHB crossings that release 1.3 mends (``doc/design_review.rst``,
rows X1 and X2), although its ID reads the same. Within release 1.3, A1 changes Metal1, Via1, Metal2, Via2 and Metal3
alone, so a chip that has the masks of A0 needs five new reticles for A1. In run r50 the layer compare of A1's GDS
with the ECO GDS found changed shapes on these five layers only (45, 45, 699, 401 and 580), and the sign-off's
frozen check found the base layers, Via3 to TopMetal1, the placement, the pins and the ports unchanged. The change
uses 12 of the 1,560 spare cells and reroutes 38 nets.

Timing at the ports
-------------------

A1 moves the port timing by at most a few picoseconds, except on the AHB inputs that feed the new register decode
and on ``kp_valid``, which the new synchronizer loads. The largest changes of r50's packages
(``build/dundalk_kpr_a1/port_timing.txt``), as setup or hold constraints of an input against the rising edge of its
clock and as clock-to-output delays at 15 fF, in ns:

===========  =====  ======================  ================  ================  ================
Ports        Clock  Arc                     Slow              Typical           Fast
===========  =====  ======================  ================  ================  ================
``haddr``    hclk   setup                   1.498 to 1.875    0.877 to 1.070    0.524 to 0.627
``hwdata``   hclk   setup                   1.033 to 1.243    0.603 to 0.709    0.350 to 0.415
``hresetn``  hclk   setup                   0.622 to 0.698    0.380 to 0.426    0.236 to 0.263
``haddr``    hclk   hold                    -0.020 to -0.030  0.006 to -0.008   0.022 to 0.014
``kp_valid`` clk    clock-to-output rise    3.175 to 3.190    1.983 to 1.993    1.318 to 1.324
``kp_ready`` clk    setup                   1.028 to 1.020    0.529 to 0.522    0.234 to 0.230
===========  =====  ======================  ================  ================  ================

The falling ``kp_valid`` moves by up to 1 ps less than the rising one. Every other arc and both clocks' insertion
delays change by less than 6 ps. The AHB setup constraints stay far below the 8.92 ns that the block keeps of the
``hclk`` period, and that of ``kp_ready`` below the 3.88 ns of the keypoint port (see the specification, "Clocks
and modes"). Inside the block, A1 gives 0.008 ns of setup slack back at the slow corner (+0.161 ns on the ECO
database, +0.168 ns on A1's, on ``kp_ready`` into an output FIFO clock gate), because the rerouted nets beside the
path lower the load on one of its nets (58.7 to 57.6 fF), and changes hold slack by less than 1 ps.
