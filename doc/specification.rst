=========================
Dundalk-KPR specification
=========================

Dundalk-KPR refines SIFT keypoint candidates to sub-sample accuracy. It holds one octave's difference-of-Gaussians
(DoG) tile in ten single-port SRAMs, takes integer candidates from the extremum detector, solves the 3x3 Hessian
system around each candidate and moves the candidate to the neighboring sample or scale while its offset exceeds
half a sample. Refined keypoints that pass the contrast and edge-ratio tests are sent to the descriptor block. The
block is hardened flat as ``dundalk_kpr`` on IHP SG13G2. Its core runs on ``clk`` at 120 MHz and its AHB-Lite
slave on ``hclk`` at 60 MHz, asynchronous to ``clk``.

The ports, the word formats, the register map and every outcome that can be observed at the ports are given in the
interface specification. This document gives the function, the exact arithmetic, the pipeline, and the physical
plan with its floorplan and clocking.


Function
========

A tile contains five scales of 64 x 64 signed 16-bit samples. It is written over the tile port while the block is
in the LOAD phase. Candidates arrive on the candidate port in either phase and wait in a 16-entry queue. In the
REFINE phase each candidate is issued into a ring of seven slots. The gather unit reads the 3x3x3 neighborhood of
the candidate from the three scales around it, the derivative unit forms the gradient and the six Hessian terms,
and the solver computes the offset. If an offset component exceeds half a sample, the candidate is moved by one
sample or scale and issued again in its own slot, up to five times. Otherwise the contrast and edge-ratio tests
decide whether a 64-bit keypoint is written to the 12-entry output FIFO. The thresholds of both tests are set over
the AHB-Lite slave and pushed into the core domain.

.. list-table:: Units and estimated size
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Estimated cells
   * - ``kpr_queue``
     - 16-entry candidate FIFO
     - 700
   * - ``kpr_issue``
     - issue ring of seven slots, bank addresses, output credits, relocate-or-finish decision
     - 900
   * - ``kpr_loader``
     - LOAD beat counter and write-data distribution
     - 600
   * - ``kpr_bank`` (ten)
     - SRAM wrapper, address and write registers, landing word, sample select and row staging
     - 4,000
   * - ``kpr_gather``
     - 432-bit neighborhood register of 27 samples
     - 1,200
   * - ``kpr_deriv``
     - gradient and Hessian terms by finite differences
     - 1,500
   * - ``kpr_solver``
     - cofactors, determinant, reciprocal, offset, shared multipliers
     - 15,700
   * - ``kpr_test``
     - contrast and edge-ratio tests on narrow multipliers of their own, keypoint word
     - 2,500
   * - ``kpr_outfifo``
     - 12-entry keypoint FIFO
     - 1,300
   * - ``kpr_ahb``
     - AHB-Lite slave, registers, threshold push, status and counter crossings
     - 1,500
   * - total
     -
     - about 30,400

The cell counts above are the planning estimates for nine solver multipliers. Trial synthesis gave 49,264 cells
at nine multipliers and 41,774 at eight, so no count within the accepted range of 8 to 12 comes near the planned
31,000. The block therefore uses eight multipliers, the count nearest the plan, and its planned size is corrected
to about 42,000 cells and 0.78 mm\ :sup:`2` of logic and flops (run r03). No function was removed to reach it.
Most of the difference lies in the solver (about 20,400 cells) and the test unit (about 8,900 cells, mostly the
exact 36 x 16 edge product), which carry every product and stage register for four cycles as the pipeline
requires. The
reference model in Python is bit-exact with the RTL for keypoints, drops and iteration counts. It does not model
cycles.


Number formats
==============

Every value is two's complement unless it is marked unsigned. A right shift (``>>``) is arithmetic, so it rounds
towards minus infinity. ``bit_length(v)`` is the number of bits of the magnitude of ``v`` (0 for 0).

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Quantity
     - Format
     - Meaning
   * - sample ``D(dx, dy, ds)``
     - 16 bits
     - DoG value at offset (dx, dy, ds) from the candidate, in sample units
   * - ``x``, ``y``
     - unsigned, 6 bits
     - column and row in the tile, 0 to 63
   * - ``s``
     - unsigned, 2 bits
     - scale of a candidate, 1 to 3 (the tile holds scales 0 to 4)
   * - ``gx``, ``gy``, ``gs``
     - 18 bits
     - central differences, which are twice the gradient
   * - ``hxx``, ``hyy``, ``hss``
     - 18 bits
     - second derivatives
   * - ``hxy``, ``hxs``, ``hys``
     - 18 bits
     - mixed derivatives, rounded to the nearest integer
   * - ``A'`` to ``F'``
     - 18 bits
     - cofactors of the Hessian, scaled by 2\ :sup:`-k`
   * - ``F``
     - 37 bits
     - unscaled cofactor ``hxx*hyy - hxy*hxy``, the determinant of the 2x2 spatial Hessian
   * - ``det'``
     - 37 bits
     - determinant formed from the scaled cofactors
   * - ``r0``, ``r1``
     - unsigned, 17 bits
     - reciprocal seed and refined reciprocal of the normalized determinant
   * - ``o_x``, ``o_y``, ``o_s``
     - 16 bits
     - offset in units of 1/256 sample (or scale), saturated
   * - keypoint offsets
     - 9 bits
     - the same offsets, which lie within plus or minus 128 for every finished candidate
   * - ``contrast``
     - unsigned, 16 bits
     - magnitude of the interpolated DoG value in sample units, saturated
   * - ``thr_contrast``
     - unsigned, 16 bits
     - contrast threshold in sample units
   * - ``thr_edge``
     - unsigned, 8.8 fixed point
     - 256 (r + 1)\ :sup:`2` / r for the edge ratio r (12.1, or ``0x0C1A``, for r = 10)

The bit positions of the candidate and keypoint words are given in the interface specification.


Tile storage and LOAD
=====================

Scale ``s`` of the tile is held in two banks, one for the even rows and one for the odd rows. A bank word holds
four adjacent samples of one row, sample ``4w`` in bits 15:0, ``4w + 1`` in bits 31:16 and so on. Sample (x, y)
of scale s is therefore held in bank ``2*s + y[0]`` at word address ``{y[5:1], x[5:2]}``, in sample position
``x[1:0]`` of the word.

After a core reset the block is in LOAD and ``tile_ready`` is high. Beats are counted from 0. Beat ``i`` carries
the word of scale ``i[12:10]``, row ``i[9:4]`` and word ``i[3:0]``, so a tile is 5,120 beats. LOAD ends with the
5,120th beat if it carries ``tile_last``. The phase changes to REFINE with that beat, whose write into its bank
completes before the first gather of the tile reads the banks.

Two errors are handled in LOAD, and both set the sticky tile error bit (``STATUS[0]``):

* A short tile is a ``tile_last`` before the 5,120th beat. The beat count is cleared and the block stays in LOAD,
  so the tile must be sent again, and the resent tile overwrites what was written.
* A long tile is a 5,120th beat without ``tile_last``. The tile is complete. Further beats are accepted and
  discarded until the beat that carries ``tile_last``, which ends LOAD.

The short-tile rule also recovers from a core reset in the middle of LOAD. The rest of the interrupted tile is
counted as a new tile, its ``tile_last`` arrives early and is reported, and the next complete tile is loaded
correctly.


Candidates and REFINE
=====================

Candidates are accepted into the queue in both phases. Issue takes place only in REFINE, in the issue cycles,
which come every four cycles from the release of the core reset (the ring phase is defined in the interface
specification). Slot ``n`` of the ring has its turn in issue cycles ``n``, ``n + 7``, ``n + 14`` and so on, counted
from the first issue cycle after the core reset.

A candidate keeps its slot from its first issue until it finishes or is dropped. A relocated candidate is issued
again in its own slot exactly 28 cycles after its previous issue, so it never waits for the queue or competes with
new candidates. The slot is freed by the decision of the cycle before its turn. A new candidate is issued in an
issue cycle if all of the following hold:

* the block is in REFINE and issue has not been stopped by a last-of-tile word,
* the slot that has its turn is free,
* an output credit is free,
* the queue is not empty.

The candidate takes the slot and one of twelve output credits. The credit is returned when its keypoint leaves the
output FIFO or when the candidate is dropped, at the decision or by the tests. Because every keypoint in the FIFO
holds a credit and the FIFO has twelve entries, a full FIFO stops issue and never stalls the pipeline.

A queue head that is a flag-only word, or a candidate with x or y outside 1 to 62 or s outside 1 to 3, is removed
in an issue cycle in place of a new candidate, without taking a slot or a credit. The out-of-range candidate is
counted as a drop. Issue stops once the last-of-tile word has been issued or removed, so a candidate of the next
tile never reads the current tile. The block returns to LOAD when every slot is free and the test pipeline is
empty. Keypoints still in the FIFO do not hold up LOAD.

Gather and derivatives
----------------------

For a candidate at (x, y, s) the gather reads the banks of scales s - 1 to s + 1, rows y - 1 to y + 1, and the
words that hold x - 1 and x + 1 (the same word when x mod 4 is 1 or 2). Of the two banks of a scale, one holds two
of the three rows and is read four times (two rows by two words). Every bank of the three scales is reserved for
the four read cycles c2 to c5. The 27 samples are assembled in the neighborhood register, sample D(dx, dy, ds) at
index ``i = 9*(ds + 1) + 3*(dy + 1) + (dx + 1)`` in bits ``16*i + 15`` to ``16*i``.

