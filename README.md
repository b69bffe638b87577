# Dundalk-KPR

Dundalk-KPR is the SIFT keypoint sub-sample refiner of a machine-vision SoC. It holds one octave's
difference-of-Gaussians tile (five scales of 64 x 64 signed 16-bit samples) in ten 512 x 64 single-port SRAMs,
takes integer keypoint candidates from the extremum detector, solves the 3x3 Hessian system around each candidate
on eight shared 18 x 18 multipliers, relocates a candidate while its offset exceeds half a sample (up to five
times), and sends keypoints that pass the contrast and edge-ratio tests to the descriptor block. It issues one
iteration every four cycles of its 120 MHz clock. The block is hardened flat as `dundalk_kpr` on IHP SG13G2 in an
L-shaped outline, with an AHB-Lite slave at 60 MHz for its thresholds, status and counters.

![routed layout](runs/layout.png)

The picture is the routed and filled database of run r31: macros of scales 0 to 2 in the south arm, scales 3 and 4
in the west arm, logic in the corner quadrant, the notch to the north-east.

## Targets and results

Each figure names its run. The sign-off run r31 is `make signoff` from a clean checkout of commit d64712d, brought to
commit c609c03 after its placement stopped; synthesis, scan replacement, floorplan and power grid are the same in
both, and every later stage ran at c609c03 (`runs/r31_shared_ties.rst`). r33 is `make signoff` from a clean checkout
of commit 88f96a9, from synthesis to the ECO's hand-off views: its netlist and DEF equal r31's, its ECO's equal those
of r32's ECO, and both sign-offs pass (`runs/r33_clean_rebuild.rst`), so r31's figures hold for the flow of 88f96a9.
Later commits change only documents, records, the `make drc-extra` target and a comment of the sign-off configuration.
r10 holds the RTL freeze. The block is one flat level, so its timing is flat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| iteration interval | at most 4 cycles | 4.000 cycles | bench `+test=workload` |
| relocation loop | at most 28 cycles | 28 cycles | bench `+test=relocation` |
| core clock | 120 MHz at 1.08 V, 125 C, 5% OCV, 250 ps uncertainty | met: setup slack +0.248 ns at the slow corner, +1.705 ns typical, +2.514 ns fast | r31 |
| ECO margin | 150 ps of setup slack at the slow corner | met (+0.248 ns) | r31 |
| late kit update | no banned cell; outline, macros and pins unchanged; the same targets under the updated kit | 0 banned cells, frozen items unchanged; setup +0.173 ns slow, hold +0.035 ns fast; the update cost 0.075 ns of setup slack | r31 ECO |
| hold | met at the slow and fast corners | met: +0.079 ns slow, +0.080 ns typical, +0.050 ns fast | r31 |
| clock tree | SRAM clocks about 0.7 ns early at the slow corner | lead 0.56 to 1.05 ns at the slow corner; `clk` skew 0.892 ns, port skew 0.311 ns, clock-pin slew 96 ps at typical | r31 |
| SRAMs | ten 512 x 64 macros | 10, 1,501,024 um2 | r31 |
| cells | about 31,000 planned | 42,076 logic cells (see the specification's sizing) | r31 |
| utilization | 53% over the L at floorplan | 52.97% | r31 |
| outline | 1.5:1 bounding box, north-east quarter cut out | 3012.96 x 2007.18 um core, frozen | r10 |
| utilization after routing | at most 60% over the L (the flow's ceiling) | 58.77% | r31 |
| pins | tile, candidate west; keypoint on the notch edges; AHB south | pin checks of the floorplan script pass | r31 |
| routing | Metal1 to TopMetal1 | Metal2 to TopMetal1, no global-route overflow, 0 router violations, no antenna violation, 0 DRC markers, LVS clean | r31 |
| kit's extra DRC rules | not required at this size | pass, 862 rules with the main deck, 0 markers, on the frozen and the ECO GDS | r31, r33 ECO (extra decks) |
| density | not required for a block | fails without fill: Metal1 to Metal5 4.3% to 20.6% against 35%, Activ 25.0% | r31 (extra decks) |
| static IR drop | 3% per rail | 0.97 mV (0.081%) from feed points every 200 um | r31 |
| power | | 45.8 mW on the sustained workload | r31 |
| scan | eight chains, every flop | 8,503 flops; shift simulation, chain check and four-state simulation pass | r31 |
| bench mutants | 26 of 30, 14 of 20 in control | passes (27 of 30 caught) | CI |
| coverage | 90% of lines and branches | passes | CI |

## What is closed and what is open

Closed: the specification, reference model, RTL of every unit and the self-checking testbench (all runs pass on the
RTL and on both netlists), coverage and mutants in CI, scan stitching of eight chains that end on flops which stay
known after reset, the clock trees with the early SRAM branch, routing on Metal2 to TopMetal1, the GDS, and a complete
`make signoff` from a clean checkout in both modes at three corners. The recorded judgement of r31 (`signoff run
signoff/dundalk_kpr.toml --record` in the same checkout) is `SIGNOFF PASS`: 28 checks passed, among them setup and
hold at every corner in both modes with the 150 ps margin for the late kit update, electrical, clocks, equivalence
with the synthesized netlist, rtl, crossings, structure, placement, macros, power grid, routing, antennas, power,
static drop, DRC, LVS, corners, parasitics, constraints and goals. Lock had nothing to compare in that checkout and
passes in this one (`signoff run --only lock`), and frozen, rebuilt, levels and faults have nothing to judge in a flat
block without an ECO. The block is signed off at r31. The project's own scripts pass on r31: the scan shift simulation
through all eight chains, the four-state simulation of the final netlist, the chain check, the floorplan check (58.77%
over the L after routing), the feed points, the clock reports at every corner and the hand-off views (`make handoff`,
`doc/integration.rst`), and they pass again on r33. `signoff/pending` is empty. The RTL is frozen at r10, with the
outline given there; the RTL change of r29 (registers that held a constant) has the rtl report as its reason.

The late kit update's ECO ran on the r31 database within the same `make signoff` (`runs/r31_eco_kit_update.rst`). No
banned cell remains, and the outline, macros, ports, pins, logic, clock tree and placement of every unchanged cell
are those of the frozen design. Under the updated kit the ECO database meets setup with +0.173 ns at the slow corner
and hold with +0.035 ns at the fast corner, so the update costs 0.075 ns of setup slack. Its sign-off in that run
failed only frozen, on four names in the configuration's list of exceptions that matched no change, and record, on
r27's figures. Commit 484729b drops those four names, and the recorded judgement with that list (`signoff run
signoff/dundalk_kpr_eco.toml --record` in the same checkout) is `SIGNOFF PASS` with 29 checks passed, frozen among
them. The ECO database is signed off under the updated kit. The scan shift and four-state simulations of the ECO
netlist pass, and `make handoff-eco` builds and checks its views.

Open and known weaknesses:

* In r30 the post-route repair left one flop output at 314.3 fF against its 300 fF limit, on a 1 mm net that the
  repair judged on its own estimate (`runs/r30_chain_ends.rst`). r31 has no such pin. Commit b6a047e adds a
  buffer beside such a driver in each post-route and ECO round. In r32, a full `make signoff` of the later flow
  with its ECO, it found no such pin; r32's netlist and DEF equal r31's, its ECO differs from r31's only in the
  names of two buffers and one wire, and both pass the sign-off (`runs/r32_head_rebuild.rst`). The step has not
  yet had a pin to repair.
* The global router keeps its congestion report's file name as a pointer to the Tcl string that it was given, so
  the incremental routes under repair and antenna repair wrote reports into the working directory under names of
  reused memory (r30 to r32; cause in `runs/r32_head_rebuild.rst`). Commit 88f96a9 holds each name for the whole
  session, and `make signoff` fails if a route or ECO session leaves a file in the working directory; in r33 neither
  left one. The workaround stands in the flow, not in the router.
* A shared tie stays where global placement put it, so its net averages 202 um of wire.
* The block carries no metal or Activ fill, so the kit's density rules fail on every layer (`make drc-extra`,
  `runs/r31_extra_decks.rst`); the chip's fill covers the block, and the sign-off's extraction includes no fill
  (`doc/integration.rst`). The kit's extra DRC rules, which the sign-off configuration leaves out at this size,
  pass on r31's GDS and on the ECO's GDS of r33.

The late kit update ran earlier on the r17, r19 and r26 databases (runs r20 to r27). Those records keep their
figures, from earlier RTL and flow commits.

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
| `make signoff` | the whole flow to GDS, then `signoff run signoff/dundalk_kpr.toml` and the project's own scripts (scan shift, four-state, floorplan, chains, feed points, clocks at every corner, no file left in the working directory by the route session), the hand-off views, and the ECO with its sign-off, scan shift and four-state runs and its hand-off views |
| `make drc-extra` | the kit's extra DRC rules and its density rules on the routed block (`signoff run --only drc` with a run-time copy of the configuration; `DRC_EXTRA_CONFIG=dundalk_kpr_eco` for the ECO database); density fails without fill |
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
