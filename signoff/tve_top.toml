# ============================================================================
# tve_top.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/tve_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tve_top/1_synth.v"
def   = "build/tve_top/6_final.def"
gds   = "build/tve_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tve_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tve_top.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# The memories' views are the platform's with their placeholder energy tables
# taken out (scripts/memory_views.py), so that power and IR take each memory
# at the specification's figure in power.macro_mw alone. and the slice partition
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]
lib   = "build/kit/fakeram7_256x32.lib"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib   = "build/kit/fakeregfile_128x64.lib"

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]
lib   = "build/kit/fakeregfile_32x46.lib"

[[macro]]
name = "tve_slice"
lef  = "build/tve_slice/views/tve_slice.lef"
gds  = "build/tve_slice/6_final.gds"
lib  = { slow = "build/tve_slice/views/tve_slice_SS.lib", typical = "build/tve_slice/views/tve_slice_TT.lib", fast = "build/tve_slice/views/tve_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports of the core chains carry the core ports' budgets and the ring
# chain's the ring ports'; the shift mode keeps the data ports' budgets.
[[timing.port]]
name      = "scan_in[5]"
modes     = ["func", "shift"]
input_ns  = [0.0, 2.2]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 2.0

[[timing.port]]
name      = "scan_out[5]"
modes     = ["func", "shift"]
output_ns = [0.0, 2.2]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 2.0

[[timing.port]]
name      = "scan_in*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.270]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 2.0

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.340]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 2.0

[[timing.port]]
name      = "req_*"
modes     = ["shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 2.0

[[timing.port]]
name      = "verdict_*"
modes     = ["shift"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 2.2]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 2.0

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.2]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 2.0

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin is synchronised in its own domain"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
