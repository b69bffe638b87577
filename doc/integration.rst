=============================
Dundalk-KPR integration notes
=============================

Dundalk-KPR is a hard block that sits between the DoG pyramid block and the descriptor block. It is L-shaped, with
the north-east quarter of its bounding box left to the chip for the descriptor block's orientation SRAM. The
block's ports and their behavior are given in the interface specification, and its plan in the specification.


Outline and pins
================

The core bounding box is 1.5 times as wide as it is tall. At the synthesized area of run r03 it is
3012.96 x 2007.18 um and the notch about 1,506 x 1,004 um. The outline is fixed at RTL freeze, and the LEF view
gives the exact outline and pin positions.

=================================  ==========================================================  ======
Edge                               Ports                                                       Pins
=================================  ==========================================================  ======
west edge, south half              ``clk``, ``rst_n``, ``tile_*``, ``cand_*``                  103
south edge, west half              ``hclk``, ``hresetn``, AHB-Lite, ``test_mode``,             106
                                   ``scan_en``, ``scan_in``, ``scan_out``
inner edges of the notch           ``kp_*``, near the re-entrant corner                        66
=================================  ==========================================================  ======

Pins on vertical edges are on Metal3 and pins on horizontal edges on Metal2. The block routes signals on Metal2 to
TopMetal1 and its supply on TopMetal1, and it leaves TopMetal2 to the chip. Signal wires on TopMetal1 run between
the supply straps, mostly over the macros.

Notch
-----

Nothing of the block lies in the notch, and in the LEF view the notch carries no obstruction, so the orientation
SRAM can be placed there. The keypoint wires leave the block on the notch's inner edges. Their 66 wires need about
16 um of Metal2 to Metal5 tracks (66 wires at 0.48 um on two layers), so the chip keeps a routing margin of at
least 20 um between the orientation SRAM and the keypoint pin stretch.


Clocks
======

==========  =========================  ===========================================================
Clock       Functional                 Relation
==========  =========================  ===========================================================
``clk``     120 MHz                    core, drives the tile, candidate and keypoint ports
``hclk``    60 MHz                     AHB-Lite fabric clock, asynchronous to ``clk``
==========  =========================  ===========================================================

The block needs no phase or frequency relation between the two clocks, because every crossing is synchronized
inside it. The chip's constraints treat ``clk`` and ``hclk`` as asynchronous. In scan shift both clocks run at
25 MHz, with ``test_mode`` and ``scan_en`` at 1. Chains 0 to 6 shift on ``clk`` and chain 7 on ``hclk``. In
functional operation ``test_mode`` and ``scan_en`` are held at 0.

The timing budgets at the ports are given in the interface specification. They assume an ``sg13g2_buf_4`` driver
on every input and 15 fF on every output.


Resets
======

The SoC must keep these rules:

* ``rst_n`` may be asserted and released at any time, because the block synchronizes both edges. It must stay low
  for at least 12 ``clk`` cycles and at least 4 ``hclk`` cycles.
* ``hresetn`` may be asserted at any time and must be released synchronously to ``hclk``. It must stay low for at
  least 4 ``hclk`` cycles and at least 8 ``clk`` cycles.
* Both clocks run during either reset.
* ``test_mode`` is 0 in functional operation. With ``test_mode`` at 1, ``rst_n`` resets the core directly and
  asynchronously.

After a core reset the tile must be sent again from its first beat, and candidates are accepted only once
``cand_ready`` rises, after the thresholds have been pushed to the core. If the pyramid block sends the rest of a
tile that the reset interrupted, the block reports a short tile in STATUS[0] and loads the next complete tile
correctly. An AHB reset alone does not disturb the tile, candidate and keypoint ports.


Flow control
============

* Tile beats must never wait for ``cand_ready``. While a tile loads, the 16-entry queue can fill and
  ``cand_ready`` then stays 0 until REFINE begins, which needs the complete tile. If the SoC held tile beats back
  while ``cand_ready`` is 0, both ports would stop for good.
* The candidates of each tile end with a word that has the last-of-tile flag set, or a flag-only word for a tile
  without candidates. Without it the block stays in REFINE and never asks for the next tile.
* The descriptor block may hold ``kp_ready`` low for any time. Issue stops and no keypoint is lost. Keypoints
  arrive in completion order, not in candidate order.


Power
=====

The supply pins of the block are its vertical TopMetal1 straps of VDD and VSS. Static IR drop within the block is
held to 3% per rail, measured from feed points where the chip's TopMetal2 straps cross the block's TopMetal1
straps. The analysis assumes that the chip grid has horizontal TopMetal2 straps of VDD and VSS every 200 um across
the block, each connected to every block strap of its net that it crosses. The first pair is taken 100 um above the
south edge of the core, and both nets are fed at the height of each pair. The chip grid's own drop from the supply
pads to those feed points is outside the block's 3% and belongs to the chip's share of the drop budget. A chip grid
at the same or a finer pitch keeps the block within its share, and a coarser one needs the block analyzed again.


Hand-off views
==============

The hand-off views below are planned for the frozen database and for the ECO database that carries the late kit
update, and the ECO views are the ones to integrate. The Makefile does not build them yet: today it gives the GDS,
the DEF, the gate-level netlist and the extracted SPEF of the routed block under ``build/dundalk_kpr/``. The setup
slack that the update costs will be recorded with the sign-off results of the ECO.

=============  ===============================================================================
View           Contents
=============  ===============================================================================
GDS            full layout with the standard cells and the ten SRAM macros
LEF            abstract with the outline, the pins, the TopMetal1 supply pins and the obstructions
Liberty        timing model of the block's ports at the slow, typical and fast corners
netlist        gate-level Verilog, with the scan chains
SPEF           parasitics of the routed block for each corner
SDC            the block's constraints for the modes ``func`` and ``shift``
=============  ===============================================================================
