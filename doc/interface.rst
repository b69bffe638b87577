=====================
Dundalk-KPR interface
=====================

Dundalk-KPR has three valid/ready ports on the core clock ``clk`` (tile write, candidate and keypoint), an
AHB-Lite slave on ``hclk``, and the scan ports. Every data input enters a flop at the block boundary and every
output comes straight from a flop. The valid and ready inputs may gate the enable of the capturing flop.

This specification covers two revisions. Revision A0 is the base layout. Revision A1 is made from it by a change
of Metal1 to Metal3 and Via1 to Via2 alone, and differs at the ports only in the registers ID, STATUS and
KEYPOINTS. Every difference is marked with its revision, and everything else holds for both.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``tile_valid``
     - in
     - 1
     - ``clk``
     - tile beat valid
   * - ``tile_ready``
     - out
     - 1
     - ``clk``
     - tile beat accepted (LOAD phase)
   * - ``tile_last``
     - in
     - 1
     - ``clk``
     - last beat of a tile
   * - ``tile_data``
     - in
     - 64
     - ``clk``
     - four samples of one row
   * - ``cand_valid``
     - in
     - 1
     - ``clk``
     - candidate valid
   * - ``cand_ready``
     - out
     - 1
     - ``clk``
     - candidate accepted into the queue
   * - ``cand_data``
     - in
     - 32
     - ``clk``
     - candidate word
   * - ``kp_valid``
     - out
     - 1
     - ``clk``
     - keypoint valid
   * - ``kp_ready``
     - in
     - 1
     - ``clk``
     - keypoint accepted by the descriptor block
   * - ``kp_data``
     - out
     - 64
     - ``clk``
     - keypoint word
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 60 MHz, asynchronous to ``clk``, at most four times the frequency of ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released synchronously by the SoC
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select, write, bus ready
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size (ignored)
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``hreadyout``, ``hresp``
     - out
     - 1
     - ``hclk``
     - slave ready and response
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation, 1 in test
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``clk``, ``hclk``
     - chains 0 to 6 on ``clk``, chain 7 on ``hclk``

Timing at the ports
-------------------

The budget of an interface is the part of the clock period used outside the block, and it applies to the inputs
and the outputs of the interface alike. Every input is driven by ``sg13g2_buf_4`` and every output loads 15 fF.

==================  ==================================  =============
Interface           Ports                               Outside
==================  ==================================  =============
tile                ``tile_*``                          3.3 ns
candidate           ``cand_*``                          3.75 ns
keypoint            ``kp_*``                            4.2 ns
AHB-Lite            ``h*`` except ``hclk``              7.5 ns
scan (shift mode)   every port                          25% of 40 ns
==================  ==================================  =============

``rst_n`` is asynchronous. ``test_mode`` and ``scan_en`` are 0 in mode ``func`` and 1 in mode ``shift``.


Handshakes
==========

A transfer takes place at a rising ``clk`` edge at which valid and ready are both 1. A source keeps valid and its
data stable until the transfer. No ready of the block depends on the valid of its own port.

* ``tile_ready`` is 1 in LOAD and 0 in REFINE and during the core reset. It never depends on the candidate port.
* ``cand_ready`` is 1 in a cycle that begins with fewer than 16 words queued, when the core holds thresholds from a
  push received since its reset and the core is out of reset.
* ``kp_valid`` is 1 while the output FIFO holds a keypoint. Once it is 1, it stays 1 with ``kp_data`` unchanged
  until the transfer. The only exception is a core reset, which clears the FIFO.

Tile port
---------

A tile is 5,120 beats. Beat ``i`` (counted from 0) holds word ``i[3:0]`` of row ``i[9:4]`` of scale ``i[12:10]``.
Sample ``x = 4*i[3:0] + k`` of that row is in ``tile_data[16*k+15:16*k]``, as a signed 16-bit value. The beat that
carries ``tile_last`` ends the tile.

