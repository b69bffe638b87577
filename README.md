# Dundalk-KPR

Dundalk-KPR is the SIFT keypoint sub-sample refiner of a machine-vision SoC. It holds one octave's
difference-of-Gaussians tile (five scales of 64 x 64 signed 16-bit samples) in ten 512 x 64 single-port SRAMs,
takes integer keypoint candidates from the extremum detector, solves the 3x3 Hessian system around each candidate
on eight shared 18 x 18 multipliers, relocates a candidate while its offset exceeds half a sample (up to five
times), and sends keypoints that pass the contrast and edge-ratio tests to the descriptor block. It issues one
iteration every four cycles of its 120 MHz clock. The block is hardened flat as `dundalk_kpr` on IHP SG13G2 in an
L-shaped outline, with an AHB-Lite slave at 60 MHz for its thresholds, status and counters.

![routed block](runs/overview.png)

Routed block of release 1.3 (run r50, revision A0), drawn by `flow/overview.py` (`make overview`): SRAMs in
blue, routing on Metal2 to Metal5 in grey, and pins (drawn enlarged) of the clocks, tile and candidate ports on the
west edge in red, of the keypoint port on the notch's inner edges in orange, and of the AHB, test and scan ports on
the south edge in green. Revision A1's layout of r50, drawn by `flow/picture.py`, is `runs/r50_a1_layout.png`.

Release 1.3 is commit 9a4413a, built by run r50 (`runs/r50_release_1_3.rst`). It mends two faults of the AHB side's
crossings in the RTL of revision A0, so that every level carries them: two tile errors close together no longer
cancel in the crossing to `hclk`, and in scan capture the `hclk` crossing flops take their reset from `rst_n`
instead of a scan flop (`doc/design_review.rst`, rows X1 and X2). r50 built A0 with its spare cells from synthesis
in an empty folder, the late kit update's ECO on it (`dundalk_kpr_eco`) and revision A1 by its metal-only ECO on the
ECO database (`dundalk_kpr_a1`: `ID`, `KEYPOINTS` counting transfers, `STATUS[4]`, on Metal1 to Metal3 with Via1 and
Via2). With the release bars, `make signoff SIGNOFF_FLAGS=--release RUN=r50` on r50's build gives `SIGNOFF PASS` for
`dundalk_kpr`, `dundalk_kpr_eco` and `dundalk_kpr_a1`, the project's own scripts pass, and the three hand-off
packages are built and pass their check. A release run of 9a4413a from an empty folder is still to be made (open
below). Every mask of A0 and A1 differs from release 1.2's (`doc/integration.rst`, "Masks"). The scripts of both
ECOs are all in use, and no earlier ECO script or patch is left out of the build.

