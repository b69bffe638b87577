==================================
r04: scan stitching and clock tree
==================================

This run continues from the placed database of r02 in a separate build folder. Scan stitching by placement put
the 8,347 clk flops on chains 0 to 6 (1,192 or 1,193 flops each) and the 163 hclk flops on chain 7, with each
synchronizer first stage directly ahead of its second stage. The chain check traced every chain through the
netlist, and the scan shift simulation passed on the clock-tree netlist with every chain length as listed.

The clock tree takes the ten SRAM clock pins off before the tree and hangs each on its own ``sg13g2_buf_8`` from
an ungated tree net, chosen for a lead of about 0.7 ns at the slow corner. Setup and hold repair followed over the
slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - clk insertion, mean (ns)
     - clk skew (ns)
     - Macro clock lead (ns)
   * - slow
     - -0.104
     - -0.227
     - 0.000
     - 3.84
     - 0.77
     - 0.61 to 0.77
   * - fast
     - 0.000
     - 0.000
     - 0.000
     - 1.92
     - 0.56
     - 0.19 to 0.37

Hold repair added 1,061 buffers, most of them on scan paths. Two weaknesses remain. The clk skew of 0.77 ns at the
slow corner comes from long leaf wires in the channels of banks 0 and 1 and from balancing chains of up to 14
``sg13g2_buf_16``. The tree builder stopped with CTS-0118 once the fast corner was loaded, so its dummy balancing
loads are off. Hold repair uses the kit's delay cells, which the late kit update bans.

The four-state check of this netlist found ``scan_out[0]`` to ``scan_out[6]`` unknown after reset in functional
mode, in all 292 samples from clk cycle 5 after the release, because chains 0 to 6 ended on data flops without a
reset.

Stitching now ends every chain on a flop that reset defines. On the r03 placement, restitched, the chain check
passes and the four-state check ends with::

    XCHECK outputs at the end: tile_ready 1, cand_ready 1, kp_valid 0, hreadyout 1, hresp 0, scan_out 00000000
    xcheck pass
