# ============================================================================
# xacc.toml : sign-off configuration of the accumulator partition
# ============================================================================

include = "signoff/xacc.limits.toml"
design  = "designs/xacc.json"

[files]
synth = "build/xacc/1_synth.v"
odb   = "build/xacc/6_final.odb"
gds   = "build/xacc/6_final.gds"

# ============================================================================
# Port budgets
# ============================================================================

# Each signal port leaves 35% of the period inside the partition and 65% to
# the other partition and the top-level route between them.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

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

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains after global placement; the RTL ties scan_out low"
