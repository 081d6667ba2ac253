# ============================================================================
# xacc.toml : sign-off configuration of the accumulator partition
# ============================================================================

include = "signoff/xacc.limits.toml"
design  = "designs/xacc.json"

[files]
synth = "build/xacc/1_synth.v"
odb   = "build/xacc/6_final.odb"
gds   = "build/xacc/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/xacc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xacc.sdc"]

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
