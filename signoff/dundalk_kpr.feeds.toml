# written by scripts/feed_points.py from the block's straps, so run it again after a grid change
[power.sources]
VDD = [
  ["TopMetal1", 30.080, 111.340],
  ["TopMetal1", 30.080, 311.340],
  ["TopMetal1", 30.080, 511.340],
  ["TopMetal1", 30.080, 711.340],
  ["TopMetal1", 30.080, 911.340],
  ["TopMetal1", 30.080, 1111.340],
  ["TopMetal1", 30.080, 1311.340],
  ["TopMetal1", 30.080, 1511.340],
  ["TopMetal1", 30.080, 1711.340],
  ["TopMetal1", 30.080, 1911.340],
  ["TopMetal1", 90.080, 111.340],
  ["TopMetal1", 90.080, 311.340],
  ["TopMetal1", 90.080, 511.340],
  ["TopMetal1", 90.080, 711.340],
  ["TopMetal1", 90.080, 911.340],
  ["TopMetal1", 90.080, 1111.340],
  ["TopMetal1", 90.080, 1311.340],
  ["TopMetal1", 90.080, 1511.340],
  ["TopMetal1", 90.080, 1711.340],
  ["TopMetal1", 90.080, 1911.340],
  ["TopMetal1", 150.080, 111.340],
  ["TopMetal1", 150.080, 311.340],
  ["TopMetal1", 150.080, 511.340],
  ["TopMetal1", 150.080, 711.340],
  ["TopMetal1", 150.080, 911.340],
  ["TopMetal1", 150.080, 1111.340],
  ["TopMetal1", 150.080, 1311.340],
  ["TopMetal1", 150.080, 1511.340],
  ["TopMetal1", 150.080, 1711.340],
  ["TopMetal1", 150.080, 1911.340],
  ["TopMetal1", 210.080, 111.340],
  ["TopMetal1", 210.080, 311.340],
  ["TopMetal1", 210.080, 511.340],
  ["TopMetal1", 210.080, 711.340],
  ["TopMetal1", 210.080, 911.340],
  ["TopMetal1", 210.080, 1111.340],
  ["TopMetal1", 210.080, 1311.340],
  ["TopMetal1", 210.080, 1511.340],
  ["TopMetal1", 210.080, 1711.340],
  ["TopMetal1", 210.080, 1911.340],
  ["TopMetal1", 270.080, 111.340],
  ["TopMetal1", 270.080, 311.340],
  ["TopMetal1", 270.080, 511.340],
  ["TopMetal1", 270.080, 711.340],
  ["TopMetal1", 270.080, 911.340],
  ["TopMetal1", 270.080, 1111.340],
  ["TopMetal1", 270.080, 1311.340],
  ["TopMetal1", 270.080, 1511.340],
  ["TopMetal1", 270.080, 1711.340],
  ["TopMetal1", 270.080, 1911.340],
  ["TopMetal1", 330.080, 111.340],
  ["TopMetal1", 330.080, 311.340],
  ["TopMetal1", 330.080, 511.340],
  ["TopMetal1", 330.080, 711.340],
  ["TopMetal1", 330.080, 911.340],
  ["TopMetal1", 330.080, 1111.340],
  ["TopMetal1", 330.080, 1311.340],
  ["TopMetal1", 330.080, 1511.340],
  ["TopMetal1", 330.080, 1711.340],
  ["TopMetal1", 330.080, 1911.340],
  ["TopMetal1", 390.080, 111.340],
  ["TopMetal1", 390.080, 311.340],
  ["TopMetal1", 390.080, 511.340],
  ["TopMetal1", 390.080, 711.340],
  ["TopMetal1", 390.080, 911.340],
  ["TopMetal1", 390.080, 1111.340],
  ["TopMetal1", 390.080, 1311.340],
  ["TopMetal1", 390.080, 1511.340],
  ["TopMetal1", 390.080, 1711.340],
  ["TopMetal1", 390.080, 1911.340],
  ["TopMetal1", 450.080, 111.340],
  ["TopMetal1", 450.080, 311.340],
  ["TopMetal1", 450.080, 511.340],
  ["TopMetal1", 450.080, 711.340],
  ["TopMetal1", 450.080, 911.340],
  ["TopMetal1", 450.080, 1111.340],
  ["TopMetal1", 450.080, 1311.340],
  ["TopMetal1", 450.080, 1511.340],
  ["TopMetal1", 450.080, 1711.340],
  ["TopMetal1", 450.080, 1911.340],
  ["TopMetal1", 510.080, 111.340],
  ["TopMetal1", 510.080, 311.340],
  ["TopMetal1", 510.080, 511.340],
  ["TopMetal1", 510.080, 711.340],
  ["TopMetal1", 510.080, 911.340],
  ["TopMetal1", 510.080, 1111.340],
  ["TopMetal1", 510.080, 1311.340],
  ["TopMetal1", 510.080, 1511.340],
  ["TopMetal1", 510.080, 1711.340],
  ["TopMetal1", 510.080, 1911.340],
  ["TopMetal1", 570.080, 111.340],
  ["TopMetal1", 570.080, 311.340],
  ["TopMetal1", 570.080, 511.340],
  ["TopMetal1", 570.080, 711.340],
  ["TopMetal1", 570.080, 911.340],
  ["TopMetal1", 570.080, 1111.340],
  ["TopMetal1", 570.080, 1311.340],
  ["TopMetal1", 570.080, 1511.340],
  ["TopMetal1", 570.080, 1711.340],
  ["TopMetal1", 570.080, 1911.340],
  ["TopMetal1", 630.080, 111.340],
  ["TopMetal1", 630.080, 311.340],
  ["TopMetal1", 630.080, 511.340],
  ["TopMetal1", 630.080, 711.340],
  ["TopMetal1", 630.080, 911.340],
  ["TopMetal1", 630.080, 1111.340],
  ["TopMetal1", 630.080, 1311.340],
  ["TopMetal1", 630.080, 1511.340],
  ["TopMetal1", 630.080, 1711.340],
  ["TopMetal1", 630.080, 1911.340],
  ["TopMetal1", 690.080, 111.340],
  ["TopMetal1", 690.080, 311.340],
  ["TopMetal1", 690.080, 511.340],
  ["TopMetal1", 690.080, 711.340],
  ["TopMetal1", 690.080, 911.340],
  ["TopMetal1", 690.080, 1111.340],
  ["TopMetal1", 690.080, 1311.340],
  ["TopMetal1", 690.080, 1511.340],
  ["TopMetal1", 690.080, 1711.340],
  ["TopMetal1", 690.080, 1911.340],
  ["TopMetal1", 750.080, 111.340],
  ["TopMetal1", 750.080, 311.340],
  ["TopMetal1", 750.080, 511.340],
  ["TopMetal1", 750.080, 711.340],
  ["TopMetal1", 750.080, 911.340],
  ["TopMetal1", 750.080, 1111.340],
  ["TopMetal1", 750.080, 1311.340],
  ["TopMetal1", 750.080, 1511.340],
  ["TopMetal1", 750.080, 1711.340],
  ["TopMetal1", 750.080, 1911.340],
  ["TopMetal1", 810.080, 111.340],
  ["TopMetal1", 810.080, 311.340],
  ["TopMetal1", 810.080, 511.340],
  ["TopMetal1", 810.080, 711.340],
  ["TopMetal1", 810.080, 911.340],
  ["TopMetal1", 810.080, 1111.340],
  ["TopMetal1", 810.080, 1311.340],
  ["TopMetal1", 810.080, 1511.340],
  ["TopMetal1", 810.080, 1711.340],
  ["TopMetal1", 810.080, 1911.340],
  ["TopMetal1", 870.080, 111.340],
  ["TopMetal1", 870.080, 311.340],
  ["TopMetal1", 870.080, 511.340],
  ["TopMetal1", 870.080, 711.340],
  ["TopMetal1", 870.080, 911.340],
  ["TopMetal1", 870.080, 1111.340],
  ["TopMetal1", 870.080, 1311.340],
  ["TopMetal1", 870.080, 1511.340],
  ["TopMetal1", 870.080, 1711.340],
  ["TopMetal1", 870.080, 1911.340],
  ["TopMetal1", 930.080, 111.340],
  ["TopMetal1", 930.080, 311.340],
  ["TopMetal1", 930.080, 511.340],
  ["TopMetal1", 930.080, 711.340],
  ["TopMetal1", 930.080, 911.340],
  ["TopMetal1", 930.080, 1111.340],
  ["TopMetal1", 930.080, 1311.340],
  ["TopMetal1", 930.080, 1511.340],
  ["TopMetal1", 930.080, 1711.340],
  ["TopMetal1", 930.080, 1911.340],
  ["TopMetal1", 990.080, 111.340],
  ["TopMetal1", 990.080, 311.340],
  ["TopMetal1", 990.080, 511.340],
  ["TopMetal1", 990.080, 711.340],
  ["TopMetal1", 990.080, 911.340],
  ["TopMetal1", 990.080, 1111.340],
  ["TopMetal1", 990.080, 1311.340],
  ["TopMetal1", 990.080, 1511.340],
  ["TopMetal1", 990.080, 1711.340],
  ["TopMetal1", 990.080, 1911.340],
  ["TopMetal1", 1050.080, 111.340],
  ["TopMetal1", 1050.080, 311.340],
  ["TopMetal1", 1050.080, 511.340],
  ["TopMetal1", 1050.080, 711.340],
  ["TopMetal1", 1050.080, 911.340],
  ["TopMetal1", 1050.080, 1111.340],
  ["TopMetal1", 1050.080, 1311.340],
  ["TopMetal1", 1050.080, 1511.340],
  ["TopMetal1", 1050.080, 1711.340],
  ["TopMetal1", 1050.080, 1911.340],
  ["TopMetal1", 1110.080, 111.340],
  ["TopMetal1", 1110.080, 311.340],
  ["TopMetal1", 1110.080, 511.340],
  ["TopMetal1", 1110.080, 711.340],
  ["TopMetal1", 1110.080, 911.340],
  ["TopMetal1", 1110.080, 1111.340],
  ["TopMetal1", 1110.080, 1311.340],
  ["TopMetal1", 1110.080, 1511.340],
  ["TopMetal1", 1110.080, 1711.340],
  ["TopMetal1", 1110.080, 1911.340],
  ["TopMetal1", 1170.080, 111.340],
  ["TopMetal1", 1170.080, 311.340],
  ["TopMetal1", 1170.080, 511.340],
  ["TopMetal1", 1170.080, 711.340],
  ["TopMetal1", 1170.080, 911.340],
  ["TopMetal1", 1170.080, 1111.340],
  ["TopMetal1", 1170.080, 1311.340],
  ["TopMetal1", 1170.080, 1511.340],
  ["TopMetal1", 1170.080, 1711.340],
  ["TopMetal1", 1170.080, 1911.340],
  ["TopMetal1", 1230.080, 111.340],
  ["TopMetal1", 1230.080, 311.340],
  ["TopMetal1", 1230.080, 511.340],
  ["TopMetal1", 1230.080, 711.340],
  ["TopMetal1", 1230.080, 911.340],
  ["TopMetal1", 1230.080, 1111.340],
  ["TopMetal1", 1230.080, 1311.340],
  ["TopMetal1", 1230.080, 1511.340],
  ["TopMetal1", 1230.080, 1711.340],
  ["TopMetal1", 1230.080, 1911.340],
  ["TopMetal1", 1290.080, 111.340],
  ["TopMetal1", 1290.080, 311.340],
  ["TopMetal1", 1290.080, 511.340],
  ["TopMetal1", 1290.080, 711.340],
  ["TopMetal1", 1290.080, 911.340],
  ["TopMetal1", 1290.080, 1111.340],
  ["TopMetal1", 1290.080, 1311.340],
  ["TopMetal1", 1290.080, 1511.340],
  ["TopMetal1", 1290.080, 1711.340],
  ["TopMetal1", 1290.080, 1911.340],
  ["TopMetal1", 1350.080, 111.340],
  ["TopMetal1", 1350.080, 311.340],
  ["TopMetal1", 1350.080, 511.340],
  ["TopMetal1", 1350.080, 711.340],
  ["TopMetal1", 1350.080, 911.340],
  ["TopMetal1", 1350.080, 1111.340],
  ["TopMetal1", 1350.080, 1311.340],
  ["TopMetal1", 1350.080, 1511.340],
  ["TopMetal1", 1350.080, 1711.340],
  ["TopMetal1", 1350.080, 1911.340],
  ["TopMetal1", 1410.080, 111.340],
  ["TopMetal1", 1410.080, 311.340],
  ["TopMetal1", 1410.080, 511.340],
  ["TopMetal1", 1410.080, 711.340],
  ["TopMetal1", 1410.080, 911.340],
  ["TopMetal1", 1410.080, 1111.340],
  ["TopMetal1", 1410.080, 1311.340],
  ["TopMetal1", 1410.080, 1511.340],
  ["TopMetal1", 1410.080, 1711.340],
  ["TopMetal1", 1410.080, 1911.340],
  ["TopMetal1", 1470.080, 111.340],
  ["TopMetal1", 1470.080, 311.340],
  ["TopMetal1", 1470.080, 511.340],
  ["TopMetal1", 1470.080, 711.340],
  ["TopMetal1", 1470.080, 911.340],
  ["TopMetal1", 1470.080, 1111.340],
  ["TopMetal1", 1470.080, 1311.340],
  ["TopMetal1", 1470.080, 1511.340],
  ["TopMetal1", 1470.080, 1711.340],
  ["TopMetal1", 1470.080, 1911.340],
  ["TopMetal1", 1530.080, 111.340],
  ["TopMetal1", 1530.080, 311.340],
  ["TopMetal1", 1530.080, 511.340],
  ["TopMetal1", 1530.080, 711.340],
  ["TopMetal1", 1530.080, 911.340],
  ["TopMetal1", 1590.080, 111.340],
  ["TopMetal1", 1590.080, 311.340],
  ["TopMetal1", 1590.080, 511.340],
  ["TopMetal1", 1590.080, 711.340],
  ["TopMetal1", 1590.080, 911.340],
  ["TopMetal1", 1650.080, 111.340],
  ["TopMetal1", 1650.080, 311.340],
  ["TopMetal1", 1650.080, 511.340],
  ["TopMetal1", 1650.080, 711.340],
  ["TopMetal1", 1650.080, 911.340],
  ["TopMetal1", 1710.080, 111.340],
  ["TopMetal1", 1710.080, 311.340],
  ["TopMetal1", 1710.080, 511.340],
  ["TopMetal1", 1710.080, 711.340],
  ["TopMetal1", 1710.080, 911.340],
  ["TopMetal1", 1770.080, 111.340],
  ["TopMetal1", 1770.080, 311.340],
  ["TopMetal1", 1770.080, 511.340],
  ["TopMetal1", 1770.080, 711.340],
  ["TopMetal1", 1770.080, 911.340],
  ["TopMetal1", 1830.080, 111.340],
  ["TopMetal1", 1830.080, 311.340],
  ["TopMetal1", 1830.080, 511.340],
  ["TopMetal1", 1830.080, 711.340],
  ["TopMetal1", 1830.080, 911.340],
  ["TopMetal1", 1890.080, 111.340],
  ["TopMetal1", 1890.080, 311.340],
  ["TopMetal1", 1890.080, 511.340],
  ["TopMetal1", 1890.080, 711.340],
  ["TopMetal1", 1890.080, 911.340],
  ["TopMetal1", 1950.080, 111.340],
  ["TopMetal1", 1950.080, 311.340],
  ["TopMetal1", 1950.080, 511.340],
  ["TopMetal1", 1950.080, 711.340],
  ["TopMetal1", 1950.080, 911.340],
  ["TopMetal1", 2010.080, 111.340],
  ["TopMetal1", 2010.080, 311.340],
  ["TopMetal1", 2010.080, 511.340],
  ["TopMetal1", 2010.080, 711.340],
  ["TopMetal1", 2010.080, 911.340],
  ["TopMetal1", 2070.080, 111.340],
  ["TopMetal1", 2070.080, 311.340],
  ["TopMetal1", 2070.080, 511.340],
  ["TopMetal1", 2070.080, 711.340],
  ["TopMetal1", 2070.080, 911.340],
  ["TopMetal1", 2130.080, 111.340],
  ["TopMetal1", 2130.080, 311.340],
  ["TopMetal1", 2130.080, 511.340],
  ["TopMetal1", 2130.080, 711.340],
  ["TopMetal1", 2130.080, 911.340],
  ["TopMetal1", 2190.080, 111.340],
  ["TopMetal1", 2190.080, 311.340],
  ["TopMetal1", 2190.080, 511.340],
  ["TopMetal1", 2190.080, 711.340],
  ["TopMetal1", 2190.080, 911.340],
  ["TopMetal1", 2250.080, 111.340],
  ["TopMetal1", 2250.080, 311.340],
  ["TopMetal1", 2250.080, 511.340],
  ["TopMetal1", 2250.080, 711.340],
  ["TopMetal1", 2250.080, 911.340],
  ["TopMetal1", 2310.080, 111.340],
  ["TopMetal1", 2310.080, 311.340],
  ["TopMetal1", 2310.080, 511.340],
  ["TopMetal1", 2310.080, 711.340],
  ["TopMetal1", 2310.080, 911.340],
  ["TopMetal1", 2370.080, 111.340],
  ["TopMetal1", 2370.080, 311.340],
  ["TopMetal1", 2370.080, 511.340],
  ["TopMetal1", 2370.080, 711.340],
  ["TopMetal1", 2370.080, 911.340],
  ["TopMetal1", 2430.080, 111.340],
  ["TopMetal1", 2430.080, 311.340],
  ["TopMetal1", 2430.080, 511.340],
  ["TopMetal1", 2430.080, 711.340],
  ["TopMetal1", 2430.080, 911.340],
  ["TopMetal1", 2490.080, 111.340],
  ["TopMetal1", 2490.080, 311.340],
  ["TopMetal1", 2490.080, 511.340],
  ["TopMetal1", 2490.080, 711.340],
  ["TopMetal1", 2490.080, 911.340],
  ["TopMetal1", 2550.080, 111.340],
  ["TopMetal1", 2550.080, 311.340],
  ["TopMetal1", 2550.080, 511.340],
  ["TopMetal1", 2550.080, 711.340],
  ["TopMetal1", 2550.080, 911.340],
  ["TopMetal1", 2610.080, 111.340],
  ["TopMetal1", 2610.080, 311.340],
  ["TopMetal1", 2610.080, 511.340],
  ["TopMetal1", 2610.080, 711.340],
  ["TopMetal1", 2610.080, 911.340],
  ["TopMetal1", 2670.080, 111.340],
  ["TopMetal1", 2670.080, 311.340],
  ["TopMetal1", 2670.080, 511.340],
  ["TopMetal1", 2670.080, 711.340],
  ["TopMetal1", 2670.080, 911.340],
  ["TopMetal1", 2730.080, 111.340],
  ["TopMetal1", 2730.080, 311.340],
  ["TopMetal1", 2730.080, 511.340],
  ["TopMetal1", 2730.080, 711.340],
  ["TopMetal1", 2730.080, 911.340],
  ["TopMetal1", 2790.080, 111.340],
  ["TopMetal1", 2790.080, 311.340],
  ["TopMetal1", 2790.080, 511.340],
  ["TopMetal1", 2790.080, 711.340],
  ["TopMetal1", 2790.080, 911.340],
  ["TopMetal1", 2850.080, 111.340],
  ["TopMetal1", 2850.080, 311.340],
  ["TopMetal1", 2850.080, 511.340],
  ["TopMetal1", 2850.080, 711.340],
  ["TopMetal1", 2850.080, 911.340],
  ["TopMetal1", 2910.080, 111.340],
  ["TopMetal1", 2910.080, 311.340],
  ["TopMetal1", 2910.080, 511.340],
  ["TopMetal1", 2910.080, 711.340],
  ["TopMetal1", 2910.080, 911.340],
  ["TopMetal1", 2970.080, 111.340],
  ["TopMetal1", 2970.080, 311.340],
  ["TopMetal1", 2970.080, 511.340],
  ["TopMetal1", 2970.080, 711.340],
  ["TopMetal1", 2970.080, 911.340],
]
VSS = [
  ["TopMetal1", 20.080, 111.340],
  ["TopMetal1", 20.080, 311.340],
  ["TopMetal1", 20.080, 511.340],
  ["TopMetal1", 20.080, 711.340],
  ["TopMetal1", 20.080, 911.340],
  ["TopMetal1", 20.080, 1111.340],
  ["TopMetal1", 20.080, 1311.340],
  ["TopMetal1", 20.080, 1511.340],
  ["TopMetal1", 20.080, 1711.340],
  ["TopMetal1", 20.080, 1911.340],
  ["TopMetal1", 80.080, 111.340],
  ["TopMetal1", 80.080, 311.340],
  ["TopMetal1", 80.080, 511.340],
  ["TopMetal1", 80.080, 711.340],
  ["TopMetal1", 80.080, 911.340],
  ["TopMetal1", 80.080, 1111.340],
  ["TopMetal1", 80.080, 1311.340],
  ["TopMetal1", 80.080, 1511.340],
  ["TopMetal1", 80.080, 1711.340],
  ["TopMetal1", 80.080, 1911.340],
  ["TopMetal1", 140.080, 111.340],
  ["TopMetal1", 140.080, 311.340],
  ["TopMetal1", 140.080, 511.340],
  ["TopMetal1", 140.080, 711.340],
  ["TopMetal1", 140.080, 911.340],
  ["TopMetal1", 140.080, 1111.340],
  ["TopMetal1", 140.080, 1311.340],
  ["TopMetal1", 140.080, 1511.340],
  ["TopMetal1", 140.080, 1711.340],
  ["TopMetal1", 140.080, 1911.340],
  ["TopMetal1", 200.080, 111.340],
  ["TopMetal1", 200.080, 311.340],
  ["TopMetal1", 200.080, 511.340],
  ["TopMetal1", 200.080, 711.340],
  ["TopMetal1", 200.080, 911.340],
  ["TopMetal1", 200.080, 1111.340],
  ["TopMetal1", 200.080, 1311.340],
  ["TopMetal1", 200.080, 1511.340],
  ["TopMetal1", 200.080, 1711.340],
  ["TopMetal1", 200.080, 1911.340],
  ["TopMetal1", 260.080, 111.340],
  ["TopMetal1", 260.080, 311.340],
  ["TopMetal1", 260.080, 511.340],
  ["TopMetal1", 260.080, 711.340],
  ["TopMetal1", 260.080, 911.340],
  ["TopMetal1", 260.080, 1111.340],
  ["TopMetal1", 260.080, 1311.340],
  ["TopMetal1", 260.080, 1511.340],
  ["TopMetal1", 260.080, 1711.340],
  ["TopMetal1", 260.080, 1911.340],
  ["TopMetal1", 320.080, 111.340],
  ["TopMetal1", 320.080, 311.340],
  ["TopMetal1", 320.080, 511.340],
  ["TopMetal1", 320.080, 711.340],
  ["TopMetal1", 320.080, 911.340],
  ["TopMetal1", 320.080, 1111.340],
  ["TopMetal1", 320.080, 1311.340],
  ["TopMetal1", 320.080, 1511.340],
  ["TopMetal1", 320.080, 1711.340],
  ["TopMetal1", 320.080, 1911.340],
  ["TopMetal1", 380.080, 111.340],
  ["TopMetal1", 380.080, 311.340],
  ["TopMetal1", 380.080, 511.340],
  ["TopMetal1", 380.080, 711.340],
  ["TopMetal1", 380.080, 911.340],
  ["TopMetal1", 380.080, 1111.340],
  ["TopMetal1", 380.080, 1311.340],
  ["TopMetal1", 380.080, 1511.340],
  ["TopMetal1", 380.080, 1711.340],
  ["TopMetal1", 380.080, 1911.340],
  ["TopMetal1", 440.080, 111.340],
  ["TopMetal1", 440.080, 311.340],
  ["TopMetal1", 440.080, 511.340],
  ["TopMetal1", 440.080, 711.340],
  ["TopMetal1", 440.080, 911.340],
  ["TopMetal1", 440.080, 1111.340],
  ["TopMetal1", 440.080, 1311.340],
  ["TopMetal1", 440.080, 1511.340],
  ["TopMetal1", 440.080, 1711.340],
  ["TopMetal1", 440.080, 1911.340],
  ["TopMetal1", 500.080, 111.340],
  ["TopMetal1", 500.080, 311.340],
  ["TopMetal1", 500.080, 511.340],
  ["TopMetal1", 500.080, 711.340],
  ["TopMetal1", 500.080, 911.340],
  ["TopMetal1", 500.080, 1111.340],
  ["TopMetal1", 500.080, 1311.340],
  ["TopMetal1", 500.080, 1511.340],
  ["TopMetal1", 500.080, 1711.340],
  ["TopMetal1", 500.080, 1911.340],
  ["TopMetal1", 560.080, 111.340],
  ["TopMetal1", 560.080, 311.340],
  ["TopMetal1", 560.080, 511.340],
  ["TopMetal1", 560.080, 711.340],
  ["TopMetal1", 560.080, 911.340],
  ["TopMetal1", 560.080, 1111.340],
  ["TopMetal1", 560.080, 1311.340],
  ["TopMetal1", 560.080, 1511.340],
  ["TopMetal1", 560.080, 1711.340],
  ["TopMetal1", 560.080, 1911.340],
  ["TopMetal1", 620.080, 111.340],
  ["TopMetal1", 620.080, 311.340],
  ["TopMetal1", 620.080, 511.340],
  ["TopMetal1", 620.080, 711.340],
  ["TopMetal1", 620.080, 911.340],
  ["TopMetal1", 620.080, 1111.340],
  ["TopMetal1", 620.080, 1311.340],
  ["TopMetal1", 620.080, 1511.340],
  ["TopMetal1", 620.080, 1711.340],
  ["TopMetal1", 620.080, 1911.340],
  ["TopMetal1", 680.080, 111.340],
  ["TopMetal1", 680.080, 311.340],
  ["TopMetal1", 680.080, 511.340],
  ["TopMetal1", 680.080, 711.340],
  ["TopMetal1", 680.080, 911.340],
  ["TopMetal1", 680.080, 1111.340],
  ["TopMetal1", 680.080, 1311.340],
  ["TopMetal1", 680.080, 1511.340],
  ["TopMetal1", 680.080, 1711.340],
  ["TopMetal1", 680.080, 1911.340],
  ["TopMetal1", 740.080, 111.340],
  ["TopMetal1", 740.080, 311.340],
  ["TopMetal1", 740.080, 511.340],
  ["TopMetal1", 740.080, 711.340],
  ["TopMetal1", 740.080, 911.340],
  ["TopMetal1", 740.080, 1111.340],
  ["TopMetal1", 740.080, 1311.340],
  ["TopMetal1", 740.080, 1511.340],
  ["TopMetal1", 740.080, 1711.340],
  ["TopMetal1", 740.080, 1911.340],
  ["TopMetal1", 800.080, 111.340],
  ["TopMetal1", 800.080, 311.340],
  ["TopMetal1", 800.080, 511.340],
  ["TopMetal1", 800.080, 711.340],
  ["TopMetal1", 800.080, 911.340],
  ["TopMetal1", 800.080, 1111.340],
  ["TopMetal1", 800.080, 1311.340],
  ["TopMetal1", 800.080, 1511.340],
  ["TopMetal1", 800.080, 1711.340],
  ["TopMetal1", 800.080, 1911.340],
  ["TopMetal1", 860.080, 111.340],
  ["TopMetal1", 860.080, 311.340],
  ["TopMetal1", 860.080, 511.340],
  ["TopMetal1", 860.080, 711.340],
  ["TopMetal1", 860.080, 911.340],
  ["TopMetal1", 860.080, 1111.340],
  ["TopMetal1", 860.080, 1311.340],
  ["TopMetal1", 860.080, 1511.340],
  ["TopMetal1", 860.080, 1711.340],
  ["TopMetal1", 860.080, 1911.340],
  ["TopMetal1", 920.080, 111.340],
  ["TopMetal1", 920.080, 311.340],
  ["TopMetal1", 920.080, 511.340],
  ["TopMetal1", 920.080, 711.340],
  ["TopMetal1", 920.080, 911.340],
  ["TopMetal1", 920.080, 1111.340],
  ["TopMetal1", 920.080, 1311.340],
  ["TopMetal1", 920.080, 1511.340],
  ["TopMetal1", 920.080, 1711.340],
  ["TopMetal1", 920.080, 1911.340],
  ["TopMetal1", 980.080, 111.340],
  ["TopMetal1", 980.080, 311.340],
  ["TopMetal1", 980.080, 511.340],
  ["TopMetal1", 980.080, 711.340],
  ["TopMetal1", 980.080, 911.340],
  ["TopMetal1", 980.080, 1111.340],
  ["TopMetal1", 980.080, 1311.340],
  ["TopMetal1", 980.080, 1511.340],
  ["TopMetal1", 980.080, 1711.340],
  ["TopMetal1", 980.080, 1911.340],
  ["TopMetal1", 1040.080, 111.340],
  ["TopMetal1", 1040.080, 311.340],
  ["TopMetal1", 1040.080, 511.340],
  ["TopMetal1", 1040.080, 711.340],
  ["TopMetal1", 1040.080, 911.340],
  ["TopMetal1", 1040.080, 1111.340],
  ["TopMetal1", 1040.080, 1311.340],
  ["TopMetal1", 1040.080, 1511.340],
  ["TopMetal1", 1040.080, 1711.340],
  ["TopMetal1", 1040.080, 1911.340],
  ["TopMetal1", 1100.080, 111.340],
  ["TopMetal1", 1100.080, 311.340],
  ["TopMetal1", 1100.080, 511.340],
  ["TopMetal1", 1100.080, 711.340],
  ["TopMetal1", 1100.080, 911.340],
  ["TopMetal1", 1100.080, 1111.340],
  ["TopMetal1", 1100.080, 1311.340],
  ["TopMetal1", 1100.080, 1511.340],
  ["TopMetal1", 1100.080, 1711.340],
  ["TopMetal1", 1100.080, 1911.340],
  ["TopMetal1", 1160.080, 111.340],
  ["TopMetal1", 1160.080, 311.340],
  ["TopMetal1", 1160.080, 511.340],
  ["TopMetal1", 1160.080, 711.340],
  ["TopMetal1", 1160.080, 911.340],
  ["TopMetal1", 1160.080, 1111.340],
  ["TopMetal1", 1160.080, 1311.340],
  ["TopMetal1", 1160.080, 1511.340],
  ["TopMetal1", 1160.080, 1711.340],
  ["TopMetal1", 1160.080, 1911.340],
  ["TopMetal1", 1220.080, 111.340],
  ["TopMetal1", 1220.080, 311.340],
  ["TopMetal1", 1220.080, 511.340],
  ["TopMetal1", 1220.080, 711.340],
  ["TopMetal1", 1220.080, 911.340],
  ["TopMetal1", 1220.080, 1111.340],
  ["TopMetal1", 1220.080, 1311.340],
  ["TopMetal1", 1220.080, 1511.340],
  ["TopMetal1", 1220.080, 1711.340],
  ["TopMetal1", 1220.080, 1911.340],
  ["TopMetal1", 1280.080, 111.340],
  ["TopMetal1", 1280.080, 311.340],
  ["TopMetal1", 1280.080, 511.340],
  ["TopMetal1", 1280.080, 711.340],
  ["TopMetal1", 1280.080, 911.340],
  ["TopMetal1", 1280.080, 1111.340],
  ["TopMetal1", 1280.080, 1311.340],
  ["TopMetal1", 1280.080, 1511.340],
  ["TopMetal1", 1280.080, 1711.340],
  ["TopMetal1", 1280.080, 1911.340],
  ["TopMetal1", 1340.080, 111.340],
  ["TopMetal1", 1340.080, 311.340],
  ["TopMetal1", 1340.080, 511.340],
  ["TopMetal1", 1340.080, 711.340],
  ["TopMetal1", 1340.080, 911.340],
  ["TopMetal1", 1340.080, 1111.340],
  ["TopMetal1", 1340.080, 1311.340],
  ["TopMetal1", 1340.080, 1511.340],
  ["TopMetal1", 1340.080, 1711.340],
  ["TopMetal1", 1340.080, 1911.340],
  ["TopMetal1", 1400.080, 111.340],
  ["TopMetal1", 1400.080, 311.340],
  ["TopMetal1", 1400.080, 511.340],
  ["TopMetal1", 1400.080, 711.340],
  ["TopMetal1", 1400.080, 911.340],
  ["TopMetal1", 1400.080, 1111.340],
  ["TopMetal1", 1400.080, 1311.340],
  ["TopMetal1", 1400.080, 1511.340],
  ["TopMetal1", 1400.080, 1711.340],
  ["TopMetal1", 1400.080, 1911.340],
  ["TopMetal1", 1460.080, 111.340],
  ["TopMetal1", 1460.080, 311.340],
  ["TopMetal1", 1460.080, 511.340],
  ["TopMetal1", 1460.080, 711.340],
  ["TopMetal1", 1460.080, 911.340],
  ["TopMetal1", 1460.080, 1111.340],
  ["TopMetal1", 1460.080, 1311.340],
  ["TopMetal1", 1460.080, 1511.340],
  ["TopMetal1", 1460.080, 1711.340],
  ["TopMetal1", 1460.080, 1911.340],
  ["TopMetal1", 1520.080, 111.340],
  ["TopMetal1", 1520.080, 311.340],
  ["TopMetal1", 1520.080, 511.340],
  ["TopMetal1", 1520.080, 711.340],
  ["TopMetal1", 1520.080, 911.340],
  ["TopMetal1", 1520.080, 1111.340],
  ["TopMetal1", 1520.080, 1311.340],
  ["TopMetal1", 1520.080, 1511.340],
  ["TopMetal1", 1520.080, 1711.340],
  ["TopMetal1", 1520.080, 1911.340],
  ["TopMetal1", 1580.080, 111.340],
  ["TopMetal1", 1580.080, 311.340],
  ["TopMetal1", 1580.080, 511.340],
  ["TopMetal1", 1580.080, 711.340],
  ["TopMetal1", 1580.080, 911.340],
  ["TopMetal1", 1640.080, 111.340],
  ["TopMetal1", 1640.080, 311.340],
  ["TopMetal1", 1640.080, 511.340],
  ["TopMetal1", 1640.080, 711.340],
  ["TopMetal1", 1640.080, 911.340],
  ["TopMetal1", 1700.080, 111.340],
  ["TopMetal1", 1700.080, 311.340],
  ["TopMetal1", 1700.080, 511.340],
  ["TopMetal1", 1700.080, 711.340],
  ["TopMetal1", 1700.080, 911.340],
  ["TopMetal1", 1760.080, 111.340],
  ["TopMetal1", 1760.080, 311.340],
  ["TopMetal1", 1760.080, 511.340],
  ["TopMetal1", 1760.080, 711.340],
  ["TopMetal1", 1760.080, 911.340],
  ["TopMetal1", 1820.080, 111.340],
  ["TopMetal1", 1820.080, 311.340],
  ["TopMetal1", 1820.080, 511.340],
  ["TopMetal1", 1820.080, 711.340],
  ["TopMetal1", 1820.080, 911.340],
  ["TopMetal1", 1880.080, 111.340],
  ["TopMetal1", 1880.080, 311.340],
  ["TopMetal1", 1880.080, 511.340],
  ["TopMetal1", 1880.080, 711.340],
  ["TopMetal1", 1880.080, 911.340],
  ["TopMetal1", 1940.080, 111.340],
  ["TopMetal1", 1940.080, 311.340],
  ["TopMetal1", 1940.080, 511.340],
  ["TopMetal1", 1940.080, 711.340],
  ["TopMetal1", 1940.080, 911.340],
  ["TopMetal1", 2000.080, 111.340],
  ["TopMetal1", 2000.080, 311.340],
  ["TopMetal1", 2000.080, 511.340],
  ["TopMetal1", 2000.080, 711.340],
  ["TopMetal1", 2000.080, 911.340],
  ["TopMetal1", 2060.080, 111.340],
  ["TopMetal1", 2060.080, 311.340],
  ["TopMetal1", 2060.080, 511.340],
  ["TopMetal1", 2060.080, 711.340],
  ["TopMetal1", 2060.080, 911.340],
  ["TopMetal1", 2120.080, 111.340],
  ["TopMetal1", 2120.080, 311.340],
  ["TopMetal1", 2120.080, 511.340],
  ["TopMetal1", 2120.080, 711.340],
  ["TopMetal1", 2120.080, 911.340],
  ["TopMetal1", 2180.080, 111.340],
  ["TopMetal1", 2180.080, 311.340],
  ["TopMetal1", 2180.080, 511.340],
  ["TopMetal1", 2180.080, 711.340],
  ["TopMetal1", 2180.080, 911.340],
  ["TopMetal1", 2240.080, 111.340],
  ["TopMetal1", 2240.080, 311.340],
  ["TopMetal1", 2240.080, 511.340],
  ["TopMetal1", 2240.080, 711.340],
  ["TopMetal1", 2240.080, 911.340],
  ["TopMetal1", 2300.080, 111.340],
  ["TopMetal1", 2300.080, 311.340],
  ["TopMetal1", 2300.080, 511.340],
  ["TopMetal1", 2300.080, 711.340],
  ["TopMetal1", 2300.080, 911.340],
  ["TopMetal1", 2360.080, 111.340],
  ["TopMetal1", 2360.080, 311.340],
  ["TopMetal1", 2360.080, 511.340],
  ["TopMetal1", 2360.080, 711.340],
  ["TopMetal1", 2360.080, 911.340],
  ["TopMetal1", 2420.080, 111.340],
  ["TopMetal1", 2420.080, 311.340],
  ["TopMetal1", 2420.080, 511.340],
  ["TopMetal1", 2420.080, 711.340],
  ["TopMetal1", 2420.080, 911.340],
  ["TopMetal1", 2480.080, 111.340],
  ["TopMetal1", 2480.080, 311.340],
  ["TopMetal1", 2480.080, 511.340],
  ["TopMetal1", 2480.080, 711.340],
  ["TopMetal1", 2480.080, 911.340],
  ["TopMetal1", 2540.080, 111.340],
  ["TopMetal1", 2540.080, 311.340],
  ["TopMetal1", 2540.080, 511.340],
  ["TopMetal1", 2540.080, 711.340],
  ["TopMetal1", 2540.080, 911.340],
  ["TopMetal1", 2600.080, 111.340],
  ["TopMetal1", 2600.080, 311.340],
  ["TopMetal1", 2600.080, 511.340],
  ["TopMetal1", 2600.080, 711.340],
  ["TopMetal1", 2600.080, 911.340],
  ["TopMetal1", 2660.080, 111.340],
  ["TopMetal1", 2660.080, 311.340],
  ["TopMetal1", 2660.080, 511.340],
  ["TopMetal1", 2660.080, 711.340],
  ["TopMetal1", 2660.080, 911.340],
  ["TopMetal1", 2720.080, 111.340],
  ["TopMetal1", 2720.080, 311.340],
  ["TopMetal1", 2720.080, 511.340],
  ["TopMetal1", 2720.080, 711.340],
  ["TopMetal1", 2720.080, 911.340],
  ["TopMetal1", 2780.080, 111.340],
  ["TopMetal1", 2780.080, 311.340],
  ["TopMetal1", 2780.080, 511.340],
  ["TopMetal1", 2780.080, 711.340],
  ["TopMetal1", 2780.080, 911.340],
  ["TopMetal1", 2840.080, 111.340],
  ["TopMetal1", 2840.080, 311.340],
  ["TopMetal1", 2840.080, 511.340],
  ["TopMetal1", 2840.080, 711.340],
  ["TopMetal1", 2840.080, 911.340],
  ["TopMetal1", 2900.080, 111.340],
  ["TopMetal1", 2900.080, 311.340],
  ["TopMetal1", 2900.080, 511.340],
  ["TopMetal1", 2900.080, 711.340],
  ["TopMetal1", 2900.080, 911.340],
  ["TopMetal1", 2960.080, 111.340],
  ["TopMetal1", 2960.080, 311.340],
  ["TopMetal1", 2960.080, 511.340],
  ["TopMetal1", 2960.080, 711.340],
  ["TopMetal1", 2960.080, 911.340],
  ["TopMetal1", 3020.080, 111.340],
  ["TopMetal1", 3020.080, 311.340],
  ["TopMetal1", 3020.080, 511.340],
  ["TopMetal1", 3020.080, 711.340],
  ["TopMetal1", 3020.080, 911.340],
]
