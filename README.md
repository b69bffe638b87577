# Dundalk-KPR

Dundalk-KPR is the SIFT keypoint sub-sample refiner of a machine-vision SoC. It holds one octave's
difference-of-Gaussians tile (five scales of 64 x 64 signed 16-bit samples) in ten 512 x 64 single-port SRAMs,
takes integer keypoint candidates from the extremum detector, solves the 3x3 Hessian system around each candidate
on eight shared 18 x 18 multipliers, relocates a candidate while its offset exceeds half a sample (up to five
times), and sends keypoints that pass the contrast and edge-ratio tests to the descriptor block. It issues one
iteration every four cycles of its 120 MHz clock. The block is hardened flat as `dundalk_kpr` on IHP SG13G2 in an
L-shaped outline, with an AHB-Lite slave at 60 MHz for its thresholds, status and counters.

![routed block](runs/overview.png)

Routed block of release 1.2 (run r48, revision A0), drawn by `flow/overview.py` (`make overview`): SRAMs in
blue, routing on Metal2 to Metal5 in grey, and pins (drawn enlarged) of the clocks, tile and candidate ports on the
west edge in red, of the keypoint port on the notch's inner edges in orange, and of the AHB, test and scan ports on
the south edge in green. Revision A1's layout, drawn by `flow/picture.py` from run r46's A1 database, which r48
rebuilt with an equal DEF, is `runs/r46_a1_layout.png`.

Release 1.2 is commit 4b0585e, built and signed off by run r48: `make signoff SIGNOFF_FLAGS=--release RUN=r48`
from a clean clone of that commit with an empty build folder builds everything from synthesis and gives
`SIGNOFF PASS` for the frozen block of revision A0 (`dundalk_kpr`), for its ECO database under the late kit update
(`dundalk_kpr_eco`) and for revision A1 (`dundalk_kpr_a1`); the project's own scripts pass, and the three hand-off
packages are built and pass their check (`runs/r48_release.rst`). Release 1.2 adds 1,560 spare cells to the base
layers (revision A0, the function of release 1.1) and takes a small register change (revision A1: `ID`,
`KEYPOINTS` counting transfers, `STATUS[4]`) onto the kit-update database of A0 as a metal-only ECO that changes
Metal1, Via1, Metal2, Via2 and Metal3 alone (`doc/specification.rst`, "Spare cells" and "Metal-only revision";
`doc/interface.rst` marks each A1 difference; `doc/integration.rst`, "Revision A1"). r48 repeated run r46
(`runs/r46_build_1_2.rst`) file for file but for date stamps, and `runs/signoff.csv` holds the figures that
`signoff run --record` wrote from r46.

