# the frozen check's exceptions are written by the ECO from its final database (eco/frozen_except.tcl)
include = ["signoff/dundalk_kpr.limits.toml", "signoff/dundalk_kpr.feeds.toml", "signoff/dundalk_kpr.common.toml",
    "build/dundalk_kpr_eco/frozen_except.toml"]
design = "design.json"
patience = 4

# the ECO changes no logic, so the frozen synthesis stays the reference netlist
[files]
synth = "build/dundalk_kpr/synth.v"
odb = "build/dundalk_kpr_eco/final.odb"
gds = "build/dundalk_kpr_eco/final.gds"

# updated kit
# The cell LEF copy lacks the banned cells, so a banned cell left in the database fails routing:platform.
# The rules copy keeps the kit's file name, because sign-off spreads the slow and fast capacitance only for it.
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

# frozen design
[frozen]
start = "build/dundalk_kpr/final.odb"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order", "placement"]
reason = "the ECO swaps the drive-1 scan flops for their drive-2 twins, one site wider (registers, whose names hold $_ and the flop type and end in _), turns the hold delay cells into sg13g2_buf_2 and adds hold buffers beside them (hold), and its repair rounds may resize a few gates and put buffers beside slow clock sinks (eco_clock_slew_). The ECO writes the list from its final database: the two patterns, each resized gate that legalization moved, and each clock buffer that it added. A gate resized in place needs no entry, and a start cell that moved without a new master is not listed, so it fails the check. The register pattern also covers the 95 scan flops that were drive-2 in the frozen design and stay as they are. Macros, ports and every other cell stay in place."
