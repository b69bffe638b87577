=========================================
r09: TopMetal1 signals and Metal5 headroom
=========================================

The r08 placement still overflowed by 55,481 at global route. Its congestion report was split by region, and the
bank slices were located against their channels. Every trial below routes the same placement (commit a7ed010,
ideal clocks, placement parasitics) with two congestion iterations, unless the table says otherwise.

Only about half of the slice cells stand in their own channel. The slices of banks 6, 7 and 9 lie entirely in the
hub or the bands::

    bank  0  1  2  3  4  5  6  7  8  9
    cells in the channel  427 357 381 25 284 87 0 0 33 0   (of 648 each)

The global placer puts them where their hub connections pull, so the macro-side nets cross the strips. Over a
strip only Metal5 runs east-west and nothing runs north-south, because the signal layers stopped at Metal5 and
TopMetal1 carried only supply straps. The horizontal overflow that remained after TopMetal1 was opened also lay in
the first 22 um of every 60 um strap period, exactly under the straps, where the via stacks onto the macros'
Metal4 stripes leave each Metal5 gcell about half its tracks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Signal layers
     - Adjustments M2 / M3 / M4 / M5 / TM1
     - Overflow
   * - r08 settings
     - Metal2 to Metal5
     - 0.65 / 0.5 / 0.15 / 0.15 / -
     - 55,481
   * - lower adjustments
     - Metal2 to Metal5
     - 0.3 / 0.3 / 0.15 / 0.15 / -
     - 36,670
   * - slices moved into their channels after placement
     - Metal2 to Metal5
     - 0.65 / 0.5 / 0.15 / 0.15 / -
     - 189,423
   * - slices moved, TopMetal1 open
     - Metal2 to TopMetal1
     - 0.65 / 0.5 / 0.15 / 0.15 / 0.15
     - 82,108
   * - TopMetal1 open
     - Metal2 to TopMetal1
     - 0.65 / 0.5 / 0.15 / 0.15 / 0.15
     - 2,185
   * - as above, 20 congestion iterations
     - Metal2 to TopMetal1
     - 0.65 / 0.5 / 0.15 / 0.15 / 0.15
     - 3,165
   * - TopMetal1 open, lower adjustments
     - Metal2 to TopMetal1
     - 0.4 / 0.3 / 0.15 / 0.15 / 0.15
     - 840
   * - as above, 20 congestion iterations
     - Metal2 to TopMetal1
     - 0.4 / 0.3 / 0.15 / 0.15 / 0.15
     - 1,559
   * - single-cut via stacks onto the macros
     - Metal2 to TopMetal1
     - 0.4 / 0.3 / 0.15 / 0.15 / 0.15
     - 211
   * - no adjustment on Metal4 and Metal5
     - Metal2 to TopMetal1
     - 0.4 / 0.3 / 0 / 0 / 0.15
     - 84

Moving the slices into their channels made routing far worse, because each channel then has to carry every
slice-to-hub net north-south past the macro pins. The slices are therefore left where the placer puts them.

The flow now routes signals on Metal2 to TopMetal1, which the specification allows, and TopMetal2 stays free for
the chip grid. The adjustments are 0.4, 0.3, 0, 0 and 0.15. The via stacks from the TopMetal1 straps onto the
macros use a single cut (``add_pdn_connect -max_rows 1 -max_columns 1``), and ``check_power_grid`` still finds
every VDD and VSS shape connected. More congestion iterations left more overflow in both pairs of trials, so the
flow runs two and hands the few remaining edges to the detailed router (``-allow_congestion``).

Not run in this record: the clock tree, detailed routing and IR drop with single-cut macro vias. The full flow with
these settings is recorded in the next run.