==================================================  =============================================================
Beats of a tile                                     Outcome
==================================================  =============================================================
``tile_last`` on beat 5,120                         LOAD ends and REFINE begins
``tile_last`` on an earlier beat (short tile)       STATUS[0] set, beat count cleared, block stays in LOAD
no ``tile_last`` on beat 5,120 (long tile)          STATUS[0] set, later beats accepted and discarded, the beat
                                                    with ``tile_last`` ends LOAD
==================================================  =============================================================

After a short tile the whole tile must be sent again.

Candidate port
--------------

=========  ===============  ==================================================================
Bits       Field            Meaning
=========  ===============  ==================================================================
5:0        x                column, 1 to 62 for a valid candidate
11:6       y                row, 1 to 62 for a valid candidate
13:12      s                scale, 1 to 3 for a valid candidate
16:14      octave           passed to the keypoint
17         polarity         passed to the keypoint
18         last             last word of the tile's candidates
19         empty            flag-only word that carries no candidate, used with last = 1
31:20                       ignored
=========  ===============  ==================================================================

The candidates of every tile must end with a word that has ``last`` set, which is a flag-only word if the tile
has no candidates. The block stays in REFINE until that word has been issued or removed. A candidate with x or y
outside 1 to 62 or s outside 1 to 3 is dropped without a solve. A flag-only word is removed without effect. A
flag-only or out-of-range head is removed in every issue cycle in REFINE until issue stops, whether or not the slot
is free or a credit is free.

Keypoint port
-------------

=========  ===============  ==================================================================
Bits       Field            Meaning
=========  ===============  ==================================================================
5:0        x                final column
11:6       y                final row
13:12      s                final scale
16:14      octave           from the candidate
17         polarity         from the candidate
26:18      o_x              column offset, 9-bit two's complement, units of 1/256 sample
35:27      o_y              row offset, same format
44:36      o_s              scale offset, same format
60:45      contrast         interpolated DoG magnitude, unsigned, sample units
63:61      relocations      number of moves, 0 to 5
=========  ===============  ==================================================================

Keypoints leave in the order in which their tests complete, not in candidate order. The arithmetic that gives each
field is given in the specification. In A1 the register KEYPOINTS counts the transfers on this port.


Ring phase and fixed delays
===========================

Let E1 be the first rising ``clk`` edge at which the core reset synchronizer samples ``rst_n`` high, and E\ *k* the
*k*-th edge counted from E1. The internal core reset is released after E2. The cycle that begins at E\ *k* has
ring phase ``(k - 2) mod 4``. Issue cycles are the cycles of phase 0 (those beginning at E2, E6, E10 and so on),
numbered from 0 at E2. Slot ``n`` of the seven-slot ring has its turn in issue cycles ``n``, ``n + 7``, ``n + 14``
and so on. ``tile_ready`` is first 1 in the cycle that begins at E3.

A candidate accepted at edge A can be issued in the cycle that begins at A at the earliest. It is issued in the
first issue cycle, at or after that cycle, in which the block is in REFINE, it is at the head of the queue, the
slot that has its turn is free, and an output credit is free. On an idle block it therefore waits 0 to 3 cycles,
according to the phase of the cycle that begins at A.

Counted from its issue cycle c0, a candidate that is relocated r times and passes its tests is written to the
output FIFO at the end of cycle ``c(28r + 28 + TEST_LATENCY)``. When the FIFO is empty, ``kp_valid`` is 1 with
that keypoint from cycle ``c(28r + 29 + TEST_LATENCY)``. ``TEST_LATENCY`` is the fixed depth of the test pipeline
(4 cycles). Each relocation adds exactly 28 cycles. A candidate that fails its tests is dropped at the end of
cycle ``c(28r + 28 + TEST_LATENCY)``, and one dropped at a decision is dropped at the end of ``c(28r + 27)``.

