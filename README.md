# Dundalk-KPR

Dundalk-KPR is the SIFT keypoint sub-sample refiner of a machine-vision SoC. It holds one octave's
difference-of-Gaussians tile (five scales of 64 x 64 signed 16-bit samples) in ten 512 x 64 single-port SRAMs,
takes integer keypoint candidates from the extremum detector, solves the 3x3 Hessian system around each candidate
on eight shared 18 x 18 multipliers, relocates a candidate while its offset exceeds half a sample (up to five
times), and sends keypoints that pass the contrast and edge-ratio tests to the descriptor block. It issues one
iteration every four cycles of its 120 MHz clock. The block is hardened flat as `dundalk_kpr` on IHP SG13G2 in an
L-shaped outline, with an AHB-Lite slave at 60 MHz for its thresholds, status and counters.

![routed block](runs/overview.png)

Routed block of run r35, drawn by `flow/overview.py` (`make overview`): SRAMs in blue, routing on Metal2 to Metal5
in grey, and pins (drawn enlarged) of the clocks, tile and candidate ports on the west edge in red, of the keypoint
port on the notch's inner edges in orange, and of the AHB, test and scan ports on the south edge in green.

Release 1.0 is commit 8ce63b0, built and signed off by run r35: `make signoff SIGNOFF_FLAGS=--release RUN=r35` from a
clean checkout of that commit gives `SIGNOFF PASS` for the frozen block (`dundalk_kpr`) and for the ECO database
under the late kit update (`dundalk_kpr_eco`), the project's own scripts pass, and both hand-off packages are built
and pass their check (`runs/r35_release.rst`). Every figure below is from r35 unless the table says otherwise.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| iteration interval | at most 4 cycles | 4.000 cycles | r35, 8ce63b0 |
| relocation loop | at most 28 cycles | 28 cycles | r35, 8ce63b0 |
| core clock | 120 MHz at 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | setup slack +0.248 ns slow, +1.705 ns typical, +2.514 ns fast | r35, 8ce63b0 |
| ECO margin | 150 ps of setup slack at the slow corner | +0.248 ns | r35, 8ce63b0 |
| hold | met at the slow and fast corners | +0.079 ns slow, +0.080 ns typical, +0.050 ns fast | r35, 8ce63b0 |
| late kit update | no banned cell, frozen items unchanged, same targets | 0 banned cells, frozen check passes; setup +0.207 ns slow, hold +0.032 ns fast; the update costs 0.041 ns of setup slack | r35 ECO, 8ce63b0 |
| clock tree | SRAM clocks about 0.7 ns early at the slow corner | lead 0.56 to 1.05 ns; `clk` skew 0.892 ns | r35, 8ce63b0 |
| SRAMs | ten 512 x 64 macros | 10, 1,501,024 um2 | r35, 8ce63b0 |
| cells | at most 62,000 (corrected size about 42,000) | 42,076 logic cells | r35, 8ce63b0 |
| outline | die 6,156,000 to 6,157,600 um2, fixed at RTL freeze | 3033.12 x 2029.86 um, 6,156,809 um2 | r35, 8ce63b0 |
| utilization | 53% over the L at floorplan; the flow's ceiling of 60% after routing | 52.97% at floorplan, 58.77% after routing | r35, 8ce63b0 |
| routing | Metal1 to TopMetal1, no DRC or LVS error | Metal2 to TopMetal1, 0 router violations, 0 DRC markers, LVS clean | r35, 8ce63b0 |
| kit's extra DRC rules | left out of a release at this size | 0 markers on the frozen and the ECO GDS | r31 and r33 ECO (same layout) |
| density | left to the chip's fill | fails without fill: Metal1 to Metal5 4.3% to 20.6% against 35% | r31 (same layout) |
| static IR drop | 3% per rail | 0.081% | r35, 8ce63b0 |
| power | | 45.8 mW on the sustained workload | r35, 8ce63b0 |
| scan | every flop on eight chains | 8,503 flops; shift simulation passes | r35, 8ce63b0 |
| coverage and mutants | 90% of lines and branches; mutants caught | 100% of lines, 94.4% of branches; 90% of mutants caught | r35, 8ce63b0 |

## What is closed and what is open

Closed: release 1.0 (r35) signs off both configurations with the release bars, and `signoff/pending` is empty. The
frozen block passed before in r31, its clean rebuild r33 and the first release run r34, whose ECO failed the frozen
check on a clock buffer that the committed exception list did not name (`runs/r34_release.rst`). The account of the
runs up to r33 is in `runs/history.rst`, and every run has a record in `runs/`. The clock tree, its skew and the cost
of the hold cells are analysed in `runs/clock_tree_diagnosis.rst` as the start of the next piece of work.

Open:

* The block carries no metal or Activ fill, so the kit's density rules fail on every layer (`make drc-extra`). The
  chip's fill covers the block, and the filled block must be extracted and timed again at the chip
  (`doc/integration.rst`).
* The Liberty models in r35's hand-off packages give clock-to-output arcs up to 17 ps late at the fast corner and
  43 ps late at the slow corner. The flow now writes them to within 0.01 ps of the port arrivals (r35 databases with
  the corrected writer), and the next release run replaces the packages.
* Rebuilds can name three repair buffers on SRAM read-data nets in a different order (r34 and r35 against r33), and
  the ECO's repair then differs a little. The ECO writes the frozen check's exception list for that reason.
* A shared tie cell stays where global placement put it, so its net averages 202 um of wire.
* The buffer that the post-route and ECO rounds put beside a cell output over its capacitance limit has not yet had a
  pin to repair.
* The global router writes its congestion reports through a stale pointer to the file name. The flow holds each name
  for the whole session, and `make signoff` fails if a session leaves a file in the working directory.

## Tools and use

The project needs the sign-off command `signoff` (installed, the project's sign-off), Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11 and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the test command of CI: sources, bench, coverage and mutants, the flow through placement, the floorplan check and the early constraint check |
| `make place`, `make route`, `make final` | the flow into `build/dundalk_kpr/`, stage by stage, to the final database, netlist and GDS |
| `make signoff` | the whole flow, the sign-off command and the project's own scripts, both hand-off packages, and the late kit update's ECO with its sign-off (`SIGNOFF_FLAGS=--release` for a release, `RUN=` names the run in the packages) |
| `make handoff`, `make handoff-eco` | the hand-off package of the frozen and of the ECO database, with its check (`doc/integration.rst`) |
| `make eco`, `make signoff-eco` | the late kit update's ECO on the signed-off database, and its sign-off |
| `make drc-extra` | the kit's extra DRC rules and density rules on the routed block |
| `make overview` | the picture above, from the routed database |

`build/` holds every result and is never committed. `doc/` holds the specification, the interface specification,
the integration notes and the design review, and `runs/` the run table and records.
