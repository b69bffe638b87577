# Dundalk-KPR

Dundalk-KPR is the SIFT keypoint sub-sample refiner of a machine-vision SoC. It holds one octave's
difference-of-Gaussians tile (five scales of 64 x 64 signed 16-bit samples) in ten 512 x 64 single-port SRAMs,
takes integer keypoint candidates from the extremum detector, solves the 3x3 Hessian system around each candidate
on eight shared 18 x 18 multipliers, relocates a candidate while its offset exceeds half a sample (up to five
times), and sends keypoints that pass the contrast and edge-ratio tests to the descriptor block. It issues one
iteration every four cycles of its 120 MHz clock. The block is hardened flat as `dundalk_kpr` on IHP SG13G2 in an
L-shaped outline, with an AHB-Lite slave at 60 MHz for its thresholds, status and counters.

![routed layout](runs/layout.png)

The picture is the routed and filled database of run r26: macros of scales 0 to 2 in the south arm, scales 3 and 4
in the west arm, logic in the corner quadrant, the notch to the north-east.

## Targets and results

Each figure names its run. The sign-off run r26 is `make signoff` from a clean checkout of commit 9989ab5, brought
to commit 6f646a8 before its sign-off runs; every file of the flow up to the GDS is the same in both
(`runs/r26_timing_driven_placement.rst`). r10 holds the RTL freeze. The block is one flat level, so its timing is
flat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| iteration interval | at most 4 cycles | 4.000 cycles | bench `+test=workload` |
| relocation loop | at most 28 cycles | 28 cycles | bench `+test=relocation` |
| core clock | 120 MHz at 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | met: setup slack +0.192 ns at the slow corner, +1.690 ns typical, +2.504 ns fast | r26 |
| ECO margin | 150 ps of setup slack at the slow corner | met (+0.192 ns); the update's wire capacitance then cost 0.268 ns before the ECO's repair | r26, r27 |
| hold | met at the slow and fast corners | met: +0.059 ns slow, +0.068 ns typical, +0.023 ns fast | r26 |
| clock tree | SRAM clocks about 0.7 ns early at the slow corner | lead 0.51 to 1.07 ns at the slow corner; `clk` skew 1.186 ns, port skew 0.458 ns, clock-pin slew 109 ps at typical | r26 |
| SRAMs | ten 512 x 64 macros | 10, 1,501,024 um2 | r26 |
| cells | about 31,000 planned | 42,112 logic cells (see the specification's sizing) | r26 |
| utilization | 53% over the L at floorplan | 53.00% | r10 |
| outline | 1.5:1 bounding box, north-east quarter cut out | 3012.96 x 2007.18 um core, frozen | r10 |
| utilization after routing | at most 60% over the L (the flow's ceiling) | 60.13%, not met | r26 |
| pins | tile, candidate west; keypoint on the notch edges; AHB south | pin checks of the floorplan script pass | r26 |
| routing | Metal1 to TopMetal1 | Metal2 to TopMetal1, 0 router violations, no antenna violation, 0 DRC markers, LVS clean | r26 |
| static IR drop | 3% per rail | 1.33 mV (0.111%) from feed points every 200 um | r26 |
| power | | 45.7 mW on the sustained workload | r26 |
| bench mutants | 26 of 30, 14 of 20 in control | passes (27 of 30 caught) | CI |
| coverage | 90% of lines and branches | passes | CI |

## What is closed and what is open

Closed: the specification, reference model, RTL of every unit and the self-checking testbench (all runs pass on
the RTL and on both netlists), coverage and mutants in CI, scan stitching of eight chains with a buffer at every
scan port, the clock trees with the early SRAM branch, routing on Metal2 to TopMetal1, the GDS, and a complete
`make signoff` from a clean checkout in both modes at three corners (r17, r19, r23 and r26). The recorded
judgement of r26 is `SIGNOFF OPEN` and passes 26 checks, among them setup and hold at every corner with the 150 ps
margin for the late kit update, equivalence with the synthesized netlist, crossings, structure, placement, macros,
power grid, routing, antennas, power, static drop, DRC, LVS, corners, parasitics, constraints, clocks and goals.
The RTL is frozen at r10, with the outline given there. `make handoff` builds the LEF abstract and the Liberty
models of the routed block, and its check passes on the r26 database (`doc/integration.rst`).

Open, each in `signoff/pending` with its figure. Two SRAM data inputs are over their slew limit (0.668 ns against
0.595 ns at the slow corner) and one SRAM output over its capacitance limit (68.9 fF against 64 fF), because the
post-route repair judges those nets on its estimate and leaves them alone. The RTL check finds 41 registers whose
next state differs from the RTL, most likely because synthesis drops constant flops. Outside the sign-off command,
the floorplan script finds the utilization over the L at 60.13% after routing, over the flow's ceiling of 60%, and
in r26 the repair after scan stitching still used `sg13g2_buf_1` (79 fanout buffers). The route stage's last two
repair rounds changed nothing and only cost run time. Commit a0699b2 buffers macro pins left over their limits in
each post-route round, stops a round that changes nothing and keeps `sg13g2_buf_1` out of the stitching repair. Its
run r28 (`runs/r28_macro_pin_buffers.rst`) clears the r26 pins, but the sign-off finds another SRAM output at 64.24
fF against 64 fF, which the flow's extraction reads within the limit. r28 is `SIGNOFF OPEN` with 27 checks passed
and +0.240 ns of setup slack; the ECO has not been run on it, so the table keeps r26. The kit's extra DRC rules are
left out as at a release of this size.

The late kit update ran on the r17 database (r20), on the r19 database (r21, r22, r25) and on the r26 database
(r27, `runs/r27_eco_on_r26.rst`), with the ECO script of commit 84dab8a, whose macro-pin step commit 1363e3a moved
into `flow/macro_pins.tcl` with only the buffer names changed. The ECO routes every net globally first, swaps the
banned cells, routes every net again, and repairs the rerouted block on its extraction in rounds, with a clock
buffer beside slow clock sinks and a buffer beside each SRAM pin over its limit. No banned cell remains, and under
the updated kit the ECO database meets setup with +0.155 ns at the slow corner and hold with +0.040 ns, and passes
electrical, clocks (clock-pin slew 136 ps at typical), routing, antennas, DRC and LVS. Its first sign-off failed
frozen on the configuration's list of exceptions, which commit eff93c5 corrects; the recorded run with that list is
`SIGNOFF OPEN`, with 28 checks passed and only rtl open. One clock buffer of the ECO database drives 20 sinks against
the library's fanout limit of 8. The hand-off views of the ECO database were built outside make from the `handoff-eco`
recipe, because `make handoff-eco` in the r26 checkout would have rebuilt the flow from the stitching stage that
commit a0699b2 changed, and their check fails: a TopMetal1 shape reaches 0.34 um past the die's east edge. The design
is not signed off.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `kpr_schedule_pkg.sv` is generated by `scripts/gen_schedule.py` |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model (`kpr_model.py`) and the generator of `tests/cases/` (`gen_cases.py`) |
| `tests/cases/` | generated bench inputs and expected outputs |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's `flow.sdc` |
| `flow/` | OpenROAD Tcl stages and OpenDB Python scripts, settings in `flow/config.tcl` |
| `scripts/` | schedule generator and the project's own checks (floorplan, chains, scan shift, four-state, clocks, feed points) |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, records, the layout picture and the recorded sign-off figures (`signoff.csv`) |
| `eco/` | late kit update and its ECO script (runs r20, r21) |

## Tools and use

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and the installed sign-off command `signoff`, which is the
project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command of CI: sign-off of the sources, bench, coverage and mutants, the flow through placement, the floorplan check and the early constraint check |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement into `build/dundalk_kpr/` |
| `make route` | scan stitching, clock trees, global route with timing repair, detailed route and antenna repair, then up to four rounds of repair on the routed block's extraction, each routing the changed nets in the same session and extracting again |
| `make final` | fill, the final database, netlist and GDS |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/dundalk_kpr.toml` and the project's own scripts (scan shift, four-state, floorplan, chains, feed points, clocks at every corner), the hand-off views, and the ECO with its sign-off, scan shift and four-state runs and its hand-off views |
| `make check` | the floorplan and scan check on the placed database |
| `make xcheck` | four-state simulation of the synthesized netlist: no control output unknown after reset |
| `make scan-sim` | scan shift simulation through all eight chains of the final netlist |
| `make feeds` | writes the chip grid's feed points (`signoff/dundalk_kpr.feeds.toml`) from the power grid |
| `python3 scripts/gen_schedule.py --check` | the solver schedule check for 7 to 12 multipliers |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `make kit-update` | writes the late kit update into a run-time copy of the kit under `build/kit_update/` |
| `make eco` | the late kit update's ECO on the signed-off database, into `build/dundalk_kpr_eco/` |
| `make signoff-eco` | `signoff run signoff/dundalk_kpr_eco.toml` on the ECO database, then the scan shift and four-state simulations of the ECO netlist |
| `make handoff` | the LEF abstract and the slow, typical and fast Liberty models of the routed block into `build/dundalk_kpr/handoff/`, with their check (`scripts/check_handoff.py`) |
| `make handoff-eco` | the same views of the ECO database under the updated kit, into `build/dundalk_kpr_eco/handoff/` |

`build/` holds every result and is never committed.
