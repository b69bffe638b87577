==================================================
r36: order of the macro pin buffers on a rebuild
==================================================

r31, r32 and r33 (commit 88f96a9) gave equal netlists and DEFs, but r34 (7e1442a) and r35 (8ce63b0) named three
buffers on SRAM read-data nets in a different order from r33. No script of the stages up to routing changed between
these commits, and a clean build of 8ce63b0 elsewhere gave r35's database again. r36 finds the cause, fixes it in the
flow and rebuilds the route stage of the fixed commit.

First stage that differs
========================

The stamp files (``*.inputs``) of every stage through ``8_route`` are equal in r33 and r35, so each stage read the
same scripts, constraints and tool versions. The databases of r33, r34 and r35 are equal byte for byte through
``8_first_route.odb``, the database written after detailed routing and before the post-route repair of
``flow/fix.tcl``. ``8_route.odb`` is the first to differ. A listing of every instance (name, master, location) and
every net (name and pins) from both ``8_route.odb`` files differs in three instances and the six nets at their pins.
The three ``sg13g2_buf_4`` cells that the first repair round put beside SRAM outputs have the same places and nets,
under permuted names:

.. list-table::
   :header-rows: 1

   * - SRAM output
     - r33 (88f96a9)
     - r34, r35 (7e1442a, 8ce63b0)
     - r36 (fixed)
   * - ``g_bank[1].u_bank.u_sram.u_macro/A_DOUT[43]``
     - ``fix_pin_buffer_1_31968``
     - ``fix_pin_buffer_1_31969``
     - ``fix_pin_buffer_1_31968``
   * - ``g_bank[2].u_bank.u_sram.u_macro/A_DOUT[11]``
     - ``fix_pin_buffer_1_31970``
     - ``fix_pin_buffer_1_31968``
     - ``fix_pin_buffer_1_31969``
   * - ``g_bank[7].u_bank.u_sram.u_macro/A_DOUT[53]``
     - ``fix_pin_buffer_1_31969``
     - ``fix_pin_buffer_1_31970``
     - ``fix_pin_buffer_1_31970``

Each buffer drives the net of the same number less five (``fix_pin_buffer_1_31968`` drives ``net31963``). The
detailed router of the same round then took the new cells in another order, so ``final.def`` of r33 and r35 also
differ in the routes of a few nets near them (1,804 lines of ``diff``).

Cause
=====

The buffers are added by ``kpr_buffer_macro_pins`` in ``flow/macro_pins.tcl``, which ``flow/fix.tcl`` and
``eco/eco.tcl`` call, and each takes the next number of the resizer in the order of the list that
``kpr_limit_pin_misses`` returns. That proc ended in ``lsort -unique $pins``, where the pins are OpenSTA handles such
as ``_a11f13dc52560000_p_Pin``. A handle is the address of the pin in memory, written byte by byte from the lowest,
so the sort follows the low bytes of three heap addresses. These depend on what the session allocated before it read
the database, the environment among it. The route sessions of r34 and r35 started from other folders than r33's and
with make's command-line variables (``SIGNOFF_FLAGS``, ``RUN``), which make passes to every command in
``MAKEFLAGS``.

