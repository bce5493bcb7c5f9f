# ============================================================================
# tve_top_a1.toml  Sign-off configuration of the A1 top level
# ============================================================================
# Paths count from the A1 tree (make a1-tree), whose build folder links to
# the build's A0 and A1 levels (make a1-signoff-links).
include = "signoff/tve_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tve_top_a1/1_synth.v"
def   = "build/tve_top_a1/6_final.def"
gds   = "build/tve_top_a1/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/tve_top/6_final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1"]
# New V1 vias land on the M1 pins that the ECO connects, and the check
# counts each as a change of M1. The exceptions are the ECO's own nets
# (a1_*) and those of A0's nets in its list (6_1_patch_nets.txt) whose
# vias on M1 change, as this check named them on the A1 layout (run R27);
# a changed ECO or A0 layout changes the list. The layout XOR below V1
# (make layout-xor) shows M1 unchanged.
except = ["a1_*", "_000511_", "_015787_", "_016247_", "_017183_",
          "_019167_", "_019168_", "_019233_", "_019248_", "_019367_", "_025776_",
          "_025778_", "_025781_", "_025783_", "_025787_", "_025960_",
          "_025968_", "_026639_", "_040975_", "_040980_", "_040985_",
          "_040992_", "_040993_", "_047549_", "_047555_", "_047618_",
          "verdict_data[193]", "verdict_valid"]
reason = "A1 is a metal-only respin of A0 from spare cells, and its new V1 vias on the listed nets land on M1 pins without changing M1"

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
# Memories and the A1 slice
# ----------------------------------------------------------------------------
# The memories' views are the platform's with their placeholder energy tables
# taken out (scripts/memory_views.py), so that power and IR take each memory
# at the specification's figure in power.macro_mw alone.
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

# The four slices are A1's, and the levels check reads the A1 slice's own run.
[[macro]]
name   = "tve_slice"
lef    = "build/tve_slice_a1/views/tve_slice.lef"
gds    = "build/tve_slice_a1/6_final.gds"
lib    = { slow = "build/tve_slice_a1/views/tve_slice_SS.lib", typical = "build/tve_slice_a1/views/tve_slice_TT.lib", fast = "build/tve_slice_a1/views/tve_slice_FF.lib" }
report = "build/signoff/tve_slice_a1/report.json"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_command_fifo.read_gray", "u_control.u_command_fifo.write_gray",
          "u_control.u_response_fifo.read_gray", "u_control.u_response_fifo.write_gray",
          "u_control.u_handshake.flush", "u_control.u_handshake.ring_request",
          "u_control.u_handshake.ring_stopped"]
