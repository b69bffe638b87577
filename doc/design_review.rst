=========================
Dundalk-KPR design review
=========================

The plan was checked against the requirements by working concrete cases through it, and every fault below was shown
with its failing case. Rows L1 to L5 cover limits, errors and mode changes, rows B1 to B5 the budgets, and rows O1 to
O5 ordinary operation. Rows R1 to R3 cover three further cases of the reset and tile rules, row P1 the routing of the
strips, and row T1 the timing of the flow against the sign-off. Rows C1 to C7 come from the review of the clock plan
of release 1.1, which changed the clock tree, the macro clock branches and the order of the scan chains, and row C8
from its release run. Rows S1 to S15 come from the review of the spare-cell plan of revision A0 and the
metal-only ECO plan of revision A1 (release 1.2). Rows X1 and X2 are two faults of the AHB side's crossings that
release 1.3 mends, and rows X3 to X7 come from the review of that mend. Every fix is part of the specification. Severity is high for wrong output, lost data or a hang,
medium for a budget or goal that fails without a change of plan, and low for a rare and bounded error.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - With a two-stage synchronizer on ``hresetn`` the slave is still in reset at the first ``hclk`` edge after
       the release, so a NONSEQ write in that cycle completes with OKAY and is lost.
     - high
     - ``hresetn`` is released synchronously by the SoC and drives the AHB flops directly. Its recovery and removal
       are timed under the AHB budget.
     - ``+test=ahb_reset`` (write and read in the first ``hclk`` cycle after the release), recovery and removal
       checks in sign-off timing
   * - L2
     - The locked goal named a decision-latency figure that the bench never prints. With 34 shared products, eight
       multipliers need a five-cycle interval, which is allowed only at seven.
     - high
     - The goal reads the relocation loop figure. The contrast and edge products moved to the test unit, which
       leaves 29 shared products, so 8 to 12 multipliers keep four cycles and seven would need five.
     - ``+test=workload``, ``+test=relocation``, schedule generator check (scripts/gen_schedule.py --check) for 7
       to 12 multipliers
   * - L3
     - With ``kp_ready`` low, a credit rule of "free entries at least slots held plus one" lets a ninth candidate
       issue while a finished keypoint is still on its way to the FIFO, and that keypoint meets a full FIFO.
     - medium
     - A candidate holds its credit from its first issue until its keypoint leaves the FIFO or it is dropped.
     - ``+test=backpressure``
   * - L4
     - A queued candidate of the next tile was issued while the current tile's last candidates still relocated,
       and read the current tile. An early ``tile_last`` shifted every later tile by one word.
     - high
     - Issue stops after the last-of-tile word and resumes after the next LOAD. LOAD ends only on ``tile_last``, a
       short tile clears the beat count, and beats after the 5,120th are discarded until ``tile_last``.
     - ``+test=tiles``
   * - L5
     - An AHB reset that clears the threshold registers while the core samples them gives the core a mix of old
       and reset bits.
     - low
     - The push sends a hold register that is loaded when the push starts and that no reset clears.
     - ``+test=ahb_reset`` (AHB reset in each ``clk`` cycle of a push)
   * - B1
     - Holding four 64-bit words per bank until the sample select needs 332 flops per bank, 57,000 um\ :sup:`2`
       per pair, 91% of an 80 um channel.
     - high
     - One landing word beside the pins. The window samples of each word move at once to a 96-bit row staging
       register at the channel's mouth, and each row travels on the bank's own 48-bit bus. A pair then fills
       about 42% of an 80 um channel.
     - placement run (floorplan check: channel utilization)
   * - B2
     - The band along the notch is 154 um at the estimated area and 114 um at 30% less cell area, too narrow then
       for its 514 bus wires and 66 keypoint wires.
     - medium
     - The south read buses also run on Metal5 over the macros, which carry no Metal5 supply.
     - global route overflow map
   * - B3
     - In R90 the macros' Metal4 supply stripes run east-west, parallel to Metal5, so Metal5 straps cross none of
       them.
     - medium
     - Vertical TopMetal1 straps reach the stripes with stacked vias. No Metal5 supply is placed over the macros.
     - power grid check
   * - B4
     - Eight multipliers cannot meet the relocation goal with 34 shared products (same root as L2).
     - medium
     - As L2.
     - as L2
   * - B5
     - The chip grid's drop to the feed points adds to the block's own drop.
     - low
     - No change to the limit. The block's 3% is measured from feed points at its TopMetal1 straps, and the
       integration notes state the assumed TopMetal2 pitch and leave the chip grid's drop to the chip.
     - sign-off drop check
   * - O1
     - No schedule finishes the contrast products before the decision, so a finished keypoint reaches the FIFO
       after its slot is reused at c28. Holding the slot instead would halve the rate.
     - high
     - The slot is freed at the decision and the credit is held until the keypoint leaves the FIFO. The FIFO has
       12 entries, so credits never limit the rate while ``kp_ready`` is high.
     - ``+test=backpressure``, ``+test=workload``
   * - O2
     - Issue is not visible at the ports, and an idle-block candidate waits 0 to 3 cycles for its slot, so the
       relocation figure reads 25 to 31. A rate taken over a whole tile is always above 4.0.
     - high
     - Slot turns are counted from the release of the core reset. The interface gives the ring phase and the fixed
       delays before issue and after the decision. The relocation run aligns arrivals to the phase, and the
       interval is measured while the queue stays full.
     - ``+test=relocation``, ``+test=workload``
   * - O3
     - With the tile port stalled for good and the detector keeping the queue fed, the next tile's candidates are
       issued against the current tile (same root as L4).
     - high
     - As L4.
     - ``+test=tiles``
   * - O4
     - With one landing register per bank, three of the four words are overwritten before the sample select, and
       the next candidate's first word lands in c7 in scale 2, which every gather reads.
     - medium
     - As B1. Every register on the issue path holds one candidate for at most four cycles or is doubled, as the
       register lifetimes of the specification show.
     - ``+test=backtoback``
   * - O5
     - At a five-cycle interval the seven-slot ring takes 35 cycles, and a five-slot ring needs the decision by
       c24, which no schedule reaches.
     - medium
     - The RTL supports 8 to 12 multipliers with a pool of 29 products. Seven is not used, and a size that points
       below eight corrects the planned size.
     - schedule generator check (scripts/gen_schedule.py --check)
   * - R1
     - A core reset during LOAD is followed by the rest of the old tile, which is taken as the start of a new tile,
       so every later tile is misplaced.
     - high
     - An early ``tile_last`` sets the tile error, clears the beat count and keeps the block in LOAD, so the next
       complete tile is loaded correctly.
     - ``+test=core_reset``, ``+test=tiles``
   * - R2
     - A full candidate queue during LOAD deadlocks a detector that makes tile beats wait for ``cand_ready``.
     - high
     - ``tile_ready`` never depends on the candidate port, and the interface and the integration notes forbid
       making tile beats wait for ``cand_ready``.
     - ``+test=tiles`` (queue full during LOAD while the tile completes)
   * - R3
     - An asynchronous assertion of ``rst_n`` changes port outputs between clock edges.
     - medium
     - The core reset synchronizer has no asynchronous clear, so the internal reset asserts and releases on
       ``clk`` edges.
     - ``+test=core_reset``, recovery and removal checks of the synchronized reset
   * - P1
     - With signals on Metal2 to Metal5, a net that crosses a strip has only Metal5 east-west and no layer
       north-south, and the via stacks onto the macros leave each Metal5 gcell under a strap about half its
       tracks. The placed block overflowed by 55,481 at global route (r08).
     - high
     - Signals route on Metal2 to TopMetal1, as the specification allows, the stacks onto the macros use a single
       cut, and the global router derates Metal4 and Metal5 by nothing.
     - global route and detailed route of runs r09 and r10, the routing check of the sign-off run
   * - T1
     - The flow timed both corners with nominal wire capacitance and the kit's later standard-cell views, while the
       sign-off reads the platform's views and scales capacitance by 1.12 at the slow corner and 0.88 at the fast
       corner. On the r15 database the flow's own extraction read -0.374 ns of setup where the sign-off read -0.736 ns
       (r15, r16).
     - medium
     - The flow reads the views that the sign-off reads, scales capacitance per corner in its estimates and
       extractions, keeps 20% of each slew and capacitance limit free in electrical repair, and repairs the routed
       block on its extraction.
     - r16 (the flow's extraction of r15 equals the sign-off's slack), r18 and the sign-off run r19
   * - C1
     - The gate trees are not balanced against each other: a compact gate without a driver and a gate whose
       registers lie 1.4 mm apart differ by up to 0.6 ns at the slow corner. A shift path from the early tree to
       the late one needs about 0.3 ns of hold repair at the fast corner, a ``func`` path launched from the late
       tree loses the same amount of setup, and after the late kit update every delay cell becomes a faster
       ``sg13g2_buf_2``.
     - high
     - The skew stays, and the clock plan states it. Hold repair covers every endpoint in both modes at every
       corner, and the flow's setup repair keeps a margin of 150 ps. Padding each early gate would cost more
       buffers than the tree saves, so the skew target of release 1.1 is listed as open.
     - hold buffers at the clock tree stage (run r37: 317 against 1,014 in release 1.0), setup and hold at every
       corner in both modes in the sign-off of the release run r38 and of its ECO
   * - C2
     - The clock gate's enable hold was argued from one gate tree of lead, but a compact gate in a delayed branch
       and a launching register in an undelayed one see near zero skew, so the latch's hold can fail by about
       0.1 ns at the fast corner. The enable setup figure of 6.9 ns left out the gate's setup and the variation.
     - medium
     - Enables are repaired for hold like any other endpoint, and the plan gives about 6.4 ns for the enable
       setup.
     - clock gating setup and hold in the sign-off of run r38
   * - C3
     - A 500 um macro branch step driven by ``sg13g2_buf_4`` carries 76 fF, over the 40 fF that the plan's own
       size table allows, and a trunk repeater that feeds five branches carries 99 fF, over its ``sg13g2_buf_8``
       limit.
     - medium
     - The branch repeaters are ``sg13g2_buf_8`` (``sg13g2_buf_16`` on a branch that would be late), and the trunk
       repeaters are sized again once the branches hang on them.
     - clock tree stage log (branch repeaters and trunk sizes), slew and capacitance checks of the sign-off of
       run r38 and of its ECO
   * - C4
     - At the fast corner the 0.7 ns lead shrinks to about 0.3 ns, so a data input of a macro can need more than
       one hold buffer, and the read budget of 2.08 ns left out the variation on the access time and the clocks.
     - medium
     - The plan drops the claim of one hold buffer an input, leaves the count to hold repair, and gives about
       1.4 ns of read budget with the variation.
     - macro clock lead at every corner in ``make clock-tree`` of run r38, hold at the fast corner in its
       sign-off
   * - C5
     - Splitting loads at the median gives 2 to the power k groups, 8 leaves for 36 registers where 5 suffice, and
       the plan's buffer count would not hold.
     - medium
     - The split puts a whole number of full groups in the first part, so a net of n loads gets ceil(n/8) groups.
       The plan gives the count of the built tree.
     - clock tree stage of run r37 (1,481 buffers), ``make clock-tree`` of run r38
   * - C6
     - The claim that every stage keeps its load at 6 to 11 times its input capacitance is false for the long
       middle nets (the 232 fF middle of bank 3's write data on a ``sg13g2_buf_16``) and for the balance buffers.
     - low
     - The plan states the load limits only and names the long middle nets as the slowest stages.
     - the plan's size table
   * - C7
     - The plan gave 8,503 registers against 8,340 in the figures of release 1.0, said that ungated registers pass
       as many stages as every gated one, and did not say how many balance buffers a difference takes.
     - low
     - 8,503 counts both clocks and 8,340 ``clk`` alone, ungated registers match gates without a driver, and a
       branch takes one buffer for each whole 0.1 ns.
     - the plan
   * - C8
     - The macro clock leads were set within 50 ps of 0.7 ns on placement parasitics, but routing brought the bank
       slices 0.3 to 0.4 ns earlier than their estimate and the branches less, so the routed leads are 0.44 to
       0.75 ns and six of the ten banks lie outside 0.7 +/- 0.1 ns. The read paths still meet setup.
     - medium
     - None in release 1.1, where the lead target stayed open. From release 1.2 the route stage sets the lead
       again on routed parasitics at the start of each repair round, by removing or adding the branches' delay
       buffers (0.631 to 0.760 ns in run r40).
     - ``make clock-tree`` of runs r38 and r40 (macro clock pins table), setup at the slow corner in the sign-off of
       r39 and r40
   * - S1
     - The A1 route would route every net whose pins change on Metal1 to Metal3 only. Existing nets that gain a load
       (``u_outfifo.kp_release_q``, the ``kp_valid`` port net, the AHB reset) run up to 1.2 mm and can have Metal4 and
       Metal5 segments, whose removal changes the Via3 and Metal4 masks.
     - high
     - An existing net keeps every shape. A new load gets a branch on Metal1 to Metal3 to the nearest shape of its net
       on those layers, and a load taken off loses only its stub. The DEF comparison fails on any shape of a changed
       net on Via3 or above that is not kept.
     - ``make eco-a1`` (net-by-net DEF comparison, GDS layer comparison), frozen layers in the sign-off of
       ``dundalk_kpr_a1``
   * - S2
     - The spare flops had no scan input, so A1's synchronizer could be neither loaded nor observed by the tester, and
       the block would no longer be full scan.
     - high
     - Every spare flop is a drive-2 scan flop with reset (``sg13g2_sdfrbpq_2``), stitched into a chain of its own
       clock with D tied low and RESET_B tied high, so it shifts. A flop that an ECO takes into use stays on its
       chain.
     - ``scripts/check_chains.py`` and ``scripts/scan_sim.py`` on A0, the kit-update ECO and A1
   * - S3
     - OpenDB refuses to connect or disconnect a pin of a dont_touch instance (ODB-0369, ODB-0370), so the patch step
       fails on every spare gate, and no check covers the spares of A1.
     - medium
     - The patch clears dont_touch on each spare while it connects it and sets it again after. ``check_spares.py`` has
       an A1 mode with the list of spares used.
     - ``make eco-a1``, ``check_spares.py`` on A1
   * - S4
     - One group carried the only two ``hclk`` spare flops and A1 takes both. A1 also needs three inverters where the
       group had two, since every positive AND or OR costs an inverter.
     - medium
     - The groups in the AHB region carry eight ``hclk`` spare flops in all, and every group holds four inverters, an
       AND2 and an OR2.
     - spare stage of the 1.2 build (``spares.txt``), patch report of ``make eco-a1``
   * - S5
     - Every spare flop is on the ungated clock, and a group had one multiplexer, so a register with an enable costs
       one group a bit.
     - medium
     - Every group holds two multiplexers. A spare clock gate is not provided, because each would bring a gate and a
       leaf into the clock tree, about 120 buffers for 60 groups, against 74 of room under the limit of 1,571 clock
       buffers.
     - the plan
   * - S6
     - Reach was measured in straight lines across macros. In the west arm a group 480 um away along the axes is 1,634
       um away on Metal1 to Metal3, which cannot cross a macro.
     - medium
     - Reach is measured as a path around the macros, every channel and band holds a group, and the patch picks spares
       by the same measure.
     - spare stage of the 1.2 build (reach figures), patch report of ``make eco-a1``
   * - S7
     - Hold at the fast corner on a rewired path between gate trees can need 0.27 to 0.5 ns, and a spare buffer gives
       0.045 ns.
     - medium
     - Each candidate tap is timed for hold at the fast corner before it is taken, and detours on Metal2 and Metal3
       come before spare buffers.
     - hold at the fast corner in the sign-off of ``dundalk_kpr_a1``
   * - S8
     - A spare buffer put at a failing input sees the same Metal2 leg, so it does not cure an antenna violation (ratio
       1,857 on a 1,013 um leg into a flop input).
     - medium
     - The route joins each input to Metal3 within 100 um, and each group carries a spare antenna diode.
     - antenna and DRC in the sign-off of ``dundalk_kpr_a1``
   * - S9
     - The plan did not say how A1 treats metal fill on Metal1 to Metal3.
     - medium
     - None needed. The block carries no metal fill, which the chip adds, and its filler cells are base layers that A1
       keeps.
     - GDS layer comparison of ``make eco-a1`` (every datatype)
   * - S10
     - The equivalence check pairs registers by name, and the synchronizer's spare flops keep their spare names.
     - medium
     - The spares keep their names, so that the frozen placement check holds. If the equivalence check cannot pair
       them by function, they are renamed to A1's register names and listed under the frozen check's exceptions.
     - equivalence in the sign-off of ``dundalk_kpr_a1``
   * - S11
     - The plan placed ``kp_valid_q`` at the re-entrant corner in one place and at (1031, 1168) um in another, and the
       tap buffer's stub adds 20 to 39 fF, 50 to 90 ps at the slow corner, to the port with the least time inside the
       block.
     - medium
     - Positions are taken from the database. The tap comes from the group nearest to the existing ``kp_valid``
       wiring, and the keypoint port is timed at the slow corner under the update before it is accepted.
     - setup at the slow corner in the sign-off of ``dundalk_kpr_a1``
   * - S12
     - The cost table left out the clock power of the clocked spare flops and about 21 clock buffers, one of them on
       the full lowest upper level of ``clk``.
     - low
     - The cost table gives the clock buffers and clock power of the 1.2 build.
     - ``make clock-tree`` and power in the sign-off of the 1.2 build
   * - S13
     - The cost table said that run r38 has no tie nets, though the reset pins of flops without reset and the SRAMs'
       test pins are tied.
     - low
     - The row gives r38's tie nets.
     - the plan
   * - S14
     - The simulation that finds changed points had no pattern count, and a register decode is met by one random
       pattern in 4,096.
     - low
     - At least 65,536 patterns, half of them with a mapped offset in the AHB address-phase registers. The sign-off's
       equivalence check proves the result.
     - patch report of ``make eco-a1``, equivalence of ``dundalk_kpr_a1``
   * - S15
     - The plan did not square 1,216 cells that serve no function in A0 with the requirement that every cell serve the
       function.
     - low
     - The specification states that the spares are the one exception, kept so that a fix can be made on Metal1 to
       Metal3 alone.
     - the plan
   * - X1
     - Two one-beat short tiles taken on consecutive ``clk`` edges flip the tile error toggle twice between two
       ``hclk`` samples, so ``hclk`` sees no change and STATUS[0] stays 0. At 60 MHz this lost 17 of 40 pairs at
       random phases, and at 25 MHz pairs up to four ``clk`` cycles apart were lost.
     - high
     - The toggle changes again only after the ``hclk`` side's taken flag has returned to ``clk`` through two
       flops, and errors in between wait in one pending flag. The other crossings from ``clk`` to ``hclk`` carry
       levels or a Gray count, not events.
     - ``+test=tile_errors`` (pairs at each ``clk`` edge of an ``hclk`` period at 60 and 25 MHz), crossings in the
       sign-off
   * - X2
     - In scan capture (``test_mode`` 1, ``scan_en`` 0) the asynchronous resets of the AHB side's crossing flops
       come from ``u_ahb.u_core_reset_sync.stage2_q``, a scan flop that changes at the capture edge.
     - medium
     - With ``test_mode`` at 1 these resets come from ``rst_n``, as the core reset does.
     - ``scripts/check_test_resets.py`` on every level's netlist, the scan shift simulation
   * - X3
     - Release 1.3 mends the RTL of A0, so a part made with the masks of release 1.2 keeps both faults, and its ID
       reads as that of release 1.3.
     - medium
     - The integration notes state that release 1.3 replaces every mask of A0 and A1. The ID is not changed,
       because the release changes no other function.
     - the integration notes
   * - X4
     - A tile error that is pending as ``hresetn`` asserts is sent after the release and sets STATUS[0], although
       the error came before the reset.
     - low
     - The interface specification states the window before ``hresetn`` falls in which an error may be lost or
       may set STATUS[0] after the release.
     - the interface specification
   * - X5
     - The documents gave no time from a tile error to STATUS[0], and called close errors "one report", although
       a clear between two close errors is followed by a second report.
     - low
     - The interface specification gives the bounds (4 ``hclk`` cycles plus 1 ``clk`` cycle when no error is in
       flight, 8 plus 5 in every case) and the second report.
     - ``+test=tile_errors``
   * - X6
     - Neither document said that ``rst_n`` and ``hresetn`` must be held at 1 during scan shift, which chain 7 now
       needs as chains 0 to 6 did.
     - low
     - The interface specification states it under Resets.
     - the scan shift simulation, which holds both at 1
   * - X7
     - The patch derivation of A1 simulated with ``test_mode`` at 0, where the mended reset select of the AHB side
       equals the synchronized core reset, so it could take the select for the core reset in STATUS[4].
     - medium
     - The simulation holds only ``scan_en`` at 0, as the equivalence check does.
     - equivalence of the patched netlist in ``make eco-a1`` and of ``dundalk_kpr_a1``
