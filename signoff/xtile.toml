# ============================================================================
# xtile.toml : sign-off configuration of the cross-multiply tile
# ============================================================================

include = "signoff/xtile.limits.toml"
design  = "designs/xtile.json"

[files]
synth = "build/xtile/1_synth.v"
odb   = "build/xtile/6_final.odb"
gds   = "build/xtile/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/xtile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xtile.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
