=================================================
r20: the late kit update on the r17 database (trial, stopped)
=================================================

The ECO script (``eco/eco.tcl``) and the kit update (``eco/kit_update.py``) of commit b188c6a, with the router
limited to 6 threads, ran on the r17 final database (the r15 flow from a clean checkout). It was a trial of the
scripts, not the ECO of the frozen design, which the flow after r16 has changed.

* Kit update: the seven banned cells marked ``dont_use`` in each standard-cell view and removed from the cell LEF,
  and Metal1 to Metal5 capacitance times 1.1 in the technology LEF, the extraction rules and the RC settings.
* The frozen layout under the updated kit: setup -1.262 ns (TNS -46.6 ns) at the slow corner, hold -0.026 ns
  slow and -0.072 ns fast, against -0.736 ns and -0.076 ns at r17's sign-off.
* Swaps: 8,477 ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, 5,333 ``sg13g2_buf_1`` to ``sg13g2_buf_2`` and
  1,371 ``sg13g2_dlygate4sd3_1`` to ``sg13g2_buf_2``. Setup then read -0.869 ns (TNS -4.9 ns), hold -0.425 ns
  slow and -0.245 ns fast, because the delay cells had become buffers.
* Repair: 328 buffers for 72 slew, 36 fanout and 254 capacitance violations; 32 cells upsized for setup
  (+0.133 ns on the repair's estimate, short of its 0.15 ns margin); 1,362 hold buffers for 612 endpoints.
* 16,925 instances changed and 32,211 nets touched. Since a router started in a new session takes every net up
  again (r16), every signal and clock wire was removed and the block routed again from the guides: 0 violations
  after 28 iterations.

The first antenna round then found 248 nets over the ratio and inserted 469 diodes, and the router refused the
changed guides at once: ``[ERROR DRT-0352] Input route guides are congested``, as in r14, because the script's
``repair_antennas`` lacked ``-allow_congestion``. The script wrote no database after the detailed route, so the
run ended there. ``eco/eco.tcl`` now saves the detailed route and repairs antennas with ``-allow_congestion``.
The ECO of the frozen design and its sign-off (``make signoff-eco``) have not run.