A session that starts as ``flow/route.tcl`` does and reads r35's ``7_cts.odb``, run with an extra environment
variable of 0 to 600 bytes in steps of 8, puts the three pins in exactly the two orders of the table: bank 2, 1, 7
(r35) for 52 sizes and bank 1, 7, 2 (r33) for 24. Eight bytes are enough to change it (8 bytes give r35's order,
16 bytes r33's).

Fix
===

``kpr_limit_pin_misses`` now keeps the pins in a dictionary by full name and returns them sorted by name (commit
3ddd06d), so the buffers beside macro pins and beside cell outputs (``kpr_buffer_driver_pins``) are numbered by name
in the route stage and in the ECO. A like session on ``7_cts.odb``, with placement parasitics, finds 16 macro pins
within the margin (``g_bank[2]`` ``A_DOUT[11]`` and 15 BIST inputs of ``g_bank[4]``). Over 11 environment sizes from 0
to 496 bytes it returned them in 8 different orders at 8ce63b0 and in one order after the fix, the same set each time.

The other sorts and loops of the flow's scripts were read for the same fault. They sort names or coordinates
(``eco/eco.tcl`` sorts ``instance/pin`` names, ``eco/frozen_except.tcl`` cell names), or walk the database, whose
order does not depend on memory. ``all_registers`` returns clock pins in the order of the database (checked on
``7_cts.odb``), so the clock-sink buffers of ``flow/clock_sinks.tcl`` follow it. The load pins given to
``insert_buffer`` come in the net's own order (checked on 368 nets). The Python sets of ``flow/stitch.py`` and
``flow/floorplan.py`` are only tested for membership, so ``PYTHONHASHSEED`` reaches no result. The ECO still writes
its frozen exceptions from its final database.

Rebuild
=======

The route stage of commit 3ddd06d was run on a copy of r35's ``7_cts.odb``, as make runs it::

    BUILD_DIR=<folder> openroad -no_init -no_splash -exit flow/route.tcl

The build folder had a longer path than r35's (``det-build-second-folder/x`` under the cache folder) and the session
an extra environment variable of 16 bytes. It took 70 minutes. ``8_global_route.odb``, ``8_detailed_route.odb`` and
``8_first_route.odb`` are equal to r35's byte for byte, and the first route's SPEF differs only in its ``*DATE``
line. The repair rounds report what r35's did::

    post-route repair round 1 on 8_first_route: setup slow -0.124 ns, hold fast -0.016 ns, capacitance 1 pins, fanout 19 pins, macro pins within the margin of a limit 3 pins
    post-route repair round 1 put 3 buffers beside macro pins
    post-route repair round 1 changed 114 instances and 223 nets
    post-route repair round 2 changed 4 instances and 10 nets
    post-route repair round 3 on 8_fix2: no miss

The three buffers now take their numbers in the order of the pin names (last column of the table). ``write_verilog``
and ``write_def`` of the new ``8_route.odb`` differ from those of r35 in these names and in the routes of 81 of the
57,139 nets near the new cells, which the detailed router of the first round took in another order. The DEF holds no
date line, so nothing was stripped. Apart from these names, every instance has r35's master and place. The timing
report and the clock report of the stage equal r35's, the DRC and antenna reports are empty, and no file was left in
the working directory.

The step that adds the buffers was also run on its own in two folders: the build folder above with the extra variable,
and a folder with a shorter path without it. The session sets up as the route stage, reads r35's
``8_first_route.odb``, legalizes (no cell moved), routes globally, reads the first route's SPEF and calls
``kpr_buffer_macro_pins`` with the round-1 prefix. These sessions are scripts outside the repository. In both folders
the buffers got the names of the route stage above, ``fix_pin_buffer_1_31968`` on bank 1, ``31969`` on bank 2 and
``31970`` on bank 7. The list of 8ce63b0 was bank 7, 2, 1 in both. A session that reads ``8_first_route.odb`` gave
that order for all 151 environment sizes tried (0 to 6,000 bytes), unlike the route session, which reads ``7_cts.odb``
and builds the rest of the block in memory.

Not run: a second full route stage of the fixed commit from another folder, so the equality of two full rebuilds of
one commit through routing is shown only up to ``8_first_route.odb`` and, for the names, by the buffer step above.
The synthesis, placement and clock-tree stages were not rebuilt, because their inputs are unchanged and their
databases are equal in r33, r34 and r35. Neither the ECO nor the sign-off was run on the new database, and the
release 1.0 database stays that of r35.

Two builds of the release 1.1 commit
====================================

The release run r38 built commit cc198c3 from a clean checkout in ``/work/rel11`` with its build folder in
``/var/cache/dundalk-kpr/r38``, under ``make signoff SIGNOFF_FLAGS=--release RUN=r38``. At the same time a second
clean checkout of the same commit in ``/work/rel11-second-folder``, with its build folder in
``/var/cache/dundalk-kpr/r38-second-folder/build-of-the-same-commit`` and an extra environment variable, ran
``make route`` from synthesis. The two builds therefore differed in path lengths, in the environment and in the
variables that make passes on.

Every stage database from ``1_synth.odb`` to ``8_route.odb`` and every stamp file is equal in the two folders byte
for byte, as are ``5_place.def`` and the scan chain list. ``write_verilog`` and ``write_def`` of the two
``8_route.odb`` give equal files (7,636,744 and 66,094,497 bytes, 57,672 components), and the three extracted SPEF
files differ only in their ``*DATE`` lines. The second build stopped after routing, so the final database, the GDS
and the ECO were built once, in r38.
