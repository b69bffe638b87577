=================================================
r33 ECO: frozen exceptions narrowed to the change
=================================================

The ECO of the late kit update starts from the frozen database, and its sign-off configuration
(``signoff/dundalk_kpr_eco.toml``) compares the ECO database with that start in the frozen check. The check allows
resizes and new buffers under its logic item, and applies the configuration's list of exceptions to placement, so the
list must name every start cell that the ECO moves. Its ``listed`` item fails on a name that matches no moved cell.

Up to r33 the list was ``*$_*``, ``_*_`` and ``hold*``. On r33's databases ``_*_`` matches every gate that synthesis
named, 33,402 cells, of which the ECO moved two. The list therefore left placement unjudged for 33,400 gates that
the ECO does not touch.

What the ECO changed
====================

r33's frozen database (``build/dundalk_kpr/final.odb``) was compared with its ECO database
(``build/dundalk_kpr_eco/final.odb``) in ``openroad -python``, cell by cell with fillers left out, and the routes of
the two ``final.def`` files net by net. Every moved cell also has a new master, and no cell kept its master and
moved.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2`` (names with ``$_``), moved
     - 4,071
   * - ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, in place
     - 4,337
   * - ``sg13g2_dlygate4sd3_1`` to ``sg13g2_buf_2`` (``hold*``), moved
     - 563
   * - ``sg13g2_dlygate4sd3_1`` to ``sg13g2_buf_2``, in place
     - 781
   * - ``_45553_``, ``sg13g2_nand2_1`` to ``sg13g2_nand2_2``, moved
     - 1
   * - ``_57852_``, ``sg13g2_nor3_1`` to ``sg13g2_nor3_2``, moved one row down
     - 1
   * - ``place25420``, ``sg13g2_buf_2`` to ``sg13g2_buf_4``, in place
     - 1
   * - added hold buffers (``hold*``)
     - 1,697
   * - added by repair of slew, capacitance and fanout (``wire*``, ``fanout*``, ``max*``)
     - 40
   * - added by setup repair (``rebuffer*``)
     - 4
   * - added beside macro pins (``eco_pin_buffer_1_*``)
     - 3
   * - added antenna diodes (``ANTENNA*``)
     - 119
   * - removed
     - 0

The three gates were resized by the setup repair of the first ECO round (``Resized 3 instances: 3 up``). The table
below sets the ECO log's own counts beside the frozen check's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO log
     - Frozen check
   * - cells_added
     - 1,661 hold buffers (RSZ-0032: 1,622, 37, 2), 40 and 4 repair buffers, 3 macro pin buffers, 119 diodes
       (GRT-0015)
     - 1,744
   * - cells_removed
     - none reported
     - 0
   * - cells_resized
     - 8,408 flops and 1,344 delay cells swapped, 3 gates resized (RSZ-0051)
     - 9,755
   * - cells_moved
     - not reported
     - 4,636
   * - nets_rerouted
     - 20,994, 200 and 9 nets touched, the wires of 57,105 nets routed again
     - 40,267

The check's 1,744 added cells are the buffers alone, since 1,863 cells were added with the 119 diodes. The log's
hold repair reports 36 fewer buffers than the database holds: 72 hold buffers were added in round 1, where RSZ-0032
reports 37, and 3 in round 2, where it reports 2. The script's own per-round counts agree with the database
(``eco repair round 1 changed 97 instances``: 15, 4, 72 and 3 buffers and the 3 resized gates). The cause of the
difference in RSZ-0032 was not looked into. The 4,636 moved cells are the 4,071 flops, the 563 delay cells and the two
gates. The script routes every signal net again, and 38,525 of the 57,139 start nets got other wires, which with the
1,744 nets of the new buffers gives 40,269. The check counts 2 fewer, and the difference was not looked into.

The new list
============

.. list-table::
   :header-rows: 1

   * - Pattern
     - Start cells
     - Moved
     - Resized in place
     - Unchanged
   * - ``*$_*`` (old)
     - 9,824
     - 4,071
     - 4,337
     - 1,416
   * - ``_*_`` (old)
     - 33,402
     - 2
     - 0
     - 33,400
   * - ``*$_*_``
     - 8,503
     - 4,071
     - 4,337
     - 95
   * - ``hold*``
     - 1,344
     - 563
     - 781
     - 0
   * - ``_45553_``, ``_57852_``
     - 2
     - 2
     - 0
     - 0

``hold*`` matches the 1,344 delay cells of the frozen database, all converted, and the 1,697 new hold buffers, so it
stays as it was. ``*$_*`` also matched 1,317 ``sg13g2_tiehi`` and 4 ``sg13g2_tielo`` cells, which hold the
constant inputs of registers and are named after them with a number at the end
(``address_q\[0\]$_DFFE_PP__1444``). Ending the pattern in ``_`` leaves them out. It still matches 95 scan flops that
are ``sg13g2_sdfrbpq_2`` in the frozen database and stay as they are. The timing repair of the placement stage
upsized 94 of them and the route stage one more. They are named like the swapped flops, so no pattern separates
them. The resized gates are named one by one in place of ``_*_``. The ECO now writes them to ``resized.txt`` in its
build folder and prints them in its log (commit fe5a114). A first list that also named ``place25420`` failed, because
that gate was resized in place::

    fail listed: 1 frozen.except names that match no change: place25420

So the list holds only the gates that legalization moved. No pattern can tell the moved flops and delay cells from
those resized in place. Those resized in place are allowed by the logic item and are not judged by the list.

Check runs
==========

``signoff run signoff/dundalk_kpr_eco.toml --only frozen --out build/signoff/frozen_h3`` on r33's databases, with
``except = ["*$_*_", "hold*", "_45553_", "_57852_"]``::

    PASS  frozen       8 of 8 items passed, 65 s
            note: placement: frozen.except allows 4636 changes

All eight items (ports, logic, clock_tree, outline, pins, pin_order, placement, listed) report 0 changes, and the
figures are those above. With ``_57852_`` taken from the list, placement fails on that gate::

    fail placement: 1 changes: _57852_ (was 1044.96 1186.92 MX, is 1044.96 1179.36 MX)
            note: placement: frozen.except allows 4635 changes

The whole ECO sign-off was not run again with the new list.

ECO rerun
=========

``make eco`` ran the ECO again at commit fe5a114 on r33's frozen database, in the same build folder and with the same
kit copy, in 60 minutes. Its rounds are those of r33, and its new lines give the same three gates as the comparison
above::

    eco repair round 3: no miss
    eco swapped 8408 start cells sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2 in the final database
    eco swapped 1344 start cells sg13g2_dlygate4sd3_1 to sg13g2_buf_2 in the final database
    eco removed 0 start cells and resized 3 others: _45553_ _57852_ place25420
    no banned cell remains

``final.v`` and ``final.def`` equal those of r33's ECO (MD5 ``cde17dd810fac888b7e622e76c17d7ef`` and
``19d64834a282e8ba6fec6fdc6a4e282b``), so the new lines changed no result. The frozen check with the new list passes
on the rerun's database as well, with the same 4,636 moved cells. When a later ECO resizes other gates, the names in
``resized.txt`` whose cells moved (the check's placement item names them) must replace the two named here.
