====================================================
r21: the late kit update on the r19 database (ECO, not closed)
====================================================

Commit fd0ad36 ran the kit update (``eco/kit_update.py``) and the ECO script (``eco/eco.tcl``) on the r19 final
database, with the recipe of ``make eco`` run by hand so that the r19 build folder was not touched, then
``python3 flow/stream.py`` and ``flow/picture.py`` on the ECO database. Wall time 2 h 4 min.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS, slow (ns)
     - Hold WNS slow / fast (ns)
   * - r19 database under the updated kit
     - -0.917 / -5.717
     - met / met
   * - after the swaps: 8,459 ``sg13g2_sdfrbpq_1`` and 5,371 ``sg13g2_buf_1`` to their drive-2 twins, 1,355
       ``sg13g2_dlygate4sd3_1`` to ``sg13g2_buf_2``
     - -0.140 / -0.439
     - -0.533 / -0.288
   * - after the repair on the frozen wires (52 buffers for 25 slew, 2 fanout and 77 capacitance violations; 30
       cells upsized and 28 pin swaps, +0.111 ns on the repair's estimate; 1,989 hold buffers for 919 endpoints)
     - not measured before routing
     - not measured before routing
   * - after routing every net again and the antenna rounds (extracted)
     - -1.671 / -66.364
     - -0.363 / -0.357

17,261 instances changed and 32,539 nets were touched. Since a router started in a new session takes every net up
again (r16), all 65,674 signal and clock wires were removed and routed again from the guides: 0 violations after 23
iterations. Four antenna rounds (209, 24, 4 and 2 nets; 430, 30, 17 and 2 diodes, with ``-allow_congestion``) left
none. ``eco/check_banned.tcl`` finds no banned cell in the ECO database, and the GDS was written.

The ECO does not close. The routed block misses setup by 1.671 ns and hold by 0.363 ns, and the flow's report
counts 116 pins over their slew limit (worst 3.98 ns against 2.51 ns) and 29 over their capacitance limit. The
worst path runs from ``u_loader.write_data_q[20]`` to ``g_bank[0].u_bank.write_data_q[20]`` through two
``sg13g2_buf_2`` fanout buffers, swapped from drive 1, that take 1.80 and 2.52 ns on wires that the new route made
longer than the repair's estimate. Routing the whole block again threw away the wires that the repair was judged
on, as the r11 repair did. What the ECO needs is the route stage's way: the repair in the session whose router has
the block routed, or a repair after this reroute on its extraction with only the changed nets routed again in that
session.

``signoff run signoff/dundalk_kpr_eco.toml`` then judged this database (``build/signoff/dundalk_kpr_eco``). Before
its DRC step finished, 22 checks had passed (lock, design, size, bench, antenna, placement, crossings, equiv,
grid, macros, coverage, parasitics, corners, mutants, constrained, exceptions, sdc, gatesim, power, routing, ir and
lvs) and these had failed:

* slack: setup -1.671 ns at the slow corner on 141 of 17,944 endpoints; hold -0.363 ns slow and -0.357 ns fast,
  from ``u_issue.read_row_second_q[5]`` into the scan input of ``g_bank[3].u_bank.row_second_q[0]``;
* electrical: 116 pins over the slew limit and 27 over the capacitance limit at the slow corner, SRAM data inputs
  up to 1.195 ns against 0.476 ns at the typical corner, and an SRAM output at 218 fF against 64 fF at the fast
  corner;
* clocks: clock-pin slew 346 ps at the typical corner on 39 register clock pins;
* frozen: 139 placement changes outside the listed names (the ECO's legalization moved port buffers
  ``input*``), and two listed names that match no change (``max_cap*``, ``load_slew*``);
* structure: the ECO configuration lacks the ``[[allow]]`` entries of the main one for the unread inputs and the
  constant outputs;
* rtl: the 41 registers of the main run's pending row.

DRC then passed with 0 markers, and goals passed. Verdict ``SIGNOFF FAIL``: 24 checks passed; rtl, structure,
frozen, slack, clocks, electrical and record failed (record because the ECO has no recorded figures yet). The ECO
configuration has no pending list of its own, so every miss reads as a failure. The ECO is open.


``runs/r21_eco_layout.png`` is the ECO database.
