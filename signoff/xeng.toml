# ============================================================================
# xeng.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/xeng.limits.toml"
design  = "design.json"

[files]
synth = "build/xeng/1_synth.v"
odb   = "build/xeng/6_final.odb"
gds   = "build/xeng/6_final.gds"

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# The ready of each link keeps its link's budget.
[[timing.port]]
name      = "in_ready"
modes     = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name     = "vis_ready"
modes    = ["func"]
input_ns = [0.0, 0.470]

# Scan shift keeps the functional budgets, which are tighter than shift needs.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "vis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name       = "reg_*"
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Scan ports take half the period each way.
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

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

# Register port (Interface, section 6.1; Microarchitecture, register port):
# a four-phase handshake between the rclk and clk halves.
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request_flag", "u_register_port.answer_flag"]
reason = "the handshake's request and answer flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.field_we", "u_register_port.field_addr", "u_register_port.field_wdata"]
to     = ["u_register_port.access_we", "u_register_port.access_addr", "u_register_port.access_wdata"]
reason = "request fields held from the request flag's rise until the answer is seen; the clk side loads them through a clock gate whose enable follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.read_data"]
to     = ["u_register_port.reg_rdata"]
reason = "read data held from the answer flag's rise until the request falls; the rclk side loads it through a clock gate whose enable follows the synchronized answer"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains after global placement; the RTL ties scan_out low"

# ============================================================================
# Netlist structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = [
  "vis_data[100]", "vis_data[101]", "vis_data[102]", "vis_data[103]", "vis_data[104]",
  "vis_data[105]", "vis_data[106]", "vis_data[107]", "vis_data[108]", "vis_data[109]",
  "vis_data[110]", "vis_data[111]", "vis_data[112]", "vis_data[113]", "vis_data[114]",
  "vis_data[115]", "vis_data[116]", "vis_data[117]", "vis_data[118]", "vis_data[119]",
  "vis_data[120]", "vis_data[121]", "vis_data[122]", "vis_data[123]", "vis_data[124]",
  "vis_data[125]", "vis_data[126]", "vis_data[127]"
]
reason = "a record has 100 bits and vis_data bits 127 to 100 are zero (Interface, section 4.2)"
