# ============================================================================
# tve_slice_a1.toml  Sign-off configuration of the A1 slice
# ============================================================================
# Paths count from the A1 tree (make a1-tree), whose build folder links to
# the build's A0 and A1 levels (make a1-signoff-links).
include = "signoff/tve_slice.limits.toml"
design = "designs/tve_slice.json"
patience = 3

[files]
synth = "build/tve_slice_a1/1_synth.v"
def   = "build/tve_slice_a1/6_final.def"
gds   = "build/tve_slice_a1/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/tve_slice/6_final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1"]
# New V1 vias land on the M1 pins that the ECO connects, and the check
# counts each as a change of M1. The exceptions are the ECO's own nets
# (a1_*) and those of A0's nets in its list (6_1_patch_nets.txt) whose
# vias on M1 change. The layout XOR below V1 (make layout-xor) shows M1
# unchanged.
except = ["a1_*",
          "_000372_", "_000373_", "_000374_", "_000375_", "_000376_",
          "_000377_", "_000379_", "_000380_", "_000381_", "_000382_",
          "_000383_", "_000384_", "_000385_", "_000386_", "_000387_",
          "_000435_", "_000491_", "_000524_", "_000525_", "_016669_",
          "_016673_", "_016677_", "_017630_", "_017631_", "_018238_",
          "_019413_", "_019416_", "_026029_", "_026032_", "_026052_",
          "_026053_", "_026860_", "_027581_"]
reason = "A1 is a metal-only respin of A0 from spare cells, and its new V1 vias on the listed nets land on M1 pins without changing M1"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tve_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tve_slice.sdc"]

# ----------------------------------------------------------------------------
# Memories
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

# Only the top uses it, but the bench that tests the slice in place needs its model.
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]
lib   = "build/kit/fakeregfile_32x46.lib"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Inputs leave top registers in the band and get the request port's share;
# outputs cross the band into the top's staging registers and get the verdict
# port's share (derived in doc/plan.rst).
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.340]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 2.0

# ----------------------------------------------------------------------------
# Slice bench
# ----------------------------------------------------------------------------
# The top's bench sees no slice port, so this bench drives one slice at its
# own ports: each token back exactly once, replays against their credits and
# bound, the config queue's depth and the close. It counts for coverage and
# mutants, and not at a release.
[[extra_bench]]
top      = "tve_slice_tb"
files    = ["tb/tve_tb_pkg.sv", "tb/tve_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The flow's deck drops M1 to M3 spacing markers that touch a short edge, so
# an own deck marks every gap under 18 nm on those layers, whatever the
# edges' lengths.
[decks]
own = ["scripts/metal_gaps.drc"]
