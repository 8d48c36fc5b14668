include = "signoff/tsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tsu/synth/tsu.v"
odb = "build/tsu/final/tsu.odb"
gds = "build/tsu/final/tsu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis by our own placement script"
