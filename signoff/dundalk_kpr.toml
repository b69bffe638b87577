include = ["signoff/dundalk_kpr.limits.toml", "signoff/dundalk_kpr.feeds.toml", "signoff/dundalk_kpr.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/dundalk_kpr/synth.v"
odb = "build/dundalk_kpr/final.odb"
gds = "build/dundalk_kpr/final.gds"

# faults of the AHB crossings that the bench and the own test-mode reset check must catch
[[fault]]
patch = "tests/faults/tile_error_toggle_unguarded.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/test_mode_reset_from_flop.patch"
build = "make synth"
command = "python3 scripts/check_test_resets.py build/dundalk_kpr/synth.v"
says = "is asserted with rst_n and hresetn at 1"
needs = ["build/dundalk_kpr/synth.v"]