With ``c = D(0, 0, 0)`` the derivative unit forms::

    gx  = D(+1,0,0) - D(-1,0,0)
    gy  = D(0,+1,0) - D(0,-1,0)
    gs  = D(0,0,+1) - D(0,0,-1)
    hxx = D(+1,0,0) + D(-1,0,0) - 2*c
    hyy = D(0,+1,0) + D(0,-1,0) - 2*c
    hss = D(0,0,+1) + D(0,0,-1) - 2*c
    hxy = (D(+1,+1,0) - D(+1,-1,0) - D(-1,+1,0) + D(-1,-1,0) + 2) >> 2
    hxs = (D(+1,0,+1) - D(+1,0,-1) - D(-1,0,+1) + D(-1,0,-1) + 2) >> 2
    hys = (D(0,+1,+1) - D(0,+1,-1) - D(0,-1,+1) + D(0,-1,-1) + 2) >> 2

Every result fits 18 bits. The center sample ``c`` is carried to the tests.

Solver
------

The cofactors are scaled so that they fit the 18-bit multipliers. The cofactor named ``D`` below is not a sample::

    b  = max(bit_length(h) for h in hxx, hyy, hss, hxy, hxs, hys)
    k  = max(0, 2*b - 16)
    A  = hyy*hss - hys*hys        B = hxs*hys - hxy*hss        C = hxy*hys - hyy*hxs
    D  = hxx*hss - hxs*hxs        E = hxy*hxs - hxx*hys        F = hxx*hyy - hxy*hxy
    A' = A >> k   (B' to F' likewise, each within 18 bits, F also kept unshifted)
    det' = hxx*A' + hxy*B' + hxs*C'
    n_x  = A'*gx + B'*gy + C'*gs
    n_y  = B'*gx + D'*gy + E'*gs
    n_s  = C'*gx + E'*gy + F'*gs

