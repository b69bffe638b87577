========================================================
r31 and r33's ECO: the kit's extra DRC rules and density
========================================================

The sign-off configuration leaves out the kit's extra DRC rules, as a release of a block of this size does, and its
density rules. Both were run on the GDS of r31 with ``make drc-extra``, which gives ``signoff run --only drc`` a
run-time copy of the configuration with ``extra_rules = true`` and ``density = true``. r33's ``final.def`` equals
r31's, so the results hold for r33 too. The same target with ``DRC_EXTRA_CONFIG=dundalk_kpr_eco`` then ran on the
GDS of r33's ECO (the late kit update), which equals r32's ECO.

Extra rules
===========

All of them pass. The deck item reads::

    pass deck ran 862 KLayout rules, density; markers in build/signoff/drc_extra/drc

and no rule outside the density rules has a marker, on r31's GDS and on the ECO's. An earlier run on r31's GDS with
the extra rules alone found no marker either (1,911 s). The runs with density took 1,817 s (r31) and 1,761 s (ECO).
The target writes to ``build/signoff/drc_extra_CONFIG``; the first run on r31's GDS, before the target took a
configuration's name, wrote to ``build/signoff/drc_extra``.

Density
=======

The block carries filler cells and no metal or Activ fill, so each density rule fails::

    FAIL  drc          3 of 17 items passed, 1817 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1516.56, 1014.93) in dundalk_kpr
            fail rule/AFil.g2: 14 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.'
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1516.56, 1014.93) in dundalk_kpr
            fail rule/M1Fil.h: 18 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

and the same for Metal2 to Metal5 (``.j``, ``Fil.h``), TopMetal1 and TopMetal2 (``.c``). The deck measures the
global density over the bounding box (6,156,809 um2, the notch included):

========== ========= ========= ===========
Layer      r31       r33 ECO   Minimum
========== ========= ========= ===========
Activ      24.96%    25.05%    35%
Metal1     20.57%    20.65%    35%
Metal2     13.83%    13.58%    35%
Metal3     15.90%    15.69%    35%
Metal4     14.77%    15.16%    35%
Metal5      4.33%     4.79%    35%
TopMetal1  12.63%    12.99%    25%
TopMetal2   0.00%     0.00%    25%
========== ========= ========= ===========

The ECO's GDS fails the same rules, with one more 800 um window on Metal2 and on Metal3 (29 and 28).

The block has no TopMetal2 of its own, so TM2.c can only be met by the chip. The fill of every layer is left to the
chip, as ``doc/integration.rst`` states; the extraction of r31 and its sign-off include no fill.
