==================================
r07: wider channels at global route
==================================

The congestion of r05 is largest on Metal4 (33,771), the vertical layer of the channels, so this run widened the
channels from 100 um to 160 um and compared global routing of the placed database against the r03 placement, both
with ideal clocks, the same layer adjustments and two congestion iterations.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS at placement (ns)
     - Congested cells listed
     - Overflow of the listed cells
   * - r03, channels 100 um
     - -0.06
     - 20,000 (report limit)
     - 44,234
   * - channels 160 um
     - -0.04
     - 20,000 (report limit)
     - 41,005

Both reports reach the router's limit of 20,000 items, so the totals are lower bounds, but the wider channels gave
no clear gain. The channel width is therefore not the main cause, and the flow keeps 100 um. The nets that cross
the macros (r05) remain the lead to follow, together with the Metal5 taken by the power grid's via stacks over the
macros.

Not run: clock tree and detailed routing on either placement.
