# ============================================================================
# xeng.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/xeng.limits.toml"
design  = "design.json"

[files]
synth = "build/xeng/1_synth.v"
odb   = "build/xeng/6_final.odb"
gds   = "build/xeng/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/xeng.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xeng.sdc"]

# ============================================================================
# Memories
# ============================================================================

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
# Hardened partitions
# ============================================================================

[[macro]]
name = "xtile"
lef  = "build/xtile/views/xtile.lef"
gds  = "build/xtile/6_final.gds"
lib  = { slow = "build/xtile/views/xtile_slow.lib", typical = "build/xtile/views/xtile_typical.lib", fast = "build/xtile/views/xtile_fast.lib" }

[[macro]]
name = "xacc"
lef  = "build/xacc/views/xacc.lef"
gds  = "build/xacc/6_final.gds"
lib  = { slow = "build/xacc/views/xacc_slow.lib", typical = "build/xacc/views/xacc_typical.lib", fast = "build/xacc/views/xacc_fast.lib" }

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rrst_n"]
reason = "outside resets, each synchronized in its own domain"