A candidate with ``det' == 0`` is dropped at the decision. The reciprocal of the determinant is a table seed
refined by one Newton-Raphson step::

    m  = abs(det')
    p  = bit_length(m) - 1
    u  = m >> (p - 16) if p >= 16 else m << (16 - p)      # 2**16 <= u < 2**17
    r0 = TABLE[(u >> 10) & 63]
    t  = u * r0
    e  = ((1 << 34) - t) >> 17
    r1 = min((r0 * e) >> 16, 131071)

    TABLE[i] = ((1 << 25) // (129 + 2*i) + 1) >> 1        # 64 entries of 17 bits

When ``det'`` is zero the solver uses ``u = 65536`` and ``p = 0``, and the result is not used. The offset follows::

    j   = smallest j >= 0 such that every n_i >> j lies in [-131072, 131071]
    q_i = n_i >> j
    w_i = q_i * r1
    S   = p + 10 - j
    v_i = w_i if det' < 0 else -w_i
    o_i = v_i >> S if S >= 0 else v_i << -S,  saturated to [-32768, 32767]

Because ``r1`` is close to 2\ :sup:`33` / u, ``o_i`` approximates ``-128 * n_i / det'``, the offset
``-H^-1 (g / 2)`` in units of 1/256, since ``g`` is twice the gradient. The cofactors are truncated by k bits, so
the scaling costs accuracy when the Hessian is nearly singular.

Decision
--------

The decision is registered in ``kpr_issue`` at the end of cycle c27. The iteration number ``it`` is 1 for the first
solve and the relocation count is ``it - 1``. Each offset component gives a move of +1 if it is above 128, -1 if it
is below -128, and 0 otherwise. The decision is taken in this order:

#. If ``det'`` is zero, the candidate is dropped.
#. If any move is not 0 and the candidate has already been relocated five times, it is dropped.
#. If any move is not 0, the moves are added to (x, y, s). If the new x or y lies outside 1 to 62 or the new s
   outside 1 to 3, the candidate is dropped. Otherwise it is issued again in its own slot in cycle c28.
#. If every move is 0, the candidate finishes. Its slot is freed and the tests receive it in cycle c28.

Contrast and edge tests
-----------------------

The tests use the values of the finishing iteration and the thresholds in force in the cycle the test starts::

    val      = c*1024 + gx*o_x + gy*o_y + gs*o_s
    contrast = min(abs(val) >> 10, 65535)
    tr       = hxx + hyy
    pass     = contrast >= thr_contrast and F > 0 and tr*tr*256 < thr_edge*F

``val / 1024`` is the interpolated value ``c + grad(D) . x / 2`` at the offset ``x = o / 256``, because ``g`` is
twice the gradient. The edge test is the ratio test
``tr^2 / det(H2) < (r + 1)^2 / r`` on the 2x2 spatial Hessian H2, with ``det(H2) = F``. A candidate that passes
is written to the output FIFO as a keypoint with its final (x, y, s), its offsets, its contrast and its relocation
count. Otherwise it is dropped. Keypoints leave in completion order, and two candidates that converge on one sample
each give a keypoint.


Pipeline
========

Cycle numbers count from the issue cycle c0. A value "registered at the end of cN" is loaded at the clock edge that
ends cycle N and can be used from cycle N + 1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Step
   * - c0
     - issue, bank addresses formed and registered at the end of c0
   * - c1
     - addresses registered in the bank slices
   * - c2 to c5
     - four reads in each of the six banks, the SRAM sampling the address at the ends of c2 to c5
   * - c3 to c6
     - each word captured in its bank's 64-bit landing register, and its window samples moved to the 96-bit row
       staging register
   * - c7
     - last row carried to the 432-bit neighborhood register
   * - c8, c9
     - derivatives in two stages, registered at the end of c9
   * - c10 to c26
     - solver (cofactors 3 cycles, determinant 3, reciprocal 6, offset 2, compare 1, schedule slack 2), offsets
       registered at the end of c26
   * - c27
     - relocate-or-finish decision registered
   * - c28
     - relocated candidate issued again in its own slot, or a finished candidate starts its tests
   * - c28 + TEST_LATENCY
     - keypoint written to the output FIFO, or the candidate dropped by the tests

``TEST_LATENCY`` is the fixed depth of the test pipeline in ``kpr_test``, which is 4 cycles. The test pipeline is
fully pipelined and gives exactly one result per start.

Register lifetimes
------------------

The next candidate follows four cycles behind, so every register on the issue path either holds one candidate for
at most four cycles or is doubled.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Register
     - Loaded at the end of
     - Holds one candidate through
   * - bank slice address
     - c1 to c4, one read each
     - the next cycle
   * - landing word
     - c3 to c6, one word each
     - the next cycle
   * - row staging
     - c3 to c6
     - c7
   * - neighborhood
     - c7
     - c11
   * - derivative outputs
     - c9
     - c13
   * - multiplier product, operands in cycle t
     - t + 1
     - t + 5
   * - solver outputs
     - c26
     - c30
   * - decision
     - c27
     - c28

Values that the solver needs after c13 (the gradient for the ``n`` products) are copied into solver stage registers
of their own before the derivative outputs are overwritten.

Issue interval
--------------

One iteration is issued every four cycles, and three parts of the design set that interval:

* The bank that holds two of the three rows is read four times per candidate, and a single-port bank gives one read
  per cycle. Scale 2 is read by every candidate.
* The solver needs 29 products per iteration on M shared multipliers, which give 4M slots in four cycles. This
  holds for M of at least 8 (see Solver schedule).
* The decision is registered at the end of c27, so a ring of seven slots at four cycles (28 cycles) returns each
  slot to its candidate in the cycle after its decision.

While the queue is not empty in REFINE and credits are free, every slot turn issues an iteration, either a
relocation or a new candidate, so the interval is exactly four cycles. The bench measures it while the queue stays
full.

Output credits
--------------

A candidate holds its credit from its first issue until its keypoint leaves the FIFO. While ``kp_ready`` is high the
FIFO drains one keypoint per cycle and receives at most one every four cycles. A finished candidate then keeps its
credit for at most ``TEST_LATENCY + 3`` cycles after its decision (seven), in cycles c28 to c34, since the credit is
returned in the cycle after the transfer. Decisions come at most once every four cycles, so at most two finished
candidates hold credits at once. With seven slot holders this is nine credits, and twelve leave three to spare, so
credits never limit the rate while ``kp_ready`` is high. With ``kp_ready`` low, issue stops when the twelfth credit is
taken, and the candidates already in slots still finish into the FIFO.


Solver schedule
===============

The solver uses ``MULTIPLIERS`` shared 18 x 18 signed multipliers (M below, 8 to 12, eight in this block). A multiplier
takes operands in cycle t and holds the registered product from cycle t + 2 to the end of t + 5. Products per
iteration:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Products
     - Count
     - Issued in
   * - cofactors
     - 12
     - c10 (M - 1 of them, those of A, B and C first) and c11 (the rest)
   * - determinant
     - 3
     - c13
   * - adjugate by gradient (``n``)
     - 9
     - free slots of c17 to c20, chosen by the generator
   * - reciprocal refinement (``t`` and ``r0*e``)
     - 2
     - c18 and c21
   * - offsets
     - 3
     - c24
   * - total
     - 29
     -

The contrast and edge products (three and two) run after the decision on narrow multipliers of their own in
``kpr_test``, so they are not in this pool. The edge product multiplies two unsigned operands, the 34-bit ``F``
and the 16-bit threshold, on a 36 x 18 signed multiplier, so it is below 2\ :sup:`50` and the multiplier holds only
its low 50 bits. Every entry of the reciprocal table has bit 16 set, so the solver holds only bits 15:0 of the
seed ``r0``. No register of the block holds a constant in this way, since synthesis removes such registers and the
netlist would then no longer match the RTL register by register (run r29). The fixed steps of the schedule are the
following:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Step
   * - c10, c11
     - cofactor products
   * - end of c12, c13
     - A', B', C' registered, then D', E', F'
   * - c13
     - determinant products
   * - end of c15
     - ``det'`` registered
   * - end of c16
     - normalization (``p``, ``u``, sign, zero flag) registered
   * - end of c17
     - ``r0`` registered
   * - c18
     - product ``t``
   * - end of c20
     - ``e`` registered
   * - c21
     - product ``r0*e``
   * - end of c22
     - ``n`` sums registered
   * - end of c23
     - ``r1``, ``j`` and ``q`` registered
   * - c24
     - offset products
   * - end of c26
     - offsets registered, valid in c27 to c30
   * - end of c27
     - decision registered

Candidates are issued four cycles apart, so two products collide when they use one multiplier in cycles of the
same phase (cycle mod 4), whether they belong to one candidate or to two. The schedule is a modulo reservation table
with four phases of M slots each:

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Phase
     - Fixed products
     - Slots used
     - Slots left for ``n``
   * - 0
     - offsets (c24)
     - 3
     - M - 3
   * - 1
     - determinant (c13), ``r0*e`` (c21)
     - 4
     - M - 4
   * - 2
     - cofactors (c10), ``t`` (c18)
     - M
     - 0
   * - 3
     - cofactors (c11)
     - 13 - M
     - 2M - 13

The cofactor pass in c10 takes M - 1 products because one slot of phase 2 is kept for ``t`` in c18. The nine ``n``
products need ``4M - 20`` free slots of at least 9, so M must be at least 8. At eight multipliers 12 slots are left,
and at seven only 8, which is the same as saying that 29 products do not fit 28 slots. Seven multipliers would need
a five-cycle interval, and then a seven-slot ring takes 35 cycles, beyond the 28-cycle bound. A five-slot ring of
25 cycles would need the decision by c24, three cycles earlier than the reciprocal and the offset compare allow.
Seven is therefore not used, and a trial synthesis that points below eight corrects the planned size instead. More
than twelve multipliers would only add idle ones, because the fixed steps do not move.

The table is generated for each M by ``scripts/gen_schedule.py`` into ``rtl/kpr_schedule_pkg.sv``. The generator
checks slot use and the decision cycle for M from 7 to 12 and fails for 7.


Registers
=========

The AHB-Lite slave holds six word registers. Their access, reset values and fields are given in the interface
specification.

============  ==========  ==========================================================
Offset        Name        Function
============  ==========  ==========================================================
``0x000``     ID          block identifier and revision
``0x004``     CONTRAST    contrast threshold
``0x008``     EDGE        edge-ratio threshold
``0x00C``     STATUS      tile error, phase, push in progress, core in reset, keypoint
                          offered (A1)
``0x010``     KEYPOINTS   keypoints written to the output FIFO (A0) or transferred on the
                          keypoint port (A1) since the core reset
``0x014``     DROPS       candidates dropped since the core reset
============  ==========  ==========================================================

Revision A1 changes three points of the register slave, each small enough to be made on Metal1 to Metal3 with
spare cells (see "Metal-only revision"):

* ID reads ``0x4B505232`` in place of ``0x4B505231``.
* The keypoint counter's increment is the output FIFO's registered transfer flag ``kp_release_q`` (loaded with
  ``kp_valid & kp_ready`` at every ``clk`` edge, and already used to return output credits) in place of the FIFO
  write ``kp_push``. The counter flops therefore stay behind a register and do not become port registers of
  ``kp_ready``.
* ``kp_valid`` is taken to ``hclk`` by a two-flop synchronizer (``u_ahb.u_kp_valid_sync``, cleared by the AHB
  reset) and read as STATUS[4], gated by the synchronized core reset like the other core bits.

The RTL of A1 is kept as a patch of A0's RTL, so that A0's sources and flow stay as they are.


Clocks and modes
================

==========  ==================================  ==================
Clock       Mode ``func``                       Mode ``shift``
==========  ==================================  ==================
``clk``     8.333 ns (120 MHz)                  40 ns (25 MHz)
``hclk``    16.666 ns (60 MHz), asynchronous    40 ns (25 MHz)
==========  ==================================  ==================

Setup uncertainty is 250 ps and hold uncertainty 50 ps in both modes, with 5% on-chip variation. Setup and hold
are met at the slow corner (1.08 V, 125 C), and hold also at the fast corner. Mode ``func`` has ``test_mode`` and
``scan_en`` at 0. Mode ``shift`` has both at 1, and 25% of each period lies outside the block on the scan ports.

Every data input enters a flop and every output leaves one. The part of each period left inside the block is the
period less the budget outside and the setup uncertainty:

==============  =========  =========  ===========
Interface       Period     Outside    Inside
==============  =========  =========  ===========
tile            8.333 ns   3.3 ns     4.78 ns
candidate       8.333 ns   3.75 ns    4.33 ns
keypoint        8.333 ns   4.2 ns     3.88 ns
AHB-Lite        16.666 ns  7.5 ns     8.92 ns
==============  =========  =========  ===========

For an output the inside part holds the clock insertion delay to the port flop, its clock-to-output delay and the
wire to the pin. The keypoint port has the least, so its flops are placed at the re-entrant corner beside their
pins.

The block is one flat level, so its timing is flat. The implementation flow times each corner as the sign-off
does: the flow platform's standard-cell views, the kit's SRAM views, and wire capacitance 12% above the nominal
extraction at the slow corner and 12% below it at the fast corner (run r16). Electrical repair keeps 20% of each
slew and capacitance limit free, which also covers the SRAM inputs' slew limit at the typical corner, 80% of the
slow corner's.

Every path between ``clk`` and ``hclk`` ends in a synchronizer or in a register that is held while a synchronized
qualifier is in flight, so these paths are bounded to 8.333 ns without clock latency and not checked for hold. The
path from ``rst_n`` to the first synchronizer stage is bounded the same way.


Resets
======

``rst_n`` (core) and ``hresetn`` (AHB) are independent. Both clocks run during either reset.

Core reset
----------

``rst_n`` is sampled by a two-flop synchronizer on ``clk`` that has no asynchronous clear, so the internal core
reset asserts and releases on ``clk`` edges, two edges after ``rst_n`` changes. No port output can therefore change
between clock edges. With ``test_mode`` at 1 the synchronizer is bypassed and ``rst_n`` acts directly, on the core
and on the AHB side's crossing flops. The core flops use the internal reset as their asynchronous reset.

A core reset alone clears the queue, the issue ring, the credits, the output FIFO, the test pipeline, the phase
(back to LOAD with a beat count of 0), the core threshold registers and their valid flag, and the keypoint and drop
counters. It does not clear the SRAM contents, but the tile must be loaded again. The AHB side sees the core reset
through a synchronizer. It abandons any threshold push in progress, clears the tile error bit, reads the counters
as 0, and pushes its registers again once the core is out of reset. ``cand_ready`` rises only after that push.

AHB reset
---------

``hresetn`` drives the AHB-domain flops directly. The SoC releases it synchronously to ``hclk``, as the AHB-Lite
protocol defines, so the slave takes a transfer in the first ``hclk`` cycle after the release, and the release is
timed by recovery and removal checks like the other AHB inputs. An AHB reset alone returns the registers to their
reset values and pushes those values to the core, which keeps working. Tests that start before the core loads the
reset values use the previous pair. The counters keep counting because they live in the core domain.

The push sends a 32-bit hold register that is loaded only when a push starts and that no reset clears, so the
core never loads a value that a reset is changing. The core side needs no copy of the AHB reset, because the push
handshake clears itself. The core's request synchronizer resets to 1, so a core reset gives no false request edge,
and the AHB side's acknowledge synchronizer resets to 1, so no push starts until the core's acknowledge is seen low.

Minimum lengths
---------------

``rst_n`` must be low for at least 12 ``clk`` cycles and at least 4 ``hclk`` cycles, whichever is longer. The core
synchronizer takes a low ``rst_n`` at the second ``clk`` edge, or at the third if its first sample resolves late.
The internal reset then clears every core flop that has a reset at once, and the data registers without one are
ignored because their valid flags are cleared. It also clears the AHB side's reset synchronizer at once,
which abandons any push and clears the status and counter crossings, and it holds the core's request synchronizer
at 1 and its acknowledge at 0, which leaves the handshake idle. Everything that the core reset must clear is
therefore cleared within three ``clk`` edges of ``rst_n`` falling, and 12 cycles leave nine of margin. The bound
in ``hclk`` cycles keeps the internal reset low across at least three ``hclk`` edges, so the AHB side's reset
synchronizer would take the reset as a synchronized input even without its asynchronous clear.

``hresetn`` must be low for at least 4 ``hclk`` cycles and at least 8 ``clk`` cycles. The request falls when
``hresetn`` asserts. If the core had already taken the rising request, it loads the old hold register and raises
its acknowledge within three ``clk`` edges, then sees the request low through its synchronizer and drops the
acknowledge within three more. Eight ``clk`` cycles let this finish while the AHB side is still in reset, so the
push of the reset values starts only when the core is idle. Four ``hclk`` cycles are the same time at the nominal
ratio and keep the rule valid when the SoC counts in ``hclk`` cycles.


Clock-domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Signal
     - Direction
     - Method
   * - thresholds
     - ``hclk`` to ``clk``
     - 32-bit hold register with a four-phase request and acknowledge, each through two flops
   * - internal core reset
     - ``clk`` to ``hclk``
     - reset synchronizer, asserted at once and released after two ``hclk`` edges
   * - tile error
     - ``clk`` to ``hclk``
     - toggle through two flops, edge detected in ``hclk``
   * - tile error taken
     - ``hclk`` to ``clk``
     - level through two flops, which releases the next toggle
   * - REFINE phase
     - ``clk`` to ``hclk``
     - level through two flops
   * - keypoint and drop counts
     - ``clk`` to ``hclk``
     - 16-bit Gray code through two flops
   * - keypoint offered (A1 only)
     - ``clk`` to ``hclk``
     - level through two spare flops (STATUS[4])

The tile error toggle changes only when the taken flag that returns from ``hclk`` equals it, so ``hclk`` sees every
change. An error that arrives while a change is in flight sets a pending flag, and the pending errors send one
toggle once the flag returns. The first error of a group therefore sets STATUS[0] and the errors that follow it set
the bit once more, and none is lost at any ratio of the clocks. Only ``hresetn``, which clears STATUS[0] but not the
receiver, can take an error that is in flight as it asserts. The clock side of the crossing and the receiver follow
the core reset.

A Gray-coded count must change by at most one in a ``clk`` cycle. Up to three drops can occur in one cycle (an
out-of-range removal, a decision drop and a test drop), so the surplus is held and counted in later cycles.

When the core sees the rising request it loads both threshold fields from the hold register in one cycle, sets the
threshold valid flag and raises the acknowledge. The request falls when the synchronized acknowledge is seen high,
and the acknowledge falls when the request is seen low. A push starts after the release of ``hresetn``, after any
write to CONTRAST or EDGE, and after the core leaves reset, and only when the request and the synchronized
acknowledge are both low. A push requested while another is in progress starts when it ends and carries the
latest register values.


Memories
========

The ten macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist``, each 784.48 x 191.34 um with its signal pins on one long
edge on Metal2. Each is instantiated in ``kpr_sram`` with the bit mask tied high, every BIST input tied low and
``A_DLY`` tied high. A read returns its word one cycle after the edge that samples the address, and the word is
held until the next read. The supply pins ``VDD!`` and ``VDDARRAY!`` are both connected to VDD.

At the slow corner the clock-to-output delay is 6.4 to 6.7 ns, and the hold time is 0.85 ns on the address and
1.05 ns on the data inputs. Every read is therefore captured in a 64-bit landing register beside the macro pins,
and the address and write data are registered in the same bank slice. As each word lands, the samples it holds for
the window move to the row staging register at the mouth of the channel (two rows of three samples, 96 bits), and
each completed row travels to the hub on the bank's own 48-bit bus.


Floorplan
=========

Outline
-------

The outline is an L. Its bounding box is 1.5 times as wide as it is tall, and its north-east quarter is cut out
for the descriptor block's orientation SRAM. The core area of the L is the cell area plus the macro area, divided
by the starting utilization of 53%. The ten macros take 10 x 784.48 x 191.34 um = 1,501,024 um\ :sup:`2`. The L
is three quarters of its bounding box, so a box of height H has ``1.5 H^2 = 4/3 x core area``.

The plan started from an estimated cell area of 0.60 mm\ :sup:`2`, which gave a core bounding box of about
2,820 x 1,880 um. The synthesized area after scan replacement of run r03 is 0.904 mm\ :sup:`2`, so the L core is
(0.904 + 1.501) / 0.53 = 4.54 mm\ :sup:`2`, the box is 6.05 mm\ :sup:`2`, and H = 2,007 um. The core bounding
box is 3012.96 x 2007.18 um, and the re-entrant corner lies at half of each side. The outline was recomputed at
every synthesis until RTL freeze (run r10) and is now fixed: ``flow/config.tcl`` holds the core size, and the
floorplan reports the utilization that a later netlist gives over it (52.97% for the netlist of run r29).

Macros
------

All strips stand upright, 191.34 um wide and 784.48 um tall, in facing pairs that hold the even and odd bank of
one scale. One bank of a pair is placed in R90 west of a shared channel and the other in R270 east of it, so both
pin edges face the channel. A pair is 2 x 191.34 + 100 = 483 um wide with a 100 um channel and 463 um with the
minimum of 80 um.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - south arm
     - scales 2, 1 and 0 from west to east, flush with the east and south core edges, about 1,450 x 784 um, which
       reaches about 40 um into the corner quadrant
   * - band along the notch's south edge
     - row staging registers of the south banks, buses to the hub, keypoint pins near the corner
   * - west arm
     - scales 4 and 3 from west to east, flush with the north and west core edges, about 970 x 784 um
   * - band below the west-arm pairs
     - row staging registers of the west banks and buses to the hub
   * - corner quadrant (hub)
     - queue and issue near the west edge, neighborhood register and derivatives where the two bands meet,
       solver and multipliers in the middle, AHB slave along the south edge, output FIFO at the re-entrant corner

Scale 2 is read by every candidate, scales 1 and 3 by two of the three candidate scales, and scales 0 and 4 by one,
so the most used pairs sit nearest the re-entrant corner. Both bands end at the neighborhood register, so no bus
turns the corner of the L. The area of the west quadrant east of the two pairs is open standard-cell area beside
the hub.

Channels and bands
------------------

A bank slice holds the address (9 flops), the write data (64), the macro enables (3) and the landing word (64),
which is 140 flops. At 65.3 um\ :sup:`2` for ``sg13g2_sdfrbpq_2`` (17.28 x 3.78 um) and an estimated 1.35 times
that for the input multiplexers and clock gates, a pair needs about 24,700 um\ :sup:`2`, plus about 1,400
um\ :sup:`2` for at most one ``sg13g2_buf_2`` hold buffer on each of the 152 macro inputs of the pair. This is about
42% of an 80 um channel (62,700 um\ :sup:`2`) and about 33% of a 100 um one.

The bands are the height of a quadrant less the macro height, 938.6 - 784.5 = 154 um at the estimated area. Metal3
and Metal5 run horizontally at a 0.42 um pitch, which gives 366 tracks each, 732 in all. The band along the notch
carries 514 bus wires of the south banks (six read buses of 48 bits, write data, addresses and enables) and the 66
keypoint wires, 79% of those tracks, beside the placed row staging registers. The south read buses therefore also
run on Metal5 over the macros, which block only Metal1 to Metal4 and carry no Metal5 supply. The band shrinks to
114 um if the cell area comes out 30% lower, which is a further reason to recompute the outline at synthesis.

Pins
----

===================================  ===============================================  ======
Edge                                 Ports                                            Pins
===================================  ===============================================  ======
west edge of the corner quadrant     ``clk``, ``rst_n``, tile port, candidate port    103
south edge of the corner quadrant    ``hclk``, ``hresetn``, AHB-Lite, test ports      106
inner edges of the notch             keypoint port, split over both edges             66
===================================  ===============================================  ======

The keypoint pins sit on both inner edges of the notch close to the re-entrant corner, beside the output FIFO.


Clock tree
==========

Both clocks are built by the flow's own script, level by level from the registers up. The stock tree builder gave
each clock gate a tree of its own shape and then balanced the gates against each other with delay buffers, which
left release 1.0 with 3,143 clock buffers, up to 29 stages and 4.36 ns of insertion delay for its 8,340 ``clk``
registers (run r35). In the revised tree every register of a clock passes the same kinds of stage in the same
order, and each buffer is sized for its own load.

``clk`` enters on the west edge at y = 428 um. Repeaters about 500 um apart (the distance divided by 500 um and
rounded) run straight from the pin to the root, which stands at the centre of the loads of the upper levels in the
hub. Below the root the levels are:

==========  ===========================================  ======================  ==============================
Level       Count                                        Loads                   Placement
==========  ===========================================  ======================  ==============================
trunk       3 on ``clk``, 1 on ``hclk``                  next repeater or root,  on the line from the pin to
                                                         and the macro branches  the root
upper       3 levels on ``clk``, 1 on ``hclk``           at most 7               centre of the loads
gate        one clock gate (``sg13g2_slgcp_1``)          driver or middle        centre of its registers
driver      1 for each gate with more than one middle    middles                 beside the gate
middle      1 for each 8 leaves                          at most 8               centre of the loads
leaf        1 for each 8 registers                       at most 8               centre of the loads
==========  ===========================================  ======================  ==============================

Registers without a clock gate (503 on ``clk``, 82 on ``hclk``) get leaves and middles in the same way and, in
place of the gate, one buffer for each middle, so that they pass as many stages as the registers of a gate without
a driver. The loads of a net are split along the longer side of their bounding box so that the first part holds a
whole number of full groups, and each part is split again until it holds at most the fanout. A net of n loads
therefore gets ceil(n/8) groups, each compact.

Sizes
-----

The standard-cell library limits every output, clock nets included, to a fanout of 8. Two levels of eight below a
gate serve 64 registers and three serve 512, and the largest gate drives 251 (``u_solver.u_gate_c22``). The 8,503
registers of both clocks need at least 1,063 leaves, and every gate needs a middle. The routed tree of run r38 holds
1,497 buffers: 1,272 below the 171 gates, 94 for the ungated registers, 31 in the upper levels, 7 for their balance,
4 in the trunks, 87 on the macro branches and 2 that the clock sink step put beside slow sinks. The upper levels take
at most seven loads, which leaves a free load on each of their nets.

Each buffer takes the smallest cell whose load limit covers the capacitance that it drives, its loads' input pins
plus the wire, estimated at the platform's 0.145 fF/um over the half perimeter of the net:

==================  ==================  ============
Cell                Input capacitance   Load up to
==================  ==================  ============
``sg13g2_buf_2``    2.5 fF              15 fF
``sg13g2_buf_4``    3.6 fF              40 fF
``sg13g2_buf_8``    8.2 fF              90 fF
``sg13g2_buf_16``   16.2 fF             any
==================  ==================  ============

The limits keep the load of a ``sg13g2_buf_4`` or ``sg13g2_buf_8`` below 11 times its own input capacitance. A
leaf with eight flops (8 x 2.79 fF and about 60 um of wire, 31 fF) takes a ``sg13g2_buf_4``, and after the late
kit update (10% more wire capacitance) it still does at 32.5 fF. A middle whose leaves lie far apart drives more:
the 1.4 mm middle net of the write data of bank 3 (232 fF) takes a ``sg13g2_buf_16`` and is the slowest stage of
the tree. The trunk repeaters are sized again once the macro branches hang on them.

From the pin a gated ``clk`` register passes three trunk repeaters, three upper levels, the gate, the driver where
there is one, a middle and a leaf. At about 0.2 ns a stage at the slow corner this plans the insertion delay at
2.0 to 2.6 ns, against 4.36 ns in release 1.0. The routed tree of run r38 reaches the ``clk`` registers at 1.96 to
2.76 ns at the slow corner.

Balance and skew
----------------

The upper levels reach the hub before the arms, because the root stands in the hub. Each buffer of the second
upper level whose registers arrive earlier than those of the latest one gets one ``sg13g2_buf_4`` in series at its
input for each whole 0.1 ns of the difference, in two passes. This lines up the branches of ``clk`` to within a
stage. The gate trees are not balanced against each other. A gate without a driver is one stage quicker than a
gate with one, and a gate whose registers lie far apart is slower, because its middles and driver drive long nets.
The skew between gate trees is therefore up to about 0.6 ns at the slow corner and 0.4 ns at the fast corner, and
hold repair covers it in both modes at every corner. Balancing every gate with series buffers would cost one to
three buffers for each of about a hundred early gates, more than the tree saves at the gate level.

Macro clocks
------------

The macro clock pins are fed by branches of their own, so that each can lead its bank slice by 0.7 ns at the slow
corner. A branch starts with a repeater beside the last or the second-to-last trunk repeater, whichever is nearer
the macro, and runs straight to a ``sg13g2_buf_8`` beside the pin with a repeater every 500 um. The repeaters are
``sg13g2_buf_8`` (500 um of wire and the next input, 81 fF), or ``sg13g2_buf_16`` on a branch that would arrive
too late. ``sg13g2_buf_2`` in series beside the pin then bring it to 0.7 ns before the mean arrival of its bank
slice within 50 ps at the clock tree stage. The trunk sees one small input for each branch, and the upper levels
none. The lead is set on placement parasitics, which overstate the delay of the long nets of the gate trees more
than that of the branches, whose delay lies mostly in their buffers. Routing therefore brings the slices 0.3 to
0.4 ns earlier, and the leads of run r38 came out at 0.44 to 0.75 ns.

The route stage therefore sets the leads again on routed parasitics (``flow/macro_lead.tcl``). At the start of each
repair round it measures the ten leads at the slow corner on the round's extraction. A branch more than 50 ps off
0.7 ns loses delay buffers from the pin end if it is late, or gains them if it is early, whenever that brings it
at least 20 ps closer. A late branch without delay buffers loses its pin buffer, so that its last repeater drives
the pin, with an antenna diode beside the pin. The round's legalization and ECO route then carry the change. On
r38's clock tree this gave 0.631 to 0.760 ns (run r40). Two banks stay more than 50 ps early, because the next
buffer step would take them past 0.75 ns.

A read launched 0.7 ns early arrives at most 6.0 ns after the slice clock, which leaves 8.333 - 0.25 - 6.0 =
2.08 ns for the wire to the landing register and its setup, against 1.38 ns without the lead. With 5% of
on-chip variation on the access time and on the unshared clock paths, and a landing register up to 0.2 ns earlier
than the slice mean, about 1.4 ns remain. At the macro inputs the lead reduces the hold requirement seen from the
slice flops at the slow corner to 0.15 ns on the address and 0.35 ns on the data. At the fast corner the lead is
about 0.3 ns, so the data inputs can need more than one hold buffer. Hold repair sizes this, and the number of hold
cells before macro inputs is counted on the routed database.

Clock gates and scan chains
---------------------------

A clock gate is moved to the centre of its registers before its tree is built. Its enable comes from a register of
the same clock and must reach the gate's latch before the gate's clock rises, up to one gate tree (1.2 ns) ahead
of the launching register's clock. With the gate's setup (about 0.15 ns), the uncertainty and the variation on the
unshared clock path, the enable keeps about 6.4 ns. The enable's hold check sees the skew between the launching
register and the gate, which can be near zero where a compact gate in a delayed branch meets a register of an
undelayed one, so enables are included in hold repair like any other endpoint, and the sign-off checks the clock
gating setup and hold at every corner.

The scan chains are ordered by position with a penalty of 100 um on each step between registers of different clock
gates, so that a chain keeps to one gate tree where it can. On the placement of release 1.0 this cut the steps
between gate trees from 3,806 to 684 and lengthened the scan wire from 138 to 198 mm (run r37). A shift path
between two gate trees sees their difference in delay as skew, which hold repair covers in both modes.

``hclk`` enters on the south edge and has one upper level. It drives four gates of the AHB slave (read data, edge
and contrast thresholds, and the push register's hold word) and 82 ungated registers, each behind five stages. The
skew at the port registers, the insertion delay and the macro clock lead are measured on the routed database.


Power grid
==========

Standard-cell rows are supplied by Metal1 rails. Vertical TopMetal1 straps of VDD and VSS cross the whole core and
are the block's supply pins for the chip's TopMetal2 grid. No wire of the block is above TopMetal1. Upright macros
turn their Metal4 supply stripes east-west, so the TopMetal1 straps reach them with stacked vias through Metal5.
Metal5 carries no supply over the macros and stays free for the read buses. The stacks onto the macros use a
single cut, so that their Metal5 pads leave most Metal5 tracks free where east-west signals cross a strap. Every macro is crossed by at least two
straps of each net, so no macro depends on one column of vias. With macros 191.34 um wide this limits the pitch of
each net's straps to 95 um. The straps are 5 um wide at a pitch of 60 um for each net. Every strap crossing
carries a via stack through the signal layers, and a pitch of 30 um cost 27% more global-route overflow (run
r08).

Static drop is held to 3% per rail (36 mV at the nominal 1.2 V), measured from feed points where the chip's
TopMetal2 straps cross the block's TopMetal1 straps, at the pitch that the integration notes assume. The chip
grid's own drop above those points is the chip's share of the limit.


Routing
=======

Signals are routed on Metal2 to TopMetal1. Over a macro only Metal5 runs east-west and only TopMetal1 runs
north-south, so the nets that the placer leaves across a strip use these two layers. The global router derates
Metal2 by 40%, Metal3 by 30% and TopMetal1 by 15% for pin access and the supply straps, and Metal4 and Metal5 not
at all, because their capacity over the macros is the one that binds (run r09). The bank slices are placed where
their hub connections pull them, partly outside their channels. Moving them into the channels after placement
made the channels carry every slice-to-hub wire north-south and raised the overflow more than twentyfold.

Repair after routing
--------------------

The route stage repairs the routed block in up to five rounds on extracted parasitics. Each round reads the
constraints again on its extraction, because the port delays are referenced to the register nearest the mean clock
arrival and the sign-off chooses that register after its own extraction. A choice made on unloaded wires put every
input hold of r38 30 ps low (run r41). A round sets the SRAM clock leads (see Macro clocks), repairs slew,
capacitance and fanout, then setup to 0.3 ns and hold to 0.05 ns, legalizes the new and resized cells, and routes
the changed nets again. The setup margin is wider than the earlier stages' 0.15 ns, because r43 ended its rounds
with the ``kp_ready`` paths 0.1 ns short of release 1.0's slack.

Hold cells go in at the tree and route stages on estimated parasitics, and before the first round moves the SRAM
clocks earlier. On r44's routed block 305 of the 725 hold cells left every path through them at least 0.10 ns of
hold slack at both corners without their own delay, most of them before SRAM inputs. The first round that sets no
lead therefore takes out each hold cell whose worst path keeps 0.10 ns at both corners without it, the hold margin
and a guard of 0.05 ns for the rerouted net. The cells are judged one at a time, each on the timing left by the
ones already taken out, and a joined net is timed without wire until it is routed, which makes its loads early.
That round repairs no hold, and the next round judges the routed nets and repairs any miss.

The hold repair can leave an endpoint in every round. In r43 and r44 the data input ``A_DIN[41]`` of bank 1,
whose hold time at the slow corner is 0.82 ns, missed by 4 ps after five rounds, and on r44's routed block each
round's repair left another data input of bank 1, whose lead is the shortest, 7 to 19 ps short once routed. An
endpoint that misses hold at the start of two rounds in a row, and a macro input at once, gets a
``sg13g2_dlygate4sd3_1`` of its own before it, if its setup slack at every corner is at least 1.0 ns.


Test
====

Every flop is a scan flop. There are eight chains, stitched by placement. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``hclk``, so the two domains never share a chain, and no chain ends on the first stage of a
synchronizer. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. In the RTL ``scan_out`` is tied to 0 and
the flow connects it. Each chain ends on a flop that stays known after reset in functional operation, so
``scan_out`` is never unknown there. Such a flop has a reset, and no flop without a reset and no SRAM output
reaches its data or clock input through any cell. The reset inputs themselves are not followed, because the
reset network settles within the minimum reset length. Such flops are few (58 of 8,503 in run r30) and lie in the
control logic, so each chain takes the one nearest its region as its last flop.

Every scan flop of the kit has a reset pin, so a flop without a reset has it tied high. One tie cell serves up to
eight tied pins (the library's fanout limit) within 40 um, and the same holds for the tied test pins of the SRAMs.
A tie cell for each pin would take 72,800 um\ :sup:`2`, 1.6% of the L (run r31).

Register banks that load under an enable (bank slices, landing and neighborhood registers, queue and FIFO
entries, solver stages, threshold and hold registers) are clocked through ``kpr_clock_gate``, which contains
``sg13g2_slgcp_1`` with its test enable on ``scan_en``. Every gated clock therefore runs during shift. With
``test_mode`` at 1 the core reset synchronizer is bypassed, so ``rst_n`` controls the core reset directly, and it
also resets the AHB side's crossing flops in place of the synchronized core reset, which comes from a scan flop.
Every asynchronous reset is then held from a port in scan capture as in shift. ``scripts/check_test_resets.py``
simulates each level's netlist with ``test_mode`` at 1 on 4,096 random states of the flops and macros, and fails
if a reset or set pin is asserted while ``rst_n`` and ``hresetn`` are 1, or if a pin that follows one of them is
not asserted in every state while it is 0.


Spare cells
===========

Revision A0 places spare cells in the base layers, so that a fix found after tape-out can be made in the metal
layers alone (revision A1). The spares come from the flow and not from the RTL. The stage ``5_spares.odb`` places
them after global placement with ``flow/spares.py``, from the plan in ``flow/spare_plan.tcl``, which
``scripts/check_spares.py`` also reads.

The requirements ask that every cell serve the function. The spares are the one exception. They are kept so that
a fix can be made on Metal1 to Metal3 alone, and until an ECO takes one into use a spare drives no functional
net.

Group
-----

Spares are meant for fixes that are not yet known, so every group holds the same small set of cells:

==================  =====================  =====  ==========
Kind                Cell                   Count  Area (um2)
==================  =====================  =====  ==========
inverter            ``sg13g2_inv_2``       4      29.03
NAND2               ``sg13g2_nand2_1``     2      14.52
NOR2                ``sg13g2_nor2_1``      2      14.52
AND2                ``sg13g2_and2_1``      1      9.07
OR2                 ``sg13g2_or2_1``       1      9.07
AND-OR-invert       ``sg13g2_a21oi_1``     1      9.07
OR-AND-invert       ``sg13g2_o21ai_1``     1      9.07
multiplexer         ``sg13g2_mux2_1``      2      36.29
XOR                 ``sg13g2_xor2_1``      1      14.52
buffer              ``sg13g2_buf_2``       1      9.07
buffer              ``sg13g2_buf_4``       1      14.52
scan flop, reset    ``sg13g2_sdfrbpq_2``   2      130.64
antenna diode       ``sg13g2_antennanp``   1      5.44
tie low             ``sg13g2_tielo``       5      36.29
tie high            ``sg13g2_tiehi``       1      7.26
group                                      26     348.37
==================  =====================  =====  ==========

Every cell is legal under the late kit update. The buffers start at drive 2 because the update bans
``sg13g2_buf_1``, and the flop is the drive-2 scan flop because the update bans the drive-1 scan flops. The ECO of
the kit update swaps only banned masters, so it never touches a spare.

Four inverters, the AND2 and the OR2 cover a positive AND or OR and the inversions that A1 needs within one group.
Two multiplexers let a register with an enable be built from one group. The groups carry no spare clock gate.
Each one would bring a gate and a leaf into the clock tree, about two buffers a group, and 120 more clock buffers
would not fit in the 74 of room under the limit of 1,571.

Count and position
------------------

The logic of run r38 takes 1,075,823 um\ :sup:`2` without the macros. One to two percent of it is 10,758 to
21,516 um\ :sup:`2`, or 31 to 61 groups of 348.37 um\ :sup:`2`. The plan uses 60 groups (1,560 cells,
20,902 um\ :sup:`2`, 1.94%), which keeps about 600 um\ :sup:`2` below the upper bound.

The placed cells are split by recursive bisection along the longer side of their box into 60 regions of equal
cell area, about 16,900 um\ :sup:`2` each on the placement of run r38. The groups therefore follow the logic
density and the data flow over both arms of the L. A group stands at the cell of its region nearest to the
region's area centroid, which keeps it off the macros, and its cells are legalized there with every other cell
locked.

A macro blocks Metal1 to Metal4, so a group on the far side of one is a long way round on the layers that A1 may
change. A register in the channel of scale 4 at (250, 1600) um, for example, is 490 um from the channel of scale
3 along the axes and 1,260 um by path. Every channel between the banks of a pair and both bands must therefore hold
a group. Where bisection leaves one empty, the group of the region that holds most of that area's logic moves to
the area's cell nearest its position, unless it is the only group of another area. On r38's placement this moves
group 0 into the channel of scale 4.

=======================  ===============
Area                     Groups
=======================  ===============
channel of scale 4       0
channel of scale 3       28
channel of scale 2       52, 53
channel of scale 1       56
channel of scale 0       58, 59
band of the west arm     23, 26, 27
band of the south arm    54, 55, 57
=======================  ===============

On r38's placement 42 groups fall in the corner quadrant, 10 in the west arm and 8 in the south arm, and the cells
of a group lie within 59 um of its position.

Reach is the length of the path from a register to the nearest group position on a 5 um grid of the rows, with
every macro and its halo blocked (``flow/spare_reach.py``). The A1 patch ranks spares by the same function. On
r38's placement the mean reach is 101 um, 90% of the registers lie within 165 um of a group and 95% within 210 um.
The farthest is 365 um away, a write data flop of bank 2 in the channel of scale 1.

Connections
-----------

Every input of a gate, the data input of each flop and the pin of the antenna diode are tied low to one of the
group's own ``sg13g2_tielo`` cells. A group has 35 such pins, so five tie cells keep within the library's fanout
limit of 8 (seven pins on each). The ``RESET_B`` pins of the two flops are tied high to the group's
``sg13g2_tiehi`` cell. Every gate output is left open, so no spare loads a functional net. An ECO takes a spare by
moving its inputs from the tie net to functional nets and connecting its output. A net that fails the antenna
check after A1's routing takes the group's diode.

Every spare gate, tie cell and diode is marked dont_touch, so repair_design, repair_timing (setup and hold) and
remove_buffers neither resize nor remove it. Every spare, flops included, is placed FIRM. Later legalization in
stitching, clock tree, routing repair and the kit update's ECO treats a FIRM cell as fixed, and OpenDB refuses
to move one.

Clocking and reset
------------------

The spare flops are clocked in the base layers. A metal-only ECO could hang an unclocked flop only on an existing
leaf, most of which already drive the fanout limit of 8, and the new load would move that leaf's arrival. Each
spare flop hangs on the clock net of its domain's port as an ordinary ungated register, and the tree builder gives
it leaves and middles like the other ungated registers and balances it with them. The flops are not marked
dont_touch, because the tree builder inserts its buffers on the sink nets and stops with ODB-0370 at a dont_touch
sink, stitching connects their scan inputs, and hold repair stops with RSZ-3009 on a scan path into a dont_touch
flop. A repair of the route stage that resizes a spare flop leaves it PLACED (run r43), so each repair round sets
the spares FIRM again, and ``scripts/check_spares.py`` holds their master and place.

A1 takes two ``hclk`` flops in the AHB region, so a single group there would leave none for a second fix. Eight
spare flops are therefore on ``hclk``. The groups are ranked by path from the ``hclk`` register nearest the centroid of all ``hclk`` registers,
and the first four clock their flops on ``hclk``. Every other group is on ``clk``. On r38's placement these are
groups 7, 8, 9 and 10, at (752, 93), (930, 96), (800, 289) and (947, 278) um beside the AHB-Lite slave on the
south edge. Group 7 is the nearest group of 147 of the 163 ``hclk`` registers, group 8 of 12 and group 9 of 4. Of
the 120 spare flops, 112 are on ``clk`` and 8 on ``hclk``. The ungated registers of ``clk`` grow from 503 to 615
and those of ``hclk`` from 82 to 90. Note that the spare flops are loads of the upper levels like any other, so the
root of ``clk``, its trunk and the balance of its upper levels move with them. The clock figures, the macro clock
leads and the hold cells must therefore be measured again on the routed database with spares.

``D`` is tied low and ``RESET_B`` high, so a spare flop shifts on its chain. Its ``Q`` is unknown after power-up
until its first clock edge and 0 after it. An ECO that uses a spare flop must move ``RESET_B`` from the tie onto
the reset of the flop's domain, and the A1 patch does so.

Scan
----

Every spare flop has ``SCE`` on the nearest leaf of the ``scan_en`` buffer tree, and stitching puts it on a chain
of its own clock like any other flop. A flop that an ECO takes into use therefore stays on its chain, and the block
remains full scan. A spare flop has no functional reset, so it never stays known after reset, and stitching never
ends a chain on one (see "Test").

==================================  ===================  ===================
Figure                              Run r38              With spares
==================================  ===================  ===================
scan flops                          8,503                8,623
flops in chains 0 to 6 (``clk``)    1,191 or 1,192       1,207 or 1,208
flops in chain 7 (``hclk``)         163                  171
scan wire between flops             197.5 mm             205.2 mm
steps between clock gate trees      684                  723
==================================  ===================  ===================

The figures with spares are those of the stitching step on r38's placement.

Cost
----

=========================================  ===============================  =========================
Figure                                     Run r38                          Spares
=========================================  ===============================  =========================
cell area                                  1,075,823 um\ :sup:`2`           +20,902 um\ :sup:`2`
utilization over the L after placement     55.42%                           55.88% (limit 60%)
leakage, slow corner                       92.2 uW                          +0.95 uW
tie nets                                   1,646 nets, 12,078 pins          +360 nets, +2,220 pins
tie wire, half perimeter                   4,855 mm of routed signal wire   14.3 mm
clock sinks                                8,503 registers                  +112 on ``clk``, +8 on
                                                                            ``hclk``
clock buffers                              1,497                            +20
clock tree power                           10.01 mW                         -0.22 mW
spare flop power                           none                             0.66 mW
latest ``clk`` register, slow corner       3.038 ns                         +0.109 ns
hold buffers                               312                              +12
=========================================  ===============================  =========================

The tie nets of run r38 are counted on its final database. They hold the reset pins of the 7,929 flops without
reset, the SRAMs' test pins and other constant inputs (see "Test"). Leakage, clock buffers, power, the latest
arrival and hold buffers are taken after the clock tree stage (``7_cts.odb``) of run r38 and of the same stages
run with spares on r38's placement, at the slow corner with placement parasitics. The power figures are vectorless
and the leakage figures the Liberty's average over input states, so both are estimates. The tree built with spares
has 20 more buffers but 0.22 mW less power than r38's, so the clock cost of the spares is better read from the
spare flops' own 0.66 mW, of which their clock pins take 0.63 mW. The tie wire is measured on the half perimeters of the tie nets at the spare stage.

Checks
------

``scripts/check_spares.py`` reads a database and the plan, and fails unless every planned spare is present and no
other, of its cell, placed FIRM inside the die, marked dont_touch if and only if it is not a flop, with every
input on a tie of its own group, every gate output unloaded, each tie within the fanout limit and within its
group, each flop clock reaching a clock port, each flop ``RESET_B`` on its group's tie high, ``SCE`` on
``scan_en`` and ``Q`` on the scan path alone (with the buffers and antenna diodes of that path). Given the chain list it also fails unless every spare flop is on a
chain and no chain ends on one, and given a start database it fails when a spare has changed its master, place or
orientation since then. ``make signoff`` runs it on the frozen database against ``5_spares.odb`` and on the ECO
database against the frozen one, and ``make spares-selftest`` shows it failing on a spare moved, on an input left
untied and on a chain that ends on a spare flop.


Late kit update
===============

After closure the kit is updated. The update bans the drive-1 scan flops (``sg13g2_sdfbbp_1``,
``sg13g2_sdfrbp_1``, ``sg13g2_sdfrbpq_1``), the delay cells (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``) and ``sg13g2_buf_1``, and raises the capacitance of Metal1 to Metal5 by 10%. The update
is applied by script to a run-time copy of the installed kit at build time, and it is taken onto the frozen
database as an ECO that closes against the same targets. Two results count. No banned cell remains in the ECO
netlist, and the outline, macro placement and pins are unchanged from the frozen design.

Synthesis maps most flops to drive-1 cells, and scan replacement keeps the drive, so the frozen design holds about
8,500 ``sg13g2_sdfrbpq_1`` flops. Hold repair adds delay cells. The repairs of placement, clock tree and routing
leave out ``sg13g2_buf_1``, whose fanout buffers took 0.4 to 0.5 ns a stage on the worst routed paths (runs/r23).
The repair after scan stitching used it up to r26, which holds 79 of them, all fanout buffers. The ECO replaces each
flop by its drive-2 version, which is 0.48 um wider, each ``sg13g2_buf_1`` by ``sg13g2_buf_2`` and each delay cell
by ``sg13g2_buf_2`` before hold is repaired again. At 53% utilization the
rows have room for the wider cells, which legalization places with the unchanged cells locked. The flow repairs
setup to a margin of 150 ps at the slow corner. This margin is an estimate of the slowdown that 10% more wire
capacitance causes on a path of about 7.8 ns, of which wire load is taken to cause at most 1.5 ns, and the ECO run
measures the slack actually lost.


Metal-only revision
===================

Revision A1 is made from revision A0 by changing Metal1 to Metal3 and Via1 to Via2 alone. Every other mask of A0 is
reused, so A1 costs the chip five reticles. The change uses only the spare cells that A0 carries (see "Spare
cells"), and no cell is added, removed or moved.

Start
-----

A1 starts from the database of the late kit update's ECO on A0 (``build/dundalk_kpr_eco/final.odb``), because
that is the layout whose masks are made, and it is timed and signed off under the updated kit. A0's own RTL, flow
and ECO scripts stay as they are, so make still rebuilds A0. A1's RTL and testbench differences are patches in
``eco/`` that make applies to copies under ``build/a1/``, and the second design file ``design_a1.json`` names the
copies.

Patch
-----

No tool computes a functional patch, so the patch is derived by script from a synthesis of A1:

1. A1's RTL is synthesized with the flow's own synthesis script and settings into the reference netlist of A1's
   sign-off.
2. The combinational logic of both netlists is simulated on the same random values of register outputs, macro
   outputs and ports, with ``scan_en`` at 0 and ``test_mode`` free, as in the sign-off's equivalence check, so
   that a net that equals another only in functional mode (such as the AHB side's reset select) never stands in
   for it. A register decode is met by one random pattern in 4,096, so at least 65,536 patterns are simulated,
   half of them with the AHB address-phase registers set to a mapped offset. Registers are matched by name, and
   every register input and output port whose function differs is a changed point. A register that A1 has and A0
   lacks is a new point. The simulation only proposes the points, and the sign-off's equivalence check of A1 proves
   the result.
3. Each changed point is first tried as a rewire: an input pin in its cone that, moved onto a net that A0 already
   has, gives A1's function. Otherwise the part of A1's cone above the nearest nets whose functions A0 already has
   is mapped onto spare kinds. A new register takes a spare flop of its own clock.
4. The spares are found by query, nearest first to the pins they drive and read, by the length of a path on
   Metal1 to Metal3 around the macros. Hold at the fast corner is timed for each candidate before it is taken,
   because a spare buffer adds only about 45 ps there. A wire detour on Metal2 and Metal3 is the first hold fix,
   then spare buffers and inverter pairs.
5. A spare's dont_touch is cleared while its pins are connected and set again after, since OpenDB refuses to
   connect a dont_touch instance (ODB-0369, ODB-0370). Its inputs are taken off the tie net, an unused input of a
   used spare stays on a tie of the non-controlling value, and the spares keep their names, so that the frozen
   placement check sees no cell removed or added. The equivalence check pairs a spare flop with its register of
   A1 by function. If it cannot, the two flops are renamed to A1's register names and listed under the frozen
   check's exceptions with that reason.

For the three points of A1 the plan expects the following, which the derivation must confirm:

===============================  ==========================================================  ==================
Point                            Patch                                                       Spares
===============================  ==========================================================  ==================
KEYPOINTS increment              the counter's increment input moves from the FIFO write      none
                                 onto ``u_outfifo.kp_release_q``
ID bits 1 and 0                  bit 1 of the read-data register gets the ID select ORed       about 2 gates
                                 in and bit 0 loses it
STATUS[4]                        two flops on ``hclk`` from a group in the AHB region,        2 flops, about 3
                                 their reset pins onto the AHB reset, and the select of       gates
                                 STATUS, the second flop and the core-reset bit combined
                                 into bit 4
===============================  ==========================================================  ==================

The synchronizer's input comes from ``u_outfifo.kp_valid_q``. In run r38 the output FIFO's flops stand in the
hub at about (1031, 1168) um, 475 um west of the re-entrant corner, and the nearest ``hclk`` spare flops stand in
group 7 with the AHB synchronizers near (752, 93) um, about 1.35 mm of Manhattan distance away. The crossing has no timing
requirement beyond the existing clock groups, and the two stages stand in one group, within 50 um, with a whole
``hclk`` cycle (16.7 ns) to settle. A wire of that length adds about 290 fF at the slow corner (0.17 to 0.18
fF/um on Metal2 and Metal3, the update's 10% and the flow's 12% derate), which is within the 0.6 pF limit of
``sg13g2_sdfrbpq_2`` but would add several hundred picoseconds to the path from ``kp_valid_q`` to the
``kp_valid`` port, the port with the least time inside the block. The synchronizer's input is therefore taken
through a spare buffer. Its stub still loads the port net, about 20 to 39 fF for a group 94 to 178 um away, or
50 to 90 ps at the slow corner, so the buffer is taken from the group nearest to the existing ``kp_valid``
wiring, and the keypoint port is timed at the slow corner under the update before the tap is accepted.

The antenna rule allows 200 times the gate area of Metal1 to Metal3 on a net before its driver joins it,
21.8 um\ :sup:`2` for the 0.109 um\ :sup:`2` data input of a flop, which is about 110 um of minimum-width
Metal2. Metal2 is the only upright layer of the three, so a long north-south leg that reaches its driver only
through Metal3 fails, and a spare buffer at the input sees the same leg. The route therefore joins each input to
Metal3 within 100 um and its driver on Metal2 or below. The router's antenna check runs on the rerouted nets, and
a net that still fails takes the group's spare antenna diode (``sg13g2_antennanp``).

Routing and masks
-----------------

The nets rerouted are those whose pins change: the nets of the patch, the tie nets that lose a spare input, and
the existing nets that gain or lose a load. An existing net may have wiring on Metal4 and Metal5, so it is never
routed again as a whole. Every existing shape is kept, a new load gets a branch on Metal1 to Metal3 from its pin to
the nearest shape of the net on those layers, and a load taken off loses only its own stub. The router moves wires
beside the ones it is given, and a FIXED wire does not hold it. The branches are therefore routed in a scratch
session read from the DEF, in which every other wire is held as special wiring, with signal routing limited to
Metal1 to Metal3, and their wiring is then added to A1's DEF. The rest of the DEF is A0's. With every other wire
held, the first attempt of run r43 left 11 markers at the pin access of loads and spares. The budget allows any
net's Metal1 to Metal3 wiring to move, so a neighbour named in a marker is routed again in the next attempt with the
changed nets, keeping its wiring from Via3 up like theirs, for up to three attempts.

The block carries no metal fill, which the chip adds (see the integration notes), and its filler cells are base
layers, so A1 neither removes nor adds fill.

Checks
------

* The sign-off configuration ``signoff/dundalk_kpr_a1.toml`` under the updated kit: equivalence with the synthesis
  of A1, the RTL check against A1's RTL, the patched testbench on RTL and netlist, coverage and mutants, crossings
  with the new synchronizer, no banned cell, and a frozen check against the kit-update database that keeps ports,
  outline, pins, pin order, placement and the base layers, and holds Via3, Metal4, Via4, Metal5, TopVia1 and
  TopMetal1 through its layers.
* The project's own layer-by-layer comparison of A1's GDS with the kit-update GDS, which fails on any differing
  layer outside Metal1 to Metal3 and Via1 to Via2.
* A net-by-net comparison of A1's DEF with the kit-update DEF, which fails on any held net whose wiring differs
  and on any shape of a changed net on Via3 or above that is not kept.
* ``scripts/check_spares.py`` on A1 with the list of spares used, which fails unless every other spare is
  unchanged and every unused input of a used spare stays tied.
* Timing at every corner, with the slack that A1 costs beside the kit update's. The rewired paths are short, so
  hold at the fast corner can fail on a path that gains no wire. A detour or spare buffers then go on the path.
  The updated kit's 10% extra wire capacitance is in A1's extraction, since A1 is extracted with the updated
  rules.


Verification
============

The testbench ``dundalk_kpr_tb`` checks every keypoint and drop against the reference model and is run by plusargs.
Every run ends with ``BENCH PASS`` as its last line or prints ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Covers
   * - ``+test=workload``
     - sustained workload with the queue kept full and mixed relocations, prints
       ``FIGURE iteration_interval_cycles``, activity for power
   * - ``+test=relocation``
     - idle block with arrivals aligned to the ring phase, prints ``FIGURE relocation_loop_cycles``
   * - ``+test=backtoback``
     - back-to-back candidates at every x mod 4 and y parity, two candidates converging on one sample
   * - ``+test=drops``
     - border, out-of-range and zero-determinant drops, the relocation limit, contrast and edge failures
   * - ``+test=backpressure``
     - ``kp_ready`` low for over 200 cycles with the ring full, then released
   * - ``+test=tiles``
     - short and long tiles each followed by a correct tile, a flag-only tile, the next tile's candidates queued
       while the last candidate relocates, a full queue during LOAD while the tile completes
   * - ``+test=tile_errors``
     - two one-beat short tiles on consecutive ``clk`` edges, at each ``clk`` edge of an ``hclk`` period, with
       ``hclk`` at 60 and at 25 MHz, each pair followed by a read of STATUS[0] and a clear
   * - ``+test=core_reset``
     - core reset alone in mid-traffic and in each ``clk`` cycle of a push, at minimum length, first access after
       the release
   * - ``+test=ahb_reset``
     - AHB reset alone in mid-traffic and in each ``clk`` cycle of a push, first write and read after the release
   * - ``+test=resets``
     - both resets together at minimum length from a random start state (``+seed=N``)
   * - ``+test=ahb``
     - register access, wait states from other slaves, unmapped addresses, threshold updates against tests in
       progress

The two figures are held to the limits of 4.0 cycles per iteration and 28 cycles per relocation.

Three mutants of the sign-off mutant draw survive the bench. They are listed here because no test at the ports
reaches them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - bit 15 of the KEYPOINTS counter stuck at 0
     - the bit is first set by the 32,768th keypoint, which needs about 70 full tiles of candidates and is beyond
       the bench's time budget
   * - ``u_gather.late_valid_q`` stuck at 1
     - the derivative unit and solver then also work on empty issue cycles, whose results the decision ignores
       because the slot is free, so only power changes
   * - first stage of the AHB side's core-reset synchronizer stuck at 1
     - the AHB side sees the core reset end one ``hclk`` cycle earlier, which moves the threshold push and the rise
       of ``cand_ready`` by one ``hclk`` cycle within the asynchronous uncertainty that the interface allows

Revision A1
-----------

The testbench of A1 is A0's testbench with the patch ``eco/a1_bench.patch``, which ``make a1-sources`` applies to
the copy under ``build/a1/``. It keeps every check and every run of A0's testbench, and ``design_a1.json`` lists
the same twelve runs. The values that A1 defines anew replace A0's: ID reads
``0x4B505232``, and KEYPOINTS reads 0 while ``kp_ready`` is held low.

Two rules are applied to every read of KEYPOINTS and STATUS in every run, as its data phase ends. Let A be the
``hclk`` edge that ends the read's address phase.

* KEYPOINTS must be at least the number of transfers made two ``clk`` periods and four ``hclk`` periods before A,
  and at most the number made two ``clk`` periods before A. The count restarts when ``rst_n`` is released. Within
  six ``hclk`` edges of a core reset the lower limit is 0, because a read as the reset asserts may return any bit
  cleared.
* STATUS[4] must equal ``kp_valid`` as sampled at the third or the second ``hclk`` edge before A, where a sample
  taken while ``hresetn`` is low counts as 0. It must be 0 in every read in which STATUS[3] is 1, and it may read
  0 within four edges of a core reset. Bits 31 to 5 must be 0.

The second rule is the latency stated under Registers in the interface specification, written as samples: a read
that ends at the first or second edge after a change returns the old value, one at the third edge either value,
and one from the fourth edge the new value.

The directed checks of A1 are placed in these runs:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Run
   * - KEYPOINTS read for 220 ``clk`` cycles while twelve keypoints fill the FIFO behind ``kp_ready`` held low,
       then 0
     - ``+test=backpressure``
   * - four single transfers from the full FIFO, with KEYPOINTS read in every ``hclk`` cycle around each, then 4
     - ``+test=backpressure``
   * - one keypoint at a time, four times, with STATUS read in every ``hclk`` cycle while ``kp_valid`` rises and
       while it falls after the only transfer
     - ``+test=backpressure``
   * - core reset asserted while ``kp_valid`` and ``kp_ready`` are both 1, for 12 ``clk`` cycles, with STATUS and
       KEYPOINTS read in every ``hclk`` cycle from before the reset to after its release
     - ``+test=core_reset``
   * - AHB reset asserted in a transfer, for four ``hclk`` cycles, then eight reads of STATUS from the first
       ``hclk`` cycle after the release (bit 4 is 0 in the first and 1 in the eighth), KEYPOINTS and ID
     - ``+test=ahb_reset``
   * - both resets asserted in a transfer at a random point of the ``clk`` cycle, with STATUS and KEYPOINTS read
       from the first ``hclk`` cycle after ``hresetn`` until after the release of ``rst_n`` (every read 0 in bit 4
       and in KEYPOINTS, STATUS[3] seen at 1, and then 0)
     - ``+test=resets +seed=1``, ``+test=resets +seed=3``
   * - STATUS and KEYPOINTS added to the first reads after each AHB reset of A0's runs
     - ``+test=ahb_reset``, ``+test=resets``
   * - ID ``0x4B505232`` in every check of ID
     - ``+test=ahb``, ``+test=ahb_reset``, ``+test=resets``

The patched testbench must fail on A0's RTL. Run on A0's RTL, it stops at the ID in ``+test=ahb``,
``+test=ahb_reset`` and ``+test=resets``, at KEYPOINTS with ``kp_ready`` held low in ``+test=backpressure``, and at
STATUS[4] in ``+test=core_reset``. The other six runs pass on A0.

Of A1's mutant draw, only the first two mutants of the table above survive the patched testbench.
