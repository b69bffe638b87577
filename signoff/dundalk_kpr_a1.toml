# the crossing of the new kp_valid synchronizer is written by eco/a1_crossing.py, because its first stage is a spare
# flop that the patch chooses
include = ["signoff/dundalk_kpr.limits.toml", "signoff/dundalk_kpr.feeds.toml", "signoff/dundalk_kpr.common.toml",
    "build/dundalk_kpr_a1/crossings.toml"]
design = "design_a1.json"
patience = 4

# revision A1 changes logic, so its own synthesis is the reference netlist
[files]
synth = "build/dundalk_kpr_a1/synth.v"
odb = "build/dundalk_kpr_a1/final.odb"
gds = "build/dundalk_kpr_a1/final.gds"

# updated kit, as for the ECO database that A1 starts from
[platform]
lef = ["build/kit_update/sg13g2_tech.lef", "build/kit_update/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = ["build/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["build/kit_update/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["build/kit_update/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# revision A0
[frozen]
start = "build/dundalk_kpr_eco/final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "A1 is a metal-only change of A0, and every mask that it changes costs a new reticle. Ports, pins, their order and the outline stay because the chip around the block is already drawn. Placement and the base layers stay because the spare cells of A0 are rewired where they stand, and a moved or added cell would change the base masks. Only the Metal1, Via1, Metal2, Via2 and Metal3 masks may change, so every wire, via and fill shape from Via3 up to TopMetal1 stays: Via3, Metal4, Via4 and Metal5 carry upper signal wires and the power grid, and TopVia1 and TopMetal1 carry the grid straps where the chip feeds the block. Logic is not kept, because A1 changes the function (ID, KEYPOINTS and STATUS[4])."

# faults of A1's new logic that the random mutant draw may miss
[[fault]]
name = "status_without_core_reset"
build = "tests/faults/a1_fault.sh status_without_core_reset"
fails = "bench"

[[fault]]
name = "synchronizer_without_reset"
build = "tests/faults/a1_fault.sh synchronizer_without_reset"
fails = "bench"

[[fault]]
name = "synchronizer_one_stage"
build = "tests/faults/a1_fault.sh synchronizer_one_stage"
fails = "bench"