Release 1.1 stays commit e6705f4, signed off by run r39 (`runs/r39_release.rst`, with its databases built by r38),
and release 1.0 stays commit 8ce63b0, signed off by run r35 (`runs/r35_release.rst`). Every figure below is from r48
unless the table says otherwise.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| iteration interval | at most 4 cycles | 4.000 cycles in A0 and A1 | r48, 4b0585e |
| relocation loop | at most 28 cycles | 28 cycles in A0 and A1 | r48, 4b0585e |
| core clock | 120 MHz at 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | setup slack +0.302 ns slow, +1.799 ns typical, +2.584 ns fast | r48, 4b0585e |
| ECO margin | 150 ps of setup slack at the slow corner | +0.302 ns (A0); A1 leaves +0.135 ns | r48, 4b0585e |
| hold | met at the slow and fast corners | +0.092 ns slow, +0.079 ns typical, +0.049 ns fast | r48, 4b0585e |
| late kit update | no banned cell, frozen items and spares unchanged, same targets | 0 banned cells, frozen check passes, spares unchanged; setup +0.212 ns slow, hold +0.050 ns fast; the update costs 0.090 ns of setup slack (release 1.1: gains 0.012 ns; release 1.0: costs 0.041 ns) | r48 ECO, 4b0585e |
| clock tree | SRAM clocks 0.7 +/- 0.1 ns early at the slow corner; `clk` skew at most 0.35 ns; latest `clk` arrival at most 2.8 ns | lead 0.48 to 0.75 ns, banks 0 and 1 at 0.575 and 0.481 ns (missed); skew 0.850 ns (own report), 0.809 ns (sign-off) (missed); latest arrival 2.763 ns | r48, 4b0585e (clock report equal to r46's) |
| clock buffers | at most half of release 1.0's count and area (3,143 and 107,385 um2) | 1,502 buffers, 29,867 um2 | r46, 6432b6a (netlist equal to r48's) |
| hold cells | at most half of release 1.0's (1,344 frozen, 1,697 added by the ECO) | 449 frozen (42 of them delay cells), 233 added by the ECO | r46, 6432b6a (netlists equal to r48's) |
| power | clock power at most 11.0 mW; total below release 1.0's (45.75 mW frozen, 46.92 mW ECO) | clock 7.64 mW, total 37.16 mW frozen; clock 7.89 mW, total 38.17 mW ECO; A1 38.18 mW | r48, 4b0585e |
| spare cells | about 1% to 2% of the logic cell area, in groups over both arms | 1,560 cells in 60 groups, 20,902 um2 (1.94% of release 1.1's logic area), 0.95 uW of leakage at the slow corner (1.0%) | r48, 4b0585e; leakage r46 |
| revision A1 | metal-only on Metal1 to Metal3 with Via1 and Via2, `SIGNOFF PASS` under the updated kit | 13 spares used, 40 nets rerouted, shapes differ on Metal1, Via1, Metal2, Via2 and Metal3 alone; setup +0.135 ns (A1 costs 0.077 ns), hold +0.050 ns | r48, 4b0585e |
| SRAMs | ten 512 x 64 macros | 10, 1,501,024 um2 | r48, 4b0585e |
| cells | at most 62,000 (corrected size about 42,000) | 42,076 logic cells (A1: 41,952) | r48, 4b0585e |
| outline | die 6,156,000 to 6,157,600 um2, fixed at RTL freeze | 3033.12 x 2029.86 um, 6,156,809 um2 | r48, 4b0585e |
| utilization | 53% over the L at floorplan; the flow's ceiling of 60% after routing | 52.97% at floorplan, 57.21% after routing | r48, 4b0585e |
| routing | Metal1 to TopMetal1, no DRC or LVS error | Metal2 to TopMetal1, 0 router violations, 0 DRC markers, LVS clean in A0, the ECO and A1 | r48, 4b0585e |
| kit's extra DRC rules | left out of a release at this size | 0 markers on the frozen and the ECO GDS | r46, 6432b6a (GDS equal to r48's but for date stamps); r31 and r33 ECO (release 1.0 layout) |
| density | left to the chip's fill | fails without fill on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2; release 1.0: Metal1 to Metal5 at 4.3% to 20.6% against 35% | r46, 6432b6a; r31 (release 1.0 layout) |
| static IR drop | 3% per rail | 0.11% (A0, ECO and A1) | r48, 4b0585e |
| scan | every flop on eight chains | 8,623 flops, the 120 spare flops among them; shift simulation passes in A0, the ECO and A1 | r48, 4b0585e |
| coverage and mutants | 90% of lines and branches; mutants caught | 100% of lines, 94.4% of branches in A0 and A1; 90% of mutants caught in A0, 93.3% in A1 | r48, 4b0585e |

### Clock tree of release 1.1 against release 1.0

Measured on the routed frozen database at the slow corner unless stated (`make clock-tree` and the sign-off).

| Figure | Target | Release 1.0 (r35) | Release 1.1 (r38, r39) |
|---|---|---|---|
| `clk` flop skew, own report / sign-off | at most 0.35 ns | 0.937 / 0.892 ns | 0.802 / 0.764 ns |
| latest `clk` flop arrival | at most 2.8 ns | 4.358 ns | 2.761 ns |
| clock tree buffers, count and area | at most 1,571 and 53,691 um2 | 3,143, 107,382 um2 | 1,497, 29,624 um2 |
| SRAM clock lead over the bank slice | 0.7 +/- 0.1 ns | 0.56 to 1.05 ns | 0.44 to 0.75 ns |
| hold cells, frozen design | at most 672 | 1,344 | 605 |
| hold cells added by the ECO | at most 848 | 1,697 (r33) | 325 |
| sign-off `clock_power_mw`, frozen | at most 11.0 mW | 16.57 mW | 7.19 mW |
| sign-off `power_mw`, frozen / ECO | below r35's | 45.75 / 46.92 mW | 36.06 / 37.07 mW |
| setup slack, frozen / ECO | no lower than r35's | +0.248 / +0.207 ns | +0.285 / +0.297 ns |
| hold slack, every corner, both modes | met | +0.050 ns worst | +0.019 ns worst (fast) |

### Release 1.2 against release 1.1

Run r48 is the release run of 1.2 (`runs/r48_release.rst`), and run r46 (commit 6432b6a, `runs/r46_build_1_2.rst`)
built the same databases before it. Run r43 (flow files of d98cfcc, `runs/r43_base_a0.rst`) was the first build of
A0, and later commits mend the causes of its misses. The figures are those of the sign-off and of the project's
clock report; the clock buffer and hold cell counts were taken on r46's databases, which r48 rebuilt equal.

