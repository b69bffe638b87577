=================================
r05: global route overflow
=================================

Global routing of the r04 database did not converge. The final congestion report after one extra iteration::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          192812        110966           57.55%             1 /  9 / 10024
    Metal3          488930        248107           50.74%             7 /  1 / 22589
    Metal4          496478        247300           49.81%             1 /  9 / 33771
    Metal5          848635        238677           28.12%             9 /  1 / 24490
    Total          2026855        845050           41.69%            18 / 20 / 90874

Full runs with these layer adjustments and with 0.3 on Metal2 and Metal3 were stopped after about an hour without
converging. Nearly all overflow lies over the SRAM arms (picture below, overflow in red), and only about 5,400 in
the hub.

The congestion report lists 13,048 horizontal overflow cells with no capacity left, all over macros, where only
Metal5 runs east-west. The nets that cross a macro were counted from the pin boxes of the r04 database: 1,751
signal nets, of which about 1,430 belong to a single bank slice (209 of bank 5, 207 of bank 3, 205 of bank 6, 160
of bank 8). The placer had spread the cells of a slice to both sides of a macro, so their nets must run over it.
The power grid's stacked vias from TopMetal1 to the macros' Metal4 stripes take a further share of Metal5 over each
macro (816 via arrays of 5.0 x 2.8 um over bank 9).

The fix taken into r06 holds each pair's two bank slices, and the ties that serve them, to its channel and a band
of 120 um at the channel's mouth by a placement region for each pair.

.. image:: r05_congestion.png

Not run: antenna repair, detailed routing, extraction.