While the queue holds candidates in REFINE and credits are free, an iteration (a relocation or a new candidate)
is issued in every issue cycle, once every four cycles. A candidate holds one of twelve output credits from its
first issue until its keypoint has been transferred or it is dropped. The credit of a candidate dropped at its
decision is free from ``c(28r + 29)``, of one dropped by the tests from ``c(28r + 29 + TEST_LATENCY)``, and of a
keypoint transferred at edge T from the cycle that begins at the edge after T. With ``kp_ready`` held at 0, issue
stops once twelve credits are held, the candidates in the ring still finish into the FIFO, and no keypoint is lost
or duplicated.

``tile_ready`` is 1 again from cycle X + 2 when the last-of-tile word is removed in issue cycle X with nothing in
flight, and otherwise from ``c(28r + 30)`` after a decision drop, or ``c(28r + 30 + TEST_LATENCY)`` after the test
result, of the last of the tile's candidates still in flight.

Threshold updates
-----------------

Let W be the ``hclk`` edge that ends the data phase of a write to CONTRAST or EDGE. The register holds the new
value from W, and a read that follows the write returns it. If the handshake of every earlier push has completed,
a push starts at the next ``hclk`` edge, which loads the hold register with both registers, and its request rises
at the edge after that (W + 2). The core loads both fields at the third or fourth ``clk`` edge after the request
rises, because of the synchronizer. A keypoint test that starts in a cycle beginning at or after that edge uses
the new pair, and an earlier one uses the previous pair. A write during a push is carried by a further push that
starts when the handshake of the current one has completed. A push that waits starts at most 9 ``hclk`` cycles plus
8 ``clk`` cycles after the start of the push in progress. A write whose data phase ends at the edge at which a push
starts may or may not be carried by that push, and is carried by the next.

STATUS[2] reads 1 from the read whose address phase ends at the end of the write's data phase, and 0 from the fifth
``hclk`` edge after the core loads the pair when no further push is requested. It also reads 1 while the core is in
reset and until the push after it completes. Software that needs the new thresholds in force waits for STATUS[2] to
read 0.


Registers
=========

Registers are 32-bit words at ``haddr[11:2]``. ``haddr[1:0]`` and ``hsize`` are ignored, so every access is a
32-bit access to the word. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 13 12 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ID
     - RO
     - A0 ``0x4B505231``, A1 ``0x4B505232``
     - block identifier and revision
   * - ``0x004``
     - CONTRAST
     - RW
     - ``0x00000040``
     - [15:0] contrast threshold, unsigned, sample units
   * - ``0x008``
     - EDGE
     - RW
     - ``0x00000C1A``
     - [15:0] edge-ratio threshold, unsigned 8.8 fixed point, (r + 1)\ :sup:`2` / r
   * - ``0x00C``
     - STATUS
     - RW1C [0], RO [4:1]
     - see fields
     - [0] tile error, sticky, written 1 clears it, reset 0 by either reset.
       [1] block in REFINE.
       [2] threshold push requested or in progress (see Threshold updates), 1 after ``hresetn`` until the first
       push completes.
       [3] core in reset.
       [4] A1: keypoint offered (``kp_valid``). A0: reads 0.
   * - ``0x010``
     - KEYPOINTS
     - RO
     - 0 (core reset)
     - [15:0] A0: keypoints written to the output FIFO since the core reset, modulo 65,536.
       A1: keypoints transferred on the keypoint port since the core reset, modulo 65,536
   * - ``0x014``
     - DROPS
     - RO
     - 0 (core reset)
     - [15:0] candidates dropped since the core reset (border, determinant, relocation limit, contrast, edge, out of
       range), modulo 65,536

STATUS bits 1 and 3 and the two counters are taken from the core domain through synchronizers. A read returns the
core's state of at most four ``hclk`` cycles before the edge that ends its address phase. The core's count of DROPS
includes a drop from the fifth rising ``clk`` edge after the edge at which it is dropped (for a removal, the end of
its issue cycle) at the latest. An AHB reset clears STATUS[0] but not the counters. While STATUS[3] is 1, STATUS[0]
and the counters read 0.