| Figure | Target | Release 1.1 (r38, r39) | r43 | Release 1.2 (r48) |
|---|---|---|---|---|
| setup slack, slow, frozen / ECO | no lower than +0.248 / +0.207 ns | +0.285 / +0.297 ns | +0.149 / +0.192 ns | +0.302 / +0.212 ns |
| hold slack, every corner, both modes | met | +0.019 ns worst | -0.005 ns at one SRAM input (slow) | +0.049 ns worst (fast); ECO +0.050 ns |
| latest `clk` arrival | at most 2.8 ns | 2.761 ns | 2.769 ns | 2.763 ns |
| clock tree buffers | at most 1,571 and 53,691 um2 | 1,497, 29,624 um2 | 1,502, 29,867 um2 | 1,502, 29,867 um2 |
| hold cells, frozen | at most 672 | 605 | 725 | 449 |
| hold cells added by the ECO | at most 848 | 325 | 292 | 233 |
| SRAM clock leads | 0.7 +/- 0.1 ns | 0.44 to 0.75 ns | 0.48 to 0.74 ns | 0.48 to 0.75 ns; banks 0 and 1 at 0.575 and 0.481 ns (missed) |
| `clk` skew, own report / sign-off | at most 0.35 ns | 0.802 / 0.764 ns | 0.850 / 0.809 ns | 0.850 / 0.809 ns (missed) |
| `clock_power_mw`, frozen / ECO | at most 11.0 mW | 7.19 / 7.44 mW | 7.67 / 7.93 mW | 7.64 / 7.89 mW |
| `power_mw`, frozen / ECO | below 45.75 / 46.92 mW | 36.06 / 37.07 mW | 37.21 / 38.24 mW | 37.16 / 38.17 mW |
| spare cells | 1% to 2% of the logic area | none | 1,560 cells, 20,902 um2 | 1,560 cells, 20,902 um2 (1.94% of r38's logic), 0.95 uW of leakage at the slow corner (1.0%) |
| kit-update ECO | no banned cell, frozen items and spares unchanged | passes | passes but the record | `SIGNOFF PASS`; spares unchanged; costs 0.090 ns of setup slack |
| A1 | metal-only on Metal1 to Metal3, `SIGNOFF PASS` | none | open net, two fanout pins | only Metal1, Via1, Metal2, Via2 and Metal3 differ; 13 spares, 40 nets rerouted; setup +0.135 ns (A1 costs 0.077 ns), hold +0.050 ns; `SIGNOFF PASS` |
| kit's extra DRC rules | left out of a release at this size | r31 and r33 ECO (release 1.0 layout) | not run | 0 markers on the frozen and the ECO GDS of r46; the density rules fail without fill |

## What is closed and what is open

Closed: release 1.2 signs off `dundalk_kpr`, `dundalk_kpr_eco` and `dundalk_kpr_a1` with the release bars in r48,
built from synthesis in an empty folder, with the three packages and their checks. The spare-cell plan and the
metal-only ECO plan were reviewed once before the flow changed, and their findings are rows S1 to S15 of
`doc/design_review.rst`. A1 keeps to its mask budget by routing only the changed nets against the held ones: Metal1,
Via1, Metal2, Via2 and Metal3 differ and no other layer
(`scripts/compare_layers.py`, which fails on a changed base layer in its selftest). The 11 ps by which the own clock
report of release 1.1 read input hold below the sign-off came from the script, which read the constraints before the
parasitics, and the script is mended (`runs/r41_input_hold_trace.rst`). `make drc-extra` ran on the 1.2 GDS (r46).
Every target of release 1.1's table holds in release 1.2 except the two clock tree targets below that release 1.1
missed too. Rebuilds of one commit repeat exactly: r48 rebuilt r46's databases from synthesis equal but for date
stamps, and two builds of cc198c3 from different folders gave byte-equal databases, netlists and DEFs through
routing (`runs/r36_rebuild_order.rst`). The hand-off models give the port arrival at 15 fF to within 0.01 ps at
every corner, so the chip needs no hold margin for a fault of the views (`doc/integration.rst`). Release 1.1 stays
signed off in r39 with the clock tree of `doc/specification.rst` (built by `flow/clock_tree.tcl` and
`flow/cts.tcl`, reviewed as rows C1 to C8 of `doc/design_review.rst`), and release 1.0 in r35.

Open in release 1.2 (run r48, `runs/r48_release.rst`, also in `signoff/pending`):

* SRAM clock leads of banks 0 and 1 are 0.575 and 0.481 ns after the second attempt (leads set again on routed
  parasitics): their bank slices are clocked 0.14 to 0.37 ns earlier than the other banks' and their 2.8 mm
  branches have no delay buffer left to take out. The other eight leads lie between 0.614 and 0.747 ns. 30 of the
  42 delay cells that hold needs before SRAM data inputs at the slow corner are at these two banks. The trial r49,
  after the release, gave the two branches' repeaters the trunk cell on the routed database: all ten leads came
  within 50 ps of 0.7 ns after the first round, but the detailed router of the second round stopped with a
  segmentation fault, so the change (`runs/r49_branch_repeaters.patch`) is not in the flow
  (`runs/r49_branch_repeaters.rst`).
* `clk` skew is 0.850 ns by the own report and 0.809 ns by the sign-off, against 0.35 ns, as in release 1.1: the
  gate trees stay unbalanced against each other (below), and the tree with the spare flops reads 0.05 ns more.
* The first post-route round puts a delay cell before every macro input short of hold before it sets the SRAM leads
  again, although the lead changes move those checks. In r48 (as in r46) it put in 45, and the recovery of the next
  round kept 41 of them, because the leads of banks 0 and 1 stayed short. The hold cell target is met (449 of 672
  allowed). The trial r49 puts in no delay cell in a round that sets leads; it is not in the flow, for the
  reason above.
* A1's setup slack at the slow corner is +0.135 ns, below the 150 ps that the ECO margin target asks of the base.
  A1 spends that margin, as an ECO may, on the `kp_ready` paths.
* The block carries no metal or Activ fill, so the kit's density rules fail on every layer (`make drc-extra`). The
  chip's fill covers the block, and the filled block must be extracted and timed again at the chip
  (`doc/integration.rst`).
* A shared tie cell stays where global placement put it, so its net averages 202 um of wire.
* The global router writes its congestion reports through a stale pointer to the file name. The flow holds each name
  for the whole session, and `make signoff` fails if a session leaves a file in the working directory.

Open in release 1.1 (run r39, also in `signoff/pending`):

* `clk` skew is 0.802 ns by the own report and 0.764 ns by the sign-off, against 0.35 ns. Three attempts, the stock
  tree builder, its top tree over own gate trees, and the own tree level by level (`runs/r37_clock_tree_trials.rst`),
  left the gate trees unbalanced against each other: a gate whose registers spread over 1.1 to 1.4 mm reaches them
  up to 0.6 ns later than a compact gate, and padding the early gates would cost more buffers than the buffer target
  leaves.
* Six of the ten SRAM clock leads lie outside 0.7 +/- 0.1 ns (0.44 to 0.75 ns). The lead is set at the clock tree
  stage on placement parasitics, and routing brings the slices 0.3 to 0.4 ns earlier than the macro branches. The read
  paths meet setup. From release 1.2 the route stage sets the lead again on the routed database (runs r40 and r43).
* Hold at the fast corner is met by +0.019 ns, less than release 1.0's +0.050 ns (release 1.2: +0.049 ns).

The account of the runs up to r33 is in `runs/history.rst`, and every run has a record in `runs/`.

## Tools and use

The project needs the sign-off command `signoff` (installed, the project's sign-off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11 and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the test command of CI: sources, bench, coverage and mutants of A0 and of A1, the flow through placement, the floorplan check and the early constraint check |
| `make place`, `make route`, `make final` | the flow into `build/dundalk_kpr/`, stage by stage, to the final database, netlist and GDS |
| `make signoff` | the whole flow, the sign-off command and the project's own scripts, the hand-off packages, the late kit update's ECO with its sign-off, and revision A1 with its sign-off (`SIGNOFF_FLAGS=--release` for a release, `RUN=` names the run in the packages) |
| `make handoff`, `make handoff-eco` | the hand-off package of the frozen and of the ECO database, with its check (`doc/integration.rst`) |
| `make eco`, `make signoff-eco` | the late kit update's ECO on the signed-off database, and its sign-off |
| `make clock-tree`, `make clock-tree-eco` | the clock tree report of each database at three corners |
| `make drc-extra` | the kit's extra DRC rules and density rules on the routed block |
| `make eco-a1`, `make signoff-a1`, `make handoff-a1` | revision A1 by metal-only ECO on the kit-update database (RTL and bench patches in `eco/`, second design file `design_a1.json`), with the held-net, layer and spare checks, its sign-off (`signoff/dundalk_kpr_a1.toml`) and its hand-off package |
| `make port-timing` | the port timing of A1's package against the ECO package's (`build/dundalk_kpr_a1/port_timing.txt`) |
| `make a1-sources`, `make a1-synth` | A1's patched copies of the RTL and bench under `build/a1/`, and A1's synthesis |
| `make overview` | the picture above, from the routed database |

`build/` holds every result and is never committed. `doc/` holds the specification, the interface specification,
the integration notes and the design review, and `runs/` the run table and records.