reason = "Gray-coded FIFO pointers and the reset handshake's levels, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_command_fifo.storage", "u_control.u_response_fifo.storage"]
reason = "FIFO words, read only once the synchronised write pointer shows them written"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# Pads no more than 35 um apart on each rail, three feed points along the M9
# strap under each pad (scripts/feed_points.py --pitch 35 on the routed A1 top,
# whose grid is A0's).
# Generated by scripts/feed_points.py from build/tve_top_a1/6_final.def: pads of 16 um
# over M9 straps of each rail, 3 points along the strap under each.
# VDD: 35 straps at most 16.20 um apart, pad rows 31.68 um apart
# VSS: 35 straps at most 16.20 um apart, pad rows 31.68 um apart
[power]
sources.VDD = [
    ["M9", 7.200, 2.587],
    ["M9", 7.200, 7.920],
    ["M9", 7.200, 13.253],
    ["M9", 7.200, 34.267],
    ["M9", 7.200, 39.600],
    ["M9", 7.200, 44.933],
    ["M9", 7.200, 65.947],
    ["M9", 7.200, 71.280],
    ["M9", 7.200, 76.613],
    ["M9", 7.200, 97.627],
    ["M9", 7.200, 102.960],
    ["M9", 7.200, 108.293],
    ["M9", 7.200, 129.307],
    ["M9", 7.200, 134.640],
    ["M9", 7.200, 139.973],
    ["M9", 7.200, 160.987],
    ["M9", 7.200, 166.320],
    ["M9", 7.200, 171.653],
    ["M9", 7.200, 192.667],
    ["M9", 7.200, 198.000],
    ["M9", 7.200, 203.333],
    ["M9", 7.200, 224.347],
    ["M9", 7.200, 229.680],
    ["M9", 7.200, 235.013],
    ["M9", 7.200, 256.027],
    ["M9", 7.200, 261.360],
    ["M9", 7.200, 266.693],
    ["M9", 39.600, 2.587],
    ["M9", 39.600, 7.920],
    ["M9", 39.600, 13.253],
    ["M9", 39.600, 34.267],
    ["M9", 39.600, 39.600],
    ["M9", 39.600, 44.933],
    ["M9", 39.600, 65.947],
    ["M9", 39.600, 71.280],
    ["M9", 39.600, 76.613],
    ["M9", 39.600, 97.627],
    ["M9", 39.600, 102.960],
    ["M9", 39.600, 108.293],
    ["M9", 39.600, 129.307],
    ["M9", 39.600, 134.640],
    ["M9", 39.600, 139.973],
    ["M9", 39.600, 160.987],
    ["M9", 39.600, 166.320],
    ["M9", 39.600, 171.653],
    ["M9", 39.600, 192.667],
    ["M9", 39.600, 198.000],
    ["M9", 39.600, 203.333],
    ["M9", 39.600, 224.347],
    ["M9", 39.600, 229.680],
    ["M9", 39.600, 235.013],
    ["M9", 39.600, 256.027],
    ["M9", 39.600, 261.360],
    ["M9", 39.600, 266.693],
    ["M9", 72.000, 2.587],
    ["M9", 72.000, 7.920],
    ["M9", 72.000, 13.253],
    ["M9", 72.000, 34.267],
    ["M9", 72.000, 39.600],
    ["M9", 72.000, 44.933],
    ["M9", 72.000, 65.947],
    ["M9", 72.000, 71.280],
    ["M9", 72.000, 76.613],
    ["M9", 72.000, 97.627],
    ["M9", 72.000, 102.960],
    ["M9", 72.000, 108.293],
    ["M9", 72.000, 129.307],
    ["M9", 72.000, 134.640],
    ["M9", 72.000, 139.973],
    ["M9", 72.000, 160.987],
    ["M9", 72.000, 166.320],
    ["M9", 72.000, 171.653],
    ["M9", 72.000, 192.667],
    ["M9", 72.000, 198.000],
    ["M9", 72.000, 203.333],
    ["M9", 72.000, 224.347],
    ["M9", 72.000, 229.680],
    ["M9", 72.000, 235.013],
    ["M9", 72.000, 256.027],
    ["M9", 72.000, 261.360],
    ["M9", 72.000, 266.693],
    ["M9", 104.400, 2.587],
    ["M9", 104.400, 7.920],
    ["M9", 104.400, 13.253],
    ["M9", 104.400, 34.267],
    ["M9", 104.400, 39.600],
    ["M9", 104.400, 44.933],
    ["M9", 104.400, 65.947],
    ["M9", 104.400, 71.280],
    ["M9", 104.400, 76.613],
    ["M9", 104.400, 97.627],
    ["M9", 104.400, 102.960],
    ["M9", 104.400, 108.293],
    ["M9", 104.400, 129.307],
    ["M9", 104.400, 134.640],
    ["M9", 104.400, 139.973],
    ["M9", 104.400, 160.987],
    ["M9", 104.400, 166.320],
    ["M9", 104.400, 171.653],
    ["M9", 104.400, 192.667],
    ["M9", 104.400, 198.000],
    ["M9", 104.400, 203.333],
    ["M9", 104.400, 224.347],
    ["M9", 104.400, 229.680],
    ["M9", 104.400, 235.013],
    ["M9", 104.400, 256.027],
    ["M9", 104.400, 261.360],
    ["M9", 104.400, 266.693],
    ["M9", 136.800, 2.587],
    ["M9", 136.800, 7.920],
    ["M9", 136.800, 13.253],
    ["M9", 136.800, 34.267],
    ["M9", 136.800, 39.600],
    ["M9", 136.800, 44.933],
    ["M9", 136.800, 65.947],
    ["M9", 136.800, 71.280],
    ["M9", 136.800, 76.613],
    ["M9", 136.800, 97.627],
    ["M9", 136.800, 102.960],
    ["M9", 136.800, 108.293],
    ["M9", 136.800, 129.307],
    ["M9", 136.800, 134.640],
    ["M9", 136.800, 139.973],
    ["M9", 136.800, 160.987],
    ["M9", 136.800, 166.320],
    ["M9", 136.800, 171.653],
    ["M9", 136.800, 192.667],
    ["M9", 136.800, 198.000],
    ["M9", 136.800, 203.333],
    ["M9", 136.800, 224.347],
    ["M9", 136.800, 229.680],
    ["M9", 136.800, 235.013],
    ["M9", 136.800, 256.027],
    ["M9", 136.800, 261.360],
    ["M9", 136.800, 266.693],
    ["M9", 169.200, 2.587],
    ["M9", 169.200, 7.920],
    ["M9", 169.200, 13.253],
    ["M9", 169.200, 34.267],
    ["M9", 169.200, 39.600],
    ["M9", 169.200, 44.933],
    ["M9", 169.200, 65.947],
    ["M9", 169.200, 71.280],
    ["M9", 169.200, 76.613],
    ["M9", 169.200, 97.627],
    ["M9", 169.200, 102.960],
    ["M9", 169.200, 108.293],
    ["M9", 169.200, 129.307],
    ["M9", 169.200, 134.640],
    ["M9", 169.200, 139.973],
    ["M9", 169.200, 160.987],
    ["M9", 169.200, 166.320],
    ["M9", 169.200, 171.653],
    ["M9", 169.200, 192.667],
    ["M9", 169.200, 198.000],
    ["M9", 169.200, 203.333],
    ["M9", 169.200, 224.347],
    ["M9", 169.200, 229.680],
    ["M9", 169.200, 235.013],
    ["M9", 169.200, 256.027],
    ["M9", 169.200, 261.360],
    ["M9", 169.200, 266.693],
    ["M9", 201.600, 2.587],
    ["M9", 201.600, 7.920],
    ["M9", 201.600, 13.253],
    ["M9", 201.600, 34.267],
    ["M9", 201.600, 39.600],
    ["M9", 201.600, 44.933],
    ["M9", 201.600, 65.947],
    ["M9", 201.600, 71.280],
    ["M9", 201.600, 76.613],
    ["M9", 201.600, 97.627],
    ["M9", 201.600, 102.960],
    ["M9", 201.600, 108.293],
    ["M9", 201.600, 129.307],
    ["M9", 201.600, 134.640],
    ["M9", 201.600, 139.973],
    ["M9", 201.600, 160.987],
    ["M9", 201.600, 166.320],
    ["M9", 201.600, 171.653],
    ["M9", 201.600, 192.667],
    ["M9", 201.600, 198.000],
    ["M9", 201.600, 203.333],
    ["M9", 201.600, 224.347],
    ["M9", 201.600, 229.680],
    ["M9", 201.600, 235.013],
    ["M9", 201.600, 256.027],
    ["M9", 201.600, 261.360],
    ["M9", 201.600, 266.693],
    ["M9", 234.000, 2.587],
    ["M9", 234.000, 7.920],
    ["M9", 234.000, 13.253],
    ["M9", 234.000, 34.267],
    ["M9", 234.000, 39.600],
    ["M9", 234.000, 44.933],
    ["M9", 234.000, 65.947],
    ["M9", 234.000, 71.280],
    ["M9", 234.000, 76.613],
    ["M9", 234.000, 97.627],
    ["M9", 234.000, 102.960],
    ["M9", 234.000, 108.293],
    ["M9", 234.000, 129.307],
    ["M9", 234.000, 134.640],
    ["M9", 234.000, 139.973],
    ["M9", 234.000, 160.987],
    ["M9", 234.000, 166.320],
    ["M9", 234.000, 171.653],
    ["M9", 234.000, 192.667],
    ["M9", 234.000, 198.000],
    ["M9", 234.000, 203.333],
    ["M9", 234.000, 224.347],
    ["M9", 234.000, 229.680],
    ["M9", 234.000, 235.013],
    ["M9", 234.000, 256.027],
    ["M9", 234.000, 261.360],
    ["M9", 234.000, 266.693],
    ["M9", 266.400, 2.587],
    ["M9", 266.400, 7.920],
    ["M9", 266.400, 13.253],
    ["M9", 266.400, 34.267],
    ["M9", 266.400, 39.600],
    ["M9", 266.400, 44.933],
    ["M9", 266.400, 65.947],
    ["M9", 266.400, 71.280],
    ["M9", 266.400, 76.613],
    ["M9", 266.400, 97.627],
    ["M9", 266.400, 102.960],
    ["M9", 266.400, 108.293],
    ["M9", 266.400, 129.307],
    ["M9", 266.400, 134.640],
    ["M9", 266.400, 139.973],
    ["M9", 266.400, 160.987],
    ["M9", 266.400, 166.320],
    ["M9", 266.400, 171.653],
    ["M9", 266.400, 192.667],
    ["M9", 266.400, 198.000],
    ["M9", 266.400, 203.333],
    ["M9", 266.400, 224.347],
    ["M9", 266.400, 229.680],
    ["M9", 266.400, 235.013],
    ["M9", 266.400, 256.027],
    ["M9", 266.400, 261.360],
    ["M9", 266.400, 266.693],
    ["M9", 298.800, 2.587],
    ["M9", 298.800, 7.920],
    ["M9", 298.800, 13.253],
    ["M9", 298.800, 34.267],
    ["M9", 298.800, 39.600],
    ["M9", 298.800, 44.933],
    ["M9", 298.800, 65.947],
    ["M9", 298.800, 71.280],
    ["M9", 298.800, 76.613],
    ["M9", 298.800, 97.627],
    ["M9", 298.800, 102.960],
    ["M9", 298.800, 108.293],
    ["M9", 298.800, 129.307],
    ["M9", 298.800, 134.640],
    ["M9", 298.800, 139.973],
    ["M9", 298.800, 160.987],
    ["M9", 298.800, 166.320],
    ["M9", 298.800, 171.653],
    ["M9", 298.800, 192.667],
    ["M9", 298.800, 198.000],
    ["M9", 298.800, 203.333],
    ["M9", 298.800, 224.347],
    ["M9", 298.800, 229.680],
    ["M9", 298.800, 235.013],
    ["M9", 298.800, 256.027],
    ["M9", 298.800, 261.360],
    ["M9", 298.800, 266.693],
    ["M9", 331.200, 2.587],
    ["M9", 331.200, 7.920],
    ["M9", 331.200, 13.253],
    ["M9", 331.200, 34.267],
    ["M9", 331.200, 39.600],
    ["M9", 331.200, 44.933],
    ["M9", 331.200, 65.947],
    ["M9", 331.200, 71.280],
    ["M9", 331.200, 76.613],
    ["M9", 331.200, 97.627],
    ["M9", 331.200, 102.960],
    ["M9", 331.200, 108.293],
    ["M9", 331.200, 129.307],
    ["M9", 331.200, 134.640],
    ["M9", 331.200, 139.973],
    ["M9", 331.200, 160.987],
    ["M9", 331.200, 166.320],
    ["M9", 331.200, 171.653],
    ["M9", 331.200, 192.667],
    ["M9", 331.200, 198.000],
    ["M9", 331.200, 203.333],
    ["M9", 331.200, 224.347],
    ["M9", 331.200, 229.680],
    ["M9", 331.200, 235.013],
    ["M9", 331.200, 256.027],
    ["M9", 331.200, 261.360],
    ["M9", 331.200, 266.693],
    ["M9", 363.600, 2.587],
    ["M9", 363.600, 7.920],
    ["M9", 363.600, 13.253],
    ["M9", 363.600, 34.267],
    ["M9", 363.600, 39.600],
    ["M9", 363.600, 44.933],
    ["M9", 363.600, 65.947],
    ["M9", 363.600, 71.280],
    ["M9", 363.600, 76.613],
    ["M9", 363.600, 97.627],
    ["M9", 363.600, 102.960],
    ["M9", 363.600, 108.293],
    ["M9", 363.600, 129.307],
    ["M9", 363.600, 134.640],
    ["M9", 363.600, 139.973],
    ["M9", 363.600, 160.987],
    ["M9", 363.600, 166.320],
    ["M9", 363.600, 171.653],
    ["M9", 363.600, 192.667],
    ["M9", 363.600, 198.000],
    ["M9", 363.600, 203.333],
    ["M9", 363.600, 224.347],
    ["M9", 363.600, 229.680],
    ["M9", 363.600, 235.013],
    ["M9", 363.600, 256.027],
    ["M9", 363.600, 261.360],
    ["M9", 363.600, 266.693],
    ["M9", 396.000, 2.587],
    ["M9", 396.000, 7.920],
    ["M9", 396.000, 13.253],
    ["M9", 396.000, 34.267],
    ["M9", 396.000, 39.600],
    ["M9", 396.000, 44.933],
    ["M9", 396.000, 65.947],
    ["M9", 396.000, 71.280],
    ["M9", 396.000, 76.613],
    ["M9", 396.000, 97.627],
    ["M9", 396.000, 102.960],
    ["M9", 396.000, 108.293],
    ["M9", 396.000, 129.307],
    ["M9", 396.000, 134.640],
    ["M9", 396.000, 139.973],
    ["M9", 396.000, 160.987],
    ["M9", 396.000, 166.320],
    ["M9", 396.000, 171.653],
    ["M9", 396.000, 192.667],
    ["M9", 396.000, 198.000],
    ["M9", 396.000, 203.333],
    ["M9", 396.000, 224.347],
    ["M9", 396.000, 229.680],
    ["M9", 396.000, 235.013],
    ["M9", 396.000, 256.027],
    ["M9", 396.000, 261.360],
    ["M9", 396.000, 266.693],
    ["M9", 428.400, 2.587],
    ["M9", 428.400, 7.920],
    ["M9", 428.400, 13.253],
    ["M9", 428.400, 34.267],
    ["M9", 428.400, 39.600],
    ["M9", 428.400, 44.933],
    ["M9", 428.400, 65.947],
    ["M9", 428.400, 71.280],
    ["M9", 428.400, 76.613],
    ["M9", 428.400, 97.627],
    ["M9", 428.400, 102.960],
    ["M9", 428.400, 108.293],
    ["M9", 428.400, 129.307],
    ["M9", 428.400, 134.640],
    ["M9", 428.400, 139.973],
    ["M9", 428.400, 160.987],
    ["M9", 428.400, 166.320],
    ["M9", 428.400, 171.653],
    ["M9", 428.400, 192.667],
    ["M9", 428.400, 198.000],
    ["M9", 428.400, 203.333],
    ["M9", 428.400, 224.347],
    ["M9", 428.400, 229.680],
    ["M9", 428.400, 235.013],
    ["M9", 428.400, 256.027],
    ["M9", 428.400, 261.360],
    ["M9", 428.400, 266.693],
    ["M9", 460.800, 2.587],
    ["M9", 460.800, 7.920],
    ["M9", 460.800, 13.253],
    ["M9", 460.800, 34.267],
    ["M9", 460.800, 39.600],
    ["M9", 460.800, 44.933],
    ["M9", 460.800, 65.947],
    ["M9", 460.800, 71.280],
    ["M9", 460.800, 76.613],
    ["M9", 460.800, 97.627],
    ["M9", 460.800, 102.960],
    ["M9", 460.800, 108.293],
    ["M9", 460.800, 129.307],
    ["M9", 460.800, 134.640],
    ["M9", 460.800, 139.973],
    ["M9", 460.800, 160.987],
    ["M9", 460.800, 166.320],
    ["M9", 460.800, 171.653],
    ["M9", 460.800, 192.667],
    ["M9", 460.800, 198.000],
    ["M9", 460.800, 203.333],
    ["M9", 460.800, 224.347],
    ["M9", 460.800, 229.680],
    ["M9", 460.800, 235.013],
    ["M9", 460.800, 256.027],
    ["M9", 460.800, 261.360],
    ["M9", 460.800, 266.693],
    ["M9", 493.200, 2.587],
    ["M9", 493.200, 7.920],
    ["M9", 493.200, 13.253],
    ["M9", 493.200, 34.267],
    ["M9", 493.200, 39.600],
    ["M9", 493.200, 44.933],
    ["M9", 493.200, 65.947],
    ["M9", 493.200, 71.280],
    ["M9", 493.200, 76.613],
    ["M9", 493.200, 97.627],
    ["M9", 493.200, 102.960],
    ["M9", 493.200, 108.293],
    ["M9", 493.200, 129.307],
    ["M9", 493.200, 134.640],
    ["M9", 493.200, 139.973],
    ["M9", 493.200, 160.987],
    ["M9", 493.200, 166.320],
    ["M9", 493.200, 171.653],
    ["M9", 493.200, 192.667],
    ["M9", 493.200, 198.000],
    ["M9", 493.200, 203.333],
    ["M9", 493.200, 224.347],
    ["M9", 493.200, 229.680],
    ["M9", 493.200, 235.013],
    ["M9", 493.200, 256.027],
    ["M9", 493.200, 261.360],
    ["M9", 493.200, 266.693],
    ["M9", 525.600, 2.587],
    ["M9", 525.600, 7.920],
    ["M9", 525.600, 13.253],
    ["M9", 525.600, 34.267],
    ["M9", 525.600, 39.600],
    ["M9", 525.600, 44.933],
    ["M9", 525.600, 65.947],
    ["M9", 525.600, 71.280],
    ["M9", 525.600, 76.613],
    ["M9", 525.600, 97.627],
    ["M9", 525.600, 102.960],
    ["M9", 525.600, 108.293],
    ["M9", 525.600, 129.307],
    ["M9", 525.600, 134.640],
    ["M9", 525.600, 139.973],
    ["M9", 525.600, 160.987],
    ["M9", 525.600, 166.320],
    ["M9", 525.600, 171.653],
    ["M9", 525.600, 192.667],
    ["M9", 525.600, 198.000],
    ["M9", 525.600, 203.333],
    ["M9", 525.600, 224.347],
    ["M9", 525.600, 229.680],
    ["M9", 525.600, 235.013],
    ["M9", 525.600, 256.027],
    ["M9", 525.600, 261.360],
    ["M9", 525.600, 266.693],
    ["M9", 558.000, 2.587],
    ["M9", 558.000, 7.920],
    ["M9", 558.000, 13.253],
    ["M9", 558.000, 34.267],
    ["M9", 558.000, 39.600],
    ["M9", 558.000, 44.933],
    ["M9", 558.000, 65.947],
    ["M9", 558.000, 71.280],
    ["M9", 558.000, 76.613],
    ["M9", 558.000, 97.627],
    ["M9", 558.000, 102.960],
    ["M9", 558.000, 108.293],
    ["M9", 558.000, 129.307],
    ["M9", 558.000, 134.640],
    ["M9", 558.000, 139.973],
    ["M9", 558.000, 160.987],
    ["M9", 558.000, 166.320],
    ["M9", 558.000, 171.653],
    ["M9", 558.000, 192.667],
    ["M9", 558.000, 198.000],
    ["M9", 558.000, 203.333],
    ["M9", 558.000, 224.347],
    ["M9", 558.000, 229.680],
    ["M9", 558.000, 235.013],
    ["M9", 558.000, 256.027],
    ["M9", 558.000, 261.360],
    ["M9", 558.000, 266.693],
]
sources.VSS = [
    ["M9", 4.000, 18.427],
    ["M9", 4.000, 23.760],
    ["M9", 4.000, 29.093],
    ["M9", 4.000, 50.107],
    ["M9", 4.000, 55.440],
    ["M9", 4.000, 60.773],
    ["M9", 4.000, 81.787],
    ["M9", 4.000, 87.120],
    ["M9", 4.000, 92.453],
    ["M9", 4.000, 113.467],
    ["M9", 4.000, 118.800],
    ["M9", 4.000, 124.133],
    ["M9", 4.000, 145.147],
    ["M9", 4.000, 150.480],
    ["M9", 4.000, 155.813],
    ["M9", 4.000, 176.827],
    ["M9", 4.000, 182.160],
    ["M9", 4.000, 187.493],
    ["M9", 4.000, 208.507],
    ["M9", 4.000, 213.840],
    ["M9", 4.000, 219.173],
    ["M9", 4.000, 240.187],
    ["M9", 4.000, 245.520],
    ["M9", 4.000, 250.853],
    ["M9", 4.000, 271.867],
    ["M9", 4.000, 277.200],
    ["M9", 4.000, 282.533],
    ["M9", 36.400, 18.427],
    ["M9", 36.400, 23.760],
    ["M9", 36.400, 29.093],
    ["M9", 36.400, 50.107],
    ["M9", 36.400, 55.440],
    ["M9", 36.400, 60.773],
    ["M9", 36.400, 81.787],
    ["M9", 36.400, 87.120],
    ["M9", 36.400, 92.453],
    ["M9", 36.400, 113.467],
    ["M9", 36.400, 118.800],
    ["M9", 36.400, 124.133],
    ["M9", 36.400, 145.147],
    ["M9", 36.400, 150.480],
    ["M9", 36.400, 155.813],
    ["M9", 36.400, 176.827],
    ["M9", 36.400, 182.160],
    ["M9", 36.400, 187.493],
    ["M9", 36.400, 208.507],
    ["M9", 36.400, 213.840],
    ["M9", 36.400, 219.173],
    ["M9", 36.400, 240.187],
    ["M9", 36.400, 245.520],
    ["M9", 36.400, 250.853],
    ["M9", 36.400, 271.867],
    ["M9", 36.400, 277.200],
    ["M9", 36.400, 282.533],
    ["M9", 68.800, 18.427],
    ["M9", 68.800, 23.760],
    ["M9", 68.800, 29.093],
    ["M9", 68.800, 50.107],
    ["M9", 68.800, 55.440],
    ["M9", 68.800, 60.773],
    ["M9", 68.800, 81.787],
    ["M9", 68.800, 87.120],
    ["M9", 68.800, 92.453],
    ["M9", 68.800, 113.467],
    ["M9", 68.800, 118.800],
    ["M9", 68.800, 124.133],
    ["M9", 68.800, 145.147],
    ["M9", 68.800, 150.480],
    ["M9", 68.800, 155.813],
    ["M9", 68.800, 176.827],
    ["M9", 68.800, 182.160],
    ["M9", 68.800, 187.493],
    ["M9", 68.800, 208.507],
    ["M9", 68.800, 213.840],
    ["M9", 68.800, 219.173],
    ["M9", 68.800, 240.187],
    ["M9", 68.800, 245.520],
    ["M9", 68.800, 250.853],
    ["M9", 68.800, 271.867],
    ["M9", 68.800, 277.200],
    ["M9", 68.800, 282.533],
    ["M9", 101.200, 18.427],
    ["M9", 101.200, 23.760],
    ["M9", 101.200, 29.093],
    ["M9", 101.200, 50.107],
    ["M9", 101.200, 55.440],
    ["M9", 101.200, 60.773],
    ["M9", 101.200, 81.787],
    ["M9", 101.200, 87.120],
    ["M9", 101.200, 92.453],
    ["M9", 101.200, 113.467],
    ["M9", 101.200, 118.800],
    ["M9", 101.200, 124.133],
    ["M9", 101.200, 145.147],
    ["M9", 101.200, 150.480],
    ["M9", 101.200, 155.813],
    ["M9", 101.200, 176.827],
    ["M9", 101.200, 182.160],
    ["M9", 101.200, 187.493],
    ["M9", 101.200, 208.507],
    ["M9", 101.200, 213.840],
    ["M9", 101.200, 219.173],
    ["M9", 101.200, 240.187],
    ["M9", 101.200, 245.520],
    ["M9", 101.200, 250.853],
    ["M9", 101.200, 271.867],
    ["M9", 101.200, 277.200],
    ["M9", 101.200, 282.533],
    ["M9", 133.600, 18.427],
    ["M9", 133.600, 23.760],
    ["M9", 133.600, 29.093],
    ["M9", 133.600, 50.107],
    ["M9", 133.600, 55.440],
    ["M9", 133.600, 60.773],
    ["M9", 133.600, 81.787],
    ["M9", 133.600, 87.120],
    ["M9", 133.600, 92.453],
    ["M9", 133.600, 113.467],
    ["M9", 133.600, 118.800],
    ["M9", 133.600, 124.133],
    ["M9", 133.600, 145.147],
    ["M9", 133.600, 150.480],
    ["M9", 133.600, 155.813],
    ["M9", 133.600, 176.827],
    ["M9", 133.600, 182.160],
    ["M9", 133.600, 187.493],
    ["M9", 133.600, 208.507],
    ["M9", 133.600, 213.840],
    ["M9", 133.600, 219.173],
    ["M9", 133.600, 240.187],
    ["M9", 133.600, 245.520],
    ["M9", 133.600, 250.853],
    ["M9", 133.600, 271.867],
    ["M9", 133.600, 277.200],
    ["M9", 133.600, 282.533],
    ["M9", 166.000, 18.427],
    ["M9", 166.000, 23.760],
    ["M9", 166.000, 29.093],
    ["M9", 166.000, 50.107],
    ["M9", 166.000, 55.440],
    ["M9", 166.000, 60.773],
    ["M9", 166.000, 81.787],
    ["M9", 166.000, 87.120],
    ["M9", 166.000, 92.453],
    ["M9", 166.000, 113.467],
    ["M9", 166.000, 118.800],
    ["M9", 166.000, 124.133],
    ["M9", 166.000, 145.147],
    ["M9", 166.000, 150.480],
    ["M9", 166.000, 155.813],
    ["M9", 166.000, 176.827],
    ["M9", 166.000, 182.160],
    ["M9", 166.000, 187.493],
    ["M9", 166.000, 208.507],
    ["M9", 166.000, 213.840],
    ["M9", 166.000, 219.173],
    ["M9", 166.000, 240.187],
    ["M9", 166.000, 245.520],
    ["M9", 166.000, 250.853],
    ["M9", 166.000, 271.867],
    ["M9", 166.000, 277.200],
    ["M9", 166.000, 282.533],
    ["M9", 198.400, 18.427],
    ["M9", 198.400, 23.760],
    ["M9", 198.400, 29.093],
    ["M9", 198.400, 50.107],
    ["M9", 198.400, 55.440],
    ["M9", 198.400, 60.773],
    ["M9", 198.400, 81.787],
    ["M9", 198.400, 87.120],
    ["M9", 198.400, 92.453],
    ["M9", 198.400, 113.467],
    ["M9", 198.400, 118.800],
    ["M9", 198.400, 124.133],
    ["M9", 198.400, 145.147],
    ["M9", 198.400, 150.480],
    ["M9", 198.400, 155.813],
    ["M9", 198.400, 176.827],
    ["M9", 198.400, 182.160],
    ["M9", 198.400, 187.493],
    ["M9", 198.400, 208.507],
    ["M9", 198.400, 213.840],
    ["M9", 198.400, 219.173],
    ["M9", 198.400, 240.187],
    ["M9", 198.400, 245.520],
    ["M9", 198.400, 250.853],
    ["M9", 198.400, 271.867],
    ["M9", 198.400, 277.200],
    ["M9", 198.400, 282.533],
    ["M9", 230.800, 18.427],
    ["M9", 230.800, 23.760],
    ["M9", 230.800, 29.093],
    ["M9", 230.800, 50.107],
    ["M9", 230.800, 55.440],
    ["M9", 230.800, 60.773],
    ["M9", 230.800, 81.787],
    ["M9", 230.800, 87.120],
    ["M9", 230.800, 92.453],
    ["M9", 230.800, 113.467],
    ["M9", 230.800, 118.800],
    ["M9", 230.800, 124.133],
    ["M9", 230.800, 145.147],
    ["M9", 230.800, 150.480],
    ["M9", 230.800, 155.813],
    ["M9", 230.800, 176.827],
    ["M9", 230.800, 182.160],
    ["M9", 230.800, 187.493],
    ["M9", 230.800, 208.507],
    ["M9", 230.800, 213.840],
    ["M9", 230.800, 219.173],
    ["M9", 230.800, 240.187],
    ["M9", 230.800, 245.520],
    ["M9", 230.800, 250.853],
    ["M9", 230.800, 271.867],
    ["M9", 230.800, 277.200],
    ["M9", 230.800, 282.533],
    ["M9", 263.200, 18.427],
    ["M9", 263.200, 23.760],
    ["M9", 263.200, 29.093],
    ["M9", 263.200, 50.107],
    ["M9", 263.200, 55.440],
    ["M9", 263.200, 60.773],
    ["M9", 263.200, 81.787],
    ["M9", 263.200, 87.120],
    ["M9", 263.200, 92.453],
    ["M9", 263.200, 113.467],
    ["M9", 263.200, 118.800],
    ["M9", 263.200, 124.133],
    ["M9", 263.200, 145.147],
    ["M9", 263.200, 150.480],
    ["M9", 263.200, 155.813],
    ["M9", 263.200, 176.827],
    ["M9", 263.200, 182.160],
    ["M9", 263.200, 187.493],
    ["M9", 263.200, 208.507],
    ["M9", 263.200, 213.840],
    ["M9", 263.200, 219.173],
    ["M9", 263.200, 240.187],
    ["M9", 263.200, 245.520],
    ["M9", 263.200, 250.853],
    ["M9", 263.200, 271.867],
    ["M9", 263.200, 277.200],
    ["M9", 263.200, 282.533],
    ["M9", 295.600, 18.427],
    ["M9", 295.600, 23.760],
    ["M9", 295.600, 29.093],
    ["M9", 295.600, 50.107],
    ["M9", 295.600, 55.440],
    ["M9", 295.600, 60.773],
    ["M9", 295.600, 81.787],
    ["M9", 295.600, 87.120],
    ["M9", 295.600, 92.453],
    ["M9", 295.600, 113.467],
    ["M9", 295.600, 118.800],
    ["M9", 295.600, 124.133],
    ["M9", 295.600, 145.147],
    ["M9", 295.600, 150.480],
    ["M9", 295.600, 155.813],
    ["M9", 295.600, 176.827],
    ["M9", 295.600, 182.160],
    ["M9", 295.600, 187.493],
    ["M9", 295.600, 208.507],
    ["M9", 295.600, 213.840],
    ["M9", 295.600, 219.173],
    ["M9", 295.600, 240.187],
    ["M9", 295.600, 245.520],
    ["M9", 295.600, 250.853],
    ["M9", 295.600, 271.867],
    ["M9", 295.600, 277.200],
    ["M9", 295.600, 282.533],
    ["M9", 328.000, 18.427],
    ["M9", 328.000, 23.760],
    ["M9", 328.000, 29.093],
    ["M9", 328.000, 50.107],
    ["M9", 328.000, 55.440],
    ["M9", 328.000, 60.773],
    ["M9", 328.000, 81.787],
    ["M9", 328.000, 87.120],
    ["M9", 328.000, 92.453],
    ["M9", 328.000, 113.467],
    ["M9", 328.000, 118.800],
    ["M9", 328.000, 124.133],
    ["M9", 328.000, 145.147],
    ["M9", 328.000, 150.480],
    ["M9", 328.000, 155.813],
    ["M9", 328.000, 176.827],
    ["M9", 328.000, 182.160],
    ["M9", 328.000, 187.493],
    ["M9", 328.000, 208.507],
    ["M9", 328.000, 213.840],
    ["M9", 328.000, 219.173],
    ["M9", 328.000, 240.187],
    ["M9", 328.000, 245.520],
    ["M9", 328.000, 250.853],
    ["M9", 328.000, 271.867],
    ["M9", 328.000, 277.200],
    ["M9", 328.000, 282.533],
    ["M9", 360.400, 18.427],
    ["M9", 360.400, 23.760],
    ["M9", 360.400, 29.093],
    ["M9", 360.400, 50.107],
    ["M9", 360.400, 55.440],
    ["M9", 360.400, 60.773],
    ["M9", 360.400, 81.787],
    ["M9", 360.400, 87.120],
    ["M9", 360.400, 92.453],
    ["M9", 360.400, 113.467],
    ["M9", 360.400, 118.800],
    ["M9", 360.400, 124.133],
    ["M9", 360.400, 145.147],
    ["M9", 360.400, 150.480],
    ["M9", 360.400, 155.813],
    ["M9", 360.400, 176.827],
    ["M9", 360.400, 182.160],
    ["M9", 360.400, 187.493],
    ["M9", 360.400, 208.507],
    ["M9", 360.400, 213.840],
    ["M9", 360.400, 219.173],
    ["M9", 360.400, 240.187],
    ["M9", 360.400, 245.520],
    ["M9", 360.400, 250.853],
    ["M9", 360.400, 271.867],
    ["M9", 360.400, 277.200],
    ["M9", 360.400, 282.533],
    ["M9", 392.800, 18.427],
    ["M9", 392.800, 23.760],
    ["M9", 392.800, 29.093],
    ["M9", 392.800, 50.107],
    ["M9", 392.800, 55.440],
    ["M9", 392.800, 60.773],
    ["M9", 392.800, 81.787],
    ["M9", 392.800, 87.120],
    ["M9", 392.800, 92.453],
    ["M9", 392.800, 113.467],
    ["M9", 392.800, 118.800],
    ["M9", 392.800, 124.133],
    ["M9", 392.800, 145.147],
    ["M9", 392.800, 150.480],
    ["M9", 392.800, 155.813],
    ["M9", 392.800, 176.827],
    ["M9", 392.800, 182.160],
    ["M9", 392.800, 187.493],
    ["M9", 392.800, 208.507],
    ["M9", 392.800, 213.840],
    ["M9", 392.800, 219.173],
    ["M9", 392.800, 240.187],
    ["M9", 392.800, 245.520],
    ["M9", 392.800, 250.853],
    ["M9", 392.800, 271.867],
    ["M9", 392.800, 277.200],
    ["M9", 392.800, 282.533],
    ["M9", 425.200, 18.427],
    ["M9", 425.200, 23.760],
    ["M9", 425.200, 29.093],
    ["M9", 425.200, 50.107],
    ["M9", 425.200, 55.440],
    ["M9", 425.200, 60.773],
    ["M9", 425.200, 81.787],
    ["M9", 425.200, 87.120],
    ["M9", 425.200, 92.453],
    ["M9", 425.200, 113.467],
    ["M9", 425.200, 118.800],
    ["M9", 425.200, 124.133],
    ["M9", 425.200, 145.147],
    ["M9", 425.200, 150.480],
    ["M9", 425.200, 155.813],
    ["M9", 425.200, 176.827],
    ["M9", 425.200, 182.160],
    ["M9", 425.200, 187.493],
    ["M9", 425.200, 208.507],
    ["M9", 425.200, 213.840],
    ["M9", 425.200, 219.173],
    ["M9", 425.200, 240.187],
    ["M9", 425.200, 245.520],
    ["M9", 425.200, 250.853],
    ["M9", 425.200, 271.867],
    ["M9", 425.200, 277.200],
    ["M9", 425.200, 282.533],
    ["M9", 457.600, 18.427],
    ["M9", 457.600, 23.760],
    ["M9", 457.600, 29.093],
    ["M9", 457.600, 50.107],
    ["M9", 457.600, 55.440],
    ["M9", 457.600, 60.773],
    ["M9", 457.600, 81.787],
    ["M9", 457.600, 87.120],
    ["M9", 457.600, 92.453],
    ["M9", 457.600, 113.467],
    ["M9", 457.600, 118.800],
    ["M9", 457.600, 124.133],
    ["M9", 457.600, 145.147],
    ["M9", 457.600, 150.480],
    ["M9", 457.600, 155.813],
    ["M9", 457.600, 176.827],
    ["M9", 457.600, 182.160],
    ["M9", 457.600, 187.493],
    ["M9", 457.600, 208.507],
    ["M9", 457.600, 213.840],
    ["M9", 457.600, 219.173],
    ["M9", 457.600, 240.187],
    ["M9", 457.600, 245.520],
    ["M9", 457.600, 250.853],
    ["M9", 457.600, 271.867],
    ["M9", 457.600, 277.200],
    ["M9", 457.600, 282.533],
    ["M9", 490.000, 18.427],
    ["M9", 490.000, 23.760],
    ["M9", 490.000, 29.093],
    ["M9", 490.000, 50.107],
    ["M9", 490.000, 55.440],
    ["M9", 490.000, 60.773],
    ["M9", 490.000, 81.787],
    ["M9", 490.000, 87.120],
    ["M9", 490.000, 92.453],
    ["M9", 490.000, 113.467],
    ["M9", 490.000, 118.800],
    ["M9", 490.000, 124.133],
    ["M9", 490.000, 145.147],
    ["M9", 490.000, 150.480],
    ["M9", 490.000, 155.813],
    ["M9", 490.000, 176.827],
    ["M9", 490.000, 182.160],
    ["M9", 490.000, 187.493],
    ["M9", 490.000, 208.507],
    ["M9", 490.000, 213.840],
    ["M9", 490.000, 219.173],
    ["M9", 490.000, 240.187],
    ["M9", 490.000, 245.520],
    ["M9", 490.000, 250.853],
    ["M9", 490.000, 271.867],
    ["M9", 490.000, 277.200],
    ["M9", 490.000, 282.533],
    ["M9", 522.400, 18.427],
    ["M9", 522.400, 23.760],
    ["M9", 522.400, 29.093],
    ["M9", 522.400, 50.107],
    ["M9", 522.400, 55.440],
    ["M9", 522.400, 60.773],
    ["M9", 522.400, 81.787],
    ["M9", 522.400, 87.120],
    ["M9", 522.400, 92.453],
    ["M9", 522.400, 113.467],
    ["M9", 522.400, 118.800],
    ["M9", 522.400, 124.133],
    ["M9", 522.400, 145.147],
    ["M9", 522.400, 150.480],
    ["M9", 522.400, 155.813],
    ["M9", 522.400, 176.827],
    ["M9", 522.400, 182.160],
    ["M9", 522.400, 187.493],
    ["M9", 522.400, 208.507],
    ["M9", 522.400, 213.840],
    ["M9", 522.400, 219.173],
    ["M9", 522.400, 240.187],
    ["M9", 522.400, 245.520],
    ["M9", 522.400, 250.853],
    ["M9", 522.400, 271.867],
    ["M9", 522.400, 277.200],
    ["M9", 522.400, 282.533],
    ["M9", 554.800, 18.427],
    ["M9", 554.800, 23.760],
    ["M9", 554.800, 29.093],
    ["M9", 554.800, 50.107],
    ["M9", 554.800, 55.440],
    ["M9", 554.800, 60.773],
    ["M9", 554.800, 81.787],
    ["M9", 554.800, 87.120],
    ["M9", 554.800, 92.453],
    ["M9", 554.800, 113.467],
    ["M9", 554.800, 118.800],
    ["M9", 554.800, 124.133],
    ["M9", 554.800, 145.147],
    ["M9", 554.800, 150.480],
    ["M9", 554.800, 155.813],
    ["M9", 554.800, 176.827],
    ["M9", 554.800, 182.160],
    ["M9", 554.800, 187.493],
    ["M9", 554.800, 208.507],
    ["M9", 554.800, 213.840],
    ["M9", 554.800, 219.173],
    ["M9", 554.800, 240.187],
    ["M9", 554.800, 245.520],
    ["M9", 554.800, 250.853],
    ["M9", 554.800, 271.867],
    ["M9", 554.800, 277.200],
    ["M9", 554.800, 282.533],
]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The flow's deck drops M1 to M3 spacing markers that touch a short edge, so
# an own deck marks every gap under 18 nm on those layers, whatever the
# edges' lengths.
[decks]
own = ["scripts/metal_gaps.drc"]