Every tile error sets STATUS[0], however close together the errors come. Let T be the rising ``clk`` edge at which
the beat that shows the error is transferred (an early ``tile_last``, or beat 5,120 without it). A read whose
address phase ends 8 ``hclk`` cycles plus 5 ``clk`` cycles after T, or later, returns 1 until the bit is cleared.
When no tile error came in the 8 ``hclk`` cycles plus 8 ``clk`` cycles before T, this holds from 4 ``hclk`` cycles
plus 1 ``clk`` cycle after T. Errors that come while an earlier one is on its way to ``hclk`` set the bit once more
when they arrive, so a clear in between is followed by a second report. A read returns STATUS[0] as it is after the
edge that ends its address phase. A tile error that occurs while ``hresetn`` is low, or in the 8 ``hclk`` cycles
plus 5 ``clk`` cycles before it falls, may be lost or may set STATUS[0] after the release.

In A0, KEYPOINTS counts a keypoint when it is written to the output FIFO, so it runs ahead of the keypoint port
while ``kp_ready`` is 0. In A1 it counts a transfer (``kp_valid`` and ``kp_ready`` both 1 at a rising ``clk``
edge), so it equals the number of keypoints that the descriptor block has received and stays where it is while
the FIFO fills. The count is taken from a flag that the output FIFO registers at the transfer edge, not from the
``kp_ready`` port. The core's count includes a transfer from the second rising ``clk`` edge after the transfer
edge, and a read then returns it within four ``hclk`` cycles, as for the other counters.

STATUS[4] (A1) is ``kp_valid`` taken to ``hclk`` through a two-flop synchronizer that the AHB reset clears, and
it reads 0 while STATUS[3] is 1. Counted from the first rising ``hclk`` edge after ``kp_valid`` changes, a read
whose address phase ends at the first or second edge returns the old value, one that ends at the third edge
returns either value, and one that ends at the fourth or a later edge returns the new value. A ``kp_valid`` pulse
shorter than two ``hclk`` cycles may be missed.

AHB-Lite responses
------------------

* A transfer is taken in an address phase with ``hsel``, ``hready`` and ``htrans[1]`` at 1 (NONSEQ or SEQ). IDLE
  and BUSY transfers are not taken and get a zero-wait OKAY.
* Offsets ``0x000`` to ``0x014`` get a zero-wait OKAY. A write to ID, KEYPOINTS or DROPS is ignored. A write to
  STATUS acts on bit 0 only.
* Every other offset gets a two-cycle ERROR (``hresp`` 1 with ``hreadyout`` 0, then ``hresp`` 1 with
  ``hreadyout`` 1), and a write to it changes nothing.
* ``hrdata`` is valid in the data phase of a taken read. In other cycles it is not defined.
* Outside an ERROR response the slave drives ``hreadyout`` 1 and ``hresp`` 0.
* During ``hresetn`` the slave drives ``hreadyout`` 1, ``hresp`` 0 and ``hrdata`` 0, and takes no transfer.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum length
     - Behavior at the ports
   * - ``rst_n``
     - 12 ``clk`` cycles and 4 ``hclk`` cycles, whichever is longer
     - From the second ``clk`` edge that samples ``rst_n`` low, ``tile_ready``, ``cand_ready`` and ``kp_valid``
       are 0, and every keypoint in the FIFO is lost. Outputs change only after ``clk`` edges. The AHB slave keeps
       working, STATUS[3] reads 1, and STATUS[0] and the counters read 0.
   * - ``hresetn``
     - 4 ``hclk`` cycles and 8 ``clk`` cycles, whichever is longer
     - No AHB transfer is taken. The registers return to their reset values. The core ports keep working, with the
       thresholds in force until the push of the reset values after the release.

