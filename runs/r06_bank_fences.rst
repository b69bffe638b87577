=================================
r06: bank slice fences (stopped)
=================================

This run tried the fix proposed in r05: a placement region for each macro pair, covering its channel and a band of
120 um at the channel's mouth, holding the pair's two bank slices and the tie cells that serve them (1,296 cells
for each pair). Three placements were tried, and none reached the clock tree.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - fences during global placement, channel density caps kept
     - ``GPL-0302`` (target density adjusted to -0.02 in every region), then ``GPL-0307`` divergence
   * - exclusive fences during global placement, no caps
     - the same two messages
   * - fences added after global placement, slice cells moved into them, caps removed first
     - ``DPL-0036``: 343 repair buffers (``fanout*``) that ``repair_design`` left inside a channel could not be
       legalized
   * - as above, buffers inside a channel joined to that channel's fence
     - ``DPL-0036`` on 14 instances (``load_slew*``, ``wire*``)
   * - as above, legalizer search widened to 600 um
     - ``DPL-0036`` on 9 instances

The global placer computes a negative free area for these regions, so fences have to be placed after it. The
remaining legalization failures are buffers that repair inserts on nets between a full fence and the hub. The
next attempt must leave room for them: a taller mouth, channel slices that are smaller than the fence by the repair
margin, or repair run before the slices are moved. Until one of these has been tried, the flow keeps the placement
of r03, and global routing still overflows as in r05.

Not run: stitching, clock tree and global route on a fenced placement.
