include = ["signoff/scdma_demod.limits.toml", "signoff/scdma_demod.common.toml"]
design = "design.json"
patience = 4

# another build of the layout: signoff run ... -D flow=NAME
[vars]
flow = "flow"

[files]
synth = "build/synth/scdma_demod.v"
odb = "build/$flow/final.odb"
gds = "build/$flow/final.gds"

# pads have their own Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
