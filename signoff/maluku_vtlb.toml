# ============================================================================
# maluku_vtlb.toml: sign-off configuration, base revision
# ============================================================================

include = "signoff/maluku_vtlb.limits.toml"
design  = "designs/maluku_vtlb.json"

[files]
synth = "build/maluku_vtlb/synth/synth.v"
def   = "build/maluku_vtlb/final/final.def"
gds   = "build/maluku_vtlb/final/final.gds"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