Both clocks must run during either reset, and ``test_mode`` must be 0 for the synchronized behavior. With
``test_mode`` at 1, ``rst_n`` resets the core and the AHB side's crossing flops directly, and both resets are held at
1 during scan shift.

After the release of ``rst_n`` the tile port accepts a beat in the cycle that begins at E3. ``cand_ready`` rises
once the first threshold push after the release has completed, no later than 8 ``hclk`` cycles plus 5 ``clk``
cycles after E2, or after the release of ``hresetn`` if ``hresetn`` is low after E2. The SoC waits for
``cand_ready`` and does not count cycles. After the release of ``hresetn`` the slave takes a transfer whose
address phase is in the first ``hclk`` cycle.

A core reset alone clears the queue, the ring, the output FIFO and the tile state, and the tile must be loaded
again. The AHB registers keep their values and are pushed again. An AHB reset alone leaves the core running.
Both resets together give the state after power-up, with the reset values of CONTRAST and EDGE pushed to the core.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a tile beat and a gather on one bank
     - They cannot meet. Beats are accepted only in LOAD and gathers run only in REFINE, and the block returns to
       LOAD only when every candidate of the tile has finished.
   * - a relocated candidate and a new candidate at one slot
     - The relocated candidate keeps its slot and is issued 28 cycles after its previous issue. The new candidate
       waits for the turn of a free slot.
   * - a threshold update and a test in progress
     - Each test uses the pair of one push, both fields together, as they are in the cycle the test starts. No test
       sees one field from one push and the other from another.
   * - writes to CONTRAST and then EDGE in quick succession
     - The first push may carry the new contrast with the old edge threshold, and tests that start before the
       second push is loaded use that pair.
   * - two candidates that converge on one sample
     - Each gives a keypoint. Duplicates are not removed.
   * - a candidate of the next tile queued while the current tile refines
     - It waits in the queue. Issue stops after the current tile's last word and resumes after the next tile has
       been loaded, so it never reads the current tile.
   * - a candidate stream that stalls while a tile loads
     - The tile port never waits for the candidate port. With the queue full in LOAD, ``cand_ready`` stays 0 until
       REFINE begins, while the tile completes. The SoC must not make tile beats wait for ``cand_ready``, because
       the block would then wait for the tile and the detector for the queue.
   * - an AHB access during a threshold push
     - Reads return the register values. A write changes the register and requests a further push, which starts
       when the current one ends and carries the latest values.
   * - an AHB access during ``hresetn``
     - It is not taken (``hreadyout`` 1, ``hresp`` 0).
   * - an AHB access during the core reset
     - It is taken normally. Writes to CONTRAST or EDGE are pushed once the core is out of reset.
   * - a read of STATUS, KEYPOINTS or DROPS as the core reset asserts
     - The read whose address phase ends at the first ``hclk`` edge after the core reset asserts returns, bit by
       bit, the value before the reset or the cleared value. Earlier reads return the values before it, later ones
       the cleared values.
   * - a read of KEYPOINTS (A1) in the ``hclk`` cycle in which a transfer is counted
     - It returns the count before or after the transfer, never another value.
   * - a read of STATUS[4] (A1) while ``kp_valid`` changes
     - It returns the old or the new value, as given under Registers.
   * - a write of 1 to STATUS[0] whose data phase ends at the edge at which a new tile error sets the bit
     - The bit stays set.
   * - a read right after a write to the same register
     - It returns the written value.
   * - a core reset in the middle of LOAD, followed by the rest of the old tile
     - Unless the rest is a whole tile, it is counted as a short tile. STATUS[0] is set, the block stays in LOAD,
       and the next complete tile is loaded correctly.
   * - ``kp_ready`` held at 0 while candidates keep arriving
     - Issue stops at twelve held credits and the pipeline never stalls. Nothing is lost or duplicated.