Release 1.2 stays commit 4b0585e, signed off by run r48 (`runs/r48_release.rst`), release 1.1 commit e6705f4 (r39)
and release 1.0 commit 8ce63b0 (r35). Every figure below is from r50 unless the table says otherwise.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| iteration interval | at most 4 cycles | 4.000 cycles in A0 and A1 | r50, 9a4413a |
| relocation loop | at most 28 cycles | 28 cycles in A0 and A1 | r50, 9a4413a |
| core clock | 120 MHz at 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | setup slack +0.309 ns slow, +1.728 ns typical, +2.542 ns fast | r50, 9a4413a |
| ECO margin | 150 ps of setup slack at the slow corner | +0.309 ns (A0); the ECO leaves +0.161 ns and A1 +0.168 ns | r50, 9a4413a |
| hold | met at the slow and fast corners | +0.133 ns slow, +0.099 ns typical, +0.039 ns fast | r50, 9a4413a |
| late kit update | no banned cell, frozen items and spares unchanged, same targets | 0 banned cells, frozen check passes, spares unchanged; setup +0.161 ns slow, hold +0.050 ns fast; the update costs 0.148 ns of setup slack (release 1.2: 0.090 ns) | r50 ECO, 9a4413a |
| clock tree | SRAM clocks 0.7 +/- 0.1 ns early at the slow corner; `clk` skew at most 0.35 ns; latest `clk` arrival at most 2.8 ns | leads 0.615 to 0.759 ns, bank 0 at 0.591 ns (missed by 9 ps); skew 0.861 ns (own report), 0.820 ns (sign-off) (missed); latest arrival 2.779 ns | r50, 7240a16 (layout) |
| clock buffers | at most half of release 1.0's count and area (3,143 and 107,385 um2) | 1,512 buffers, 30,763 um2 | r50, 7240a16 (layout) |
| hold cells | at most half of release 1.0's (1,344 frozen, 1,697 added by the ECO) | 602 frozen (19 of them delay cells before SRAM inputs), 370 added by the ECO | r50, 7240a16 (layout) |
| power | clock power at most 11.0 mW; total below release 1.0's (45.75 mW frozen, 46.92 mW ECO) | clock 7.76 mW, total 37.22 mW frozen; clock 8.08 mW, total 38.35 mW ECO; A1 38.36 mW | r50, 9a4413a |
| spare cells | about 1% to 2% of the logic cell area, in groups over both arms | 1,560 cells in 60 groups, 20,902 um2 (1.94% of release 1.1's logic area) | r50, 9a4413a |
| revision A1 | metal-only on Metal1 to Metal3 with Via1 and Via2, `SIGNOFF PASS` under the updated kit | 12 spares used, 38 nets rerouted, shapes differ on Metal1, Via1, Metal2, Via2 and Metal3 alone; setup +0.168 ns, hold +0.050 ns | r50, e9fb840 (layout) and 9a4413a |
| SRAMs | ten 512 x 64 macros | 10, 1,501,024 um2 | r50, 9a4413a |
| cells | at most 62,000 (corrected size about 42,000) | 41,898 logic cells (A1: 42,042) | r50, 9a4413a |
| outline | die 6,156,000 to 6,157,600 um2, fixed at RTL freeze | 3033.12 x 2029.86 um, 6,156,809 um2 | r50, 9a4413a |
| utilization | 53% over the L at floorplan; the flow's ceiling of 60% after routing | 52.98% at floorplan, 57.27% after routing | r50, 9a4413a |
| routing | Metal1 to TopMetal1, no DRC or LVS error | Metal2 to TopMetal1, 0 router violations, 0 DRC markers, LVS clean in A0, the ECO and A1 | r50, 9a4413a |
| kit's extra DRC rules | left out of a release at this size | not run on r50; 0 markers on release 1.2's frozen and ECO GDS | r46, 6432b6a |
| density | left to the chip's fill | fails without fill on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 | r46, 6432b6a |
| static IR drop | 3% per rail | 0.10% (A0), 0.11% (ECO and A1) | r50, 9a4413a |
| scan | every flop on eight chains, every asynchronous reset held from a port in test mode | 8,626 flops, the 120 spare flops among them; shift simulation and test-mode reset check pass in A0, the ECO and A1 | r50, 9a4413a |
| coverage and mutants | 90% of lines and branches; mutants caught | 100% of lines, 94.5% of branches in A0 and A1; 90% of mutants caught in A0, 93.3% in A1 | r50, 9a4413a |

### Release 1.3 against release 1.2

| Figure | Target | Release 1.2 (r48) | Release 1.3 (r50) |
|---|---|---|---|
| setup slack, slow, frozen / ECO / A1 | at least 150 ps in the base | +0.302 / +0.212 / +0.135 ns | +0.309 / +0.161 / +0.168 ns |
| hold slack, every corner, both modes | met | +0.049 ns worst (fast) | +0.039 ns worst (fast) |
| SRAM clock leads | 0.7 +/- 0.1 ns | 0.481 to 0.747 ns, banks 0 and 1 missed | 0.591 to 0.759 ns, bank 0 missed by 9 ps |
| `clk` skew, own report / sign-off | at most 0.35 ns | 0.850 / 0.809 ns | 0.861 / 0.820 ns |
| hold cells, frozen / added by the ECO | at most 672 / 848 | 449 / 233 | 602 / 370 |
| clock tree buffers | at most 1,571 and 53,691 um2 | 1,502, 29,867 um2 | 1,512, 30,763 um2 |
| `power_mw`, frozen / ECO | below 45.75 / 46.92 mW | 37.16 / 38.17 mW | 37.22 / 38.35 mW |
| A1 | metal-only, `SIGNOFF PASS` | 13 spares, 40 nets | 12 spares, 38 nets |
| tile errors on consecutive `clk` edges | every error sets STATUS[0] | 10 of 20 pairs lost at 60 MHz, 38 of 48 at 25 MHz | none lost |
| resets from a flop in scan capture | none | 75 reset pins | none |

## What is closed and what is open

Closed: release 1.3 signs off `dundalk_kpr` (31 checks), `dundalk_kpr_eco` (31) and `dundalk_kpr_a1` (32) with the
release bars on r50's build at 9a4413a, with the three packages and their checks. The two faults of the AHB
crossings are mended, each with a test that failed before the mend (`+test=tile_errors` in the bench,
`scripts/check_test_resets.py` on every level's netlist), and the A0 sign-off plants both faults and sees them
caught. The mend was reviewed before the layout run, and the findings are rows X3 to X7 of `doc/design_review.rst`.
A1 keeps to its mask budget: only Metal1, Via1, Metal2, Via2 and Metal3 differ from the ECO GDS
(`scripts/compare_layers.py`), and every held net is unchanged. The hand-off models of r50 give the port arrival at
15 fF to within 0.01 ps at every corner (`doc/integration.rst`). Release 1.2 stays signed off in r48, 1.1 in r39 and
1.0 in r35.

Open in release 1.3 (run r50, `runs/r50_release_1_3.rst`, also in `signoff/pending`):

* The release run of commit 9a4413a from an empty folder is not made. r50 built every database from synthesis in an
  empty folder from 7240a16, whose flow files equal 9a4413a's, and derived A1's patch again at e9fb840 in the same
  folder after the patch step was mended. The release bars were applied to that folder.
* The SRAM clock lead of bank 0 is 0.591 ns, 9 ps short of 0.6 ns, after the leads are set again on routed
  parasitics; the other nine lie between 0.615 and 0.759 ns. The trial r49 of release 1.2 (larger repeaters on the
  branches of banks 0 and 1, `runs/r49_branch_repeaters.patch`) is not in the flow, because its route stage stopped
  in the detailed router (`runs/r49_branch_repeaters.rst`).
* `clk` skew is 0.861 ns by the own report and 0.820 ns by the sign-off, against 0.35 ns, as in releases 1.1 and 1.2:
  the gate trees stay unbalanced against each other (`runs/r37_clock_tree_trials.rst`).
* The first post-route round puts a delay cell before every SRAM data input short of hold before it sets the SRAM
  leads again, although the lead changes move those checks. In r50 it put in 22, and 19 stay after the recovery.
  The hold cell target is met (602 of 672 allowed).
* The kit's extra DRC rules were not run on r50's GDS, and the block carries no metal or Activ fill, so the density
  rules fail on every layer (`make drc-extra`, release 1.2). The chip's fill covers the block, and the filled block
  must be extracted and timed again at the chip (`doc/integration.rst`).
* The placer's buffer tree on `scan_en` is up to 46 buffers deep. Shift timing is met with 25.4 ns of setup slack at
  the slow corner.
* A shared tie cell stays where global placement put it, so its net averages 202 um of wire (run r31).
* The global router writes its congestion reports through a stale pointer to the file name. The flow holds each name
  for the whole session, and `make signoff` fails if a session leaves a file in the working directory.

The open items of releases 1.1 and 1.2 are in their records and in `signoff/pending`. The account of the runs up to
r33 is in `runs/history.rst`, and every run has a record in `runs/`.

## Tools and use

The project needs the sign-off command `signoff` (installed, the project's sign-off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11 and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the test command of CI: the working-directory and test-mode reset selftests, sources, bench, coverage and mutants of A0 and of A1, the flow through placement, the floorplan check and the early constraint check |
| `make place`, `make route`, `make final` | the flow into `build/dundalk_kpr/`, stage by stage, to the final database, netlist and GDS |
| `make signoff` | the whole flow, the sign-off command and the project's own scripts, the hand-off packages, the late kit update's ECO with its sign-off, and revision A1 with its sign-off (`SIGNOFF_FLAGS=--release` for a release, `RUN=` names the run in the packages) |
| `make handoff`, `make handoff-eco` | the hand-off package of the frozen and of the ECO database, with its check (`doc/integration.rst`) |
| `make eco`, `make signoff-eco` | the late kit update's ECO on the signed-off database, and its sign-off |
| `make clock-tree`, `make clock-tree-eco` | the clock tree report of each database at three corners |
| `make drc-extra` | the kit's extra DRC rules and density rules on the routed block |
| `make test-resets` | the check that every asynchronous reset is held from a port in test mode, on the final netlist, with its selftest |
| `make eco-a1`, `make signoff-a1`, `make handoff-a1` | revision A1 by metal-only ECO on the kit-update database (RTL and bench patches in `eco/`, second design file `design_a1.json`), with the held-net, layer and spare checks, its sign-off (`signoff/dundalk_kpr_a1.toml`) and its hand-off package |
| `make port-timing` | the port timing of A1's package against the ECO package's (`build/dundalk_kpr_a1/port_timing.txt`) |
| `make a1-sources`, `make a1-synth` | A1's patched copies of the RTL and bench under `build/a1/`, and A1's synthesis |
| `make overview` | the picture above, from the routed database |

`build/` holds every result and is never committed. `doc/` holds the specification, the interface specification,
the integration notes and the design review, and `runs/` the run table and records.
