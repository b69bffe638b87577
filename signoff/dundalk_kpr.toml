include = "signoff/dundalk_kpr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dundalk_kpr/synth.v"
odb = "build/dundalk_kpr/final.odb"
gds = "build/dundalk_kpr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and the chains are stitched after placement"
