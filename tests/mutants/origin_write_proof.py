#!/usr/bin/env python3
# ============================================================================
# origin_write_proof.py  Proof that origin_write stuck at 1 is unseen
# ============================================================================
"""Prove the replay queue's origin_write stuck at 1 equivalent to the RTL.

The proof assumes the queue's own bound of 32 tokens. A mutant that writes
each origin one entry late must be refuted, so the check is seen to fail.

usage: origin_write_proof.py OUT_DIR
"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
ENABLE = "if (origin_write & origin_select[o]) begin"

# exposed flip-flops of one copy, with widths
REGISTERS = {
    "pointer": 2, "parked_count": 6, "parked_taken": 1, "grant_valid": 1, "grant": 5, "grant_origin": 3,
    "write_valid": 1, "unread_write": 1, "origin_write": 1, "origin_advance": 1, "write_token": 184,
    "write_origin": 3, "write_pointer": 5, "origin_select": 32, "read_pointer": 5, "read_busy": 1,
    "read_origin": 3, "origin_pointer": 5, "head_write": 2, "head_read": 2, "head_read_copy": 2,
    "head_read_held": 2, "head_count": 3, "head_any": 1, "reserved": 3, "room": 1, "unread": 6,
    "unread_any": 1, "occupancy": 6, "check_enable": 1,
}
REGISTERS.update({f"head_token[{h}]": 184 for h in range(4)})
REGISTERS.update({f"head_origin[{h}]": 3 for h in range(4)})
REGISTERS.update({f"origin[{e}]": 3 for e in range(32)})

OUTPUTS = {"staged_pop": 4, "park_ready": 1, "replay_valid": 1, "replay_token_held": 184, "replay_blocked": 1,
           "replay_credit": 4}
PINS = {"wen_in": 1, "ren_in": 1, "raddr_in": 5, "waddr_in": 5, "wdata_in": 46, "wmask_in": 46}

# Equal in both copies, apart from these: the mutant's stuck enable, the
# origin read of a cycle with no read, and the entries checked when live.
UNEQUAL = {"origin_write", "read_origin"} | {f"origin[{e}]" for e in range(32)}


def tag(name):
    return name.replace("[", "_").replace("]", "")


def instance(module, copy):
    connections = [".clk (clk)", ".reset (reset)", ".staged_valid (staged_valid)",
                   ".staged_token_held (staged_token_held)", ".park_valid (park_valid)",
                   ".park_token_held (park_token_held)", ".replay_pop (replay_pop)",
                   ".window_open (window_open)", ".window_domain (window_domain)"]
    connections += [f".{port} ({copy}_{port})" for port in OUTPUTS]
    for k in range(4):
        cell = f"g_beat[{k}].u_memory.u_macro"
        connections.append(f".\\{cell}.rdata_out (read_data{k})")
        connections.append(f".\\{cell}.rclk ()")
        connections.append(f".\\{cell}.wclk ()")
        connections += [f".\\{cell}.{pin} ({copy}_pin{k}_{pin})" for pin in PINS]
    connections += [f".\\{name} ({copy}_{tag(name)})" for name in REGISTERS]
    return f"  {module} u_{copy} (\n    " + ",\n    ".join(connections) + "\n  );\n"


def declarations(copy):
    lines = [f"  wire [{width - 1}:0] {copy}_{port};" for port, width in OUTPUTS.items()]
    lines += [f"  wire [{width - 1}:0] {copy}_pin{k}_{pin};" for k in range(4) for pin, width in PINS.items()]
    lines += [f"  wire [{width - 1}:0] {copy}_{tag(name)};" for name, width in REGISTERS.items()]
    return "\n".join(lines) + "\n"


def miter(gate_module):
    text = ["module origin_write_miter (",
            "  input clk, input reset, input [3:0] staged_valid, input [735:0] staged_token_held,",
            "  input park_valid, input [183:0] park_token_held, input replay_pop, input window_open,",
            "  input [6:0] window_domain,",
            "  input [45:0] read_data0, input [45:0] read_data1, input [45:0] read_data2, input [45:0] read_data3",
            ");"]
    text.append(declarations("gold") + declarations("gate"))
    text.append(instance("tve_replay_queue", "gold") + instance(gate_module, "gate"))

    # environment
    text.append("""  always @* begin
    if ($initstate) assume (reset);
    if (replay_pop) assume (gold_replay_valid && !gold_replay_blocked);
    assume (gold_occupancy <= 6'd32);
  end
""")

    # origin entries that hold a token
    for e in range(32):
        text.append(f"  wire [4:0] distance{e} = 5'd{e} - gold_origin_pointer;")
        text.append(f"  wire live{e} = {{1'b0, distance{e}}} < gold_unread;")
    checks = [
        "gold_unread_write == gold_write_valid && gold_origin_write == gold_write_valid",
        "gold_origin_advance == gold_write_valid",
        "gold_read_pointer == gold_origin_pointer",
        "gold_write_pointer == gold_origin_pointer + gold_unread[4:0]",
        "gold_origin_select == (32'h1 << gold_write_pointer)",
        "gold_head_write == gold_head_read + gold_head_count[1:0]",
        "gold_head_read_copy == gold_head_read",
        "gold_unread_any == (gold_unread != 6'd0)",
        "gold_head_any == (gold_head_count != 3'd0)",
        "gold_head_count <= 3'd4 && gold_reserved <= 3'd4",
        "gold_unread <= 6'd32",
        "gold_reserved == gold_head_count + {2'b0, gold_read_busy}",
        "gold_room == (gold_reserved < 3'd4)",
        "{2'b0, gold_occupancy} == {7'd0, gold_grant_valid} + {7'd0, gold_write_valid} + {2'b0, gold_unread}"
        " + {7'd0, gold_read_busy} + {5'd0, gold_head_count}",
    ]
    for port in OUTPUTS:
        checks.append(f"gold_{port} == gate_{port}")
    for k in range(4):
        for pin in PINS:
            checks.append(f"gold_pin{k}_{pin} == gate_pin{k}_{pin}")
    for name in REGISTERS:
        if name not in UNEQUAL:
            checks.append(f"gold_{tag(name)} == gate_{tag(name)}")
    checks.append("!gold_read_busy || gold_read_origin == gate_read_origin")
    for e in range(32):
        checks.append(f"!live{e} || gold_origin_{e} == gate_origin_{e}")

    text.append("  always @* begin")
    text.append("    if (!$initstate) begin")
    text += [f"      assert ({check});" for check in checks]
    text.append("    end")
    text.append("  end")
    text.append("endmodule")
    return "\n".join(text) + "\n"


# The proof is k-induction of depth 1. The refuted mutant needs a trace that
# writes, reads and pops a returned token, which bounded checking finds.
def sby(gate_module, mode):
    return f"""[options]
mode {mode}
depth {1 if mode == "prove" else 12}

[engines]
smtbmc yices

[script]
read_verilog -sv -lib fakeregfile_32x46.v
read_verilog -sv tve_rf_32x46.v tve_replay_queue.v {gate_module}.v
hierarchy -check
proc
flatten
memory -nordff
expose -evert t:fakeregfile_32x46
expose -dff
opt_clean
read_verilog -sv -formal miter_{gate_module}.v
hierarchy -top origin_write_miter
proc
flatten
setundef -zero -init
opt_clean

[files]
{ROOT}/rtl/macros/fakeregfile_32x46.v
{ROOT}/rtl/mem/tve_rf_32x46.v
{ROOT}/rtl/top/tve_replay_queue.v
{gate_module}.v
miter_{gate_module}.v
"""


def run(out, gate_module, enable, mode):
    source = (ROOT / "rtl/top/tve_replay_queue.v").read_text()
    if source.count(ENABLE) != 1:
        sys.exit("origin_write_proof: the origin table's write enable was not found once")
    source = source.replace("module tve_replay_queue (", f"module {gate_module} (")
    source = source.replace(ENABLE, f"if ({enable}) begin")
    (out / f"{gate_module}.v").write_text(source)
    (out / f"miter_{gate_module}.v").write_text(miter(gate_module))
    (out / f"{gate_module}.sby").write_text(sby(gate_module, mode))
    result = subprocess.run(["sby", "-f", f"{gate_module}.sby"], cwd=out, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (out / f"{gate_module}.out").write_text(result.stdout)
    status = (out / gate_module / "status")
    return status.read_text().split()[0] if status.exists() else "ERROR"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[1]).resolve()
    out.mkdir(parents=True, exist_ok=True)
    proved = run(out, "origin_stuck_1", "1'b1 & origin_select[o]", "prove")
    refuted = run(out, "origin_late", "origin_write & origin_select[(o + 31) % 32]", "bmc")
    print(f"origin_write stuck at 1: {proved}")
    print(f"origin written one entry late: {refuted} (must fail)")
    if proved != "PASS" or refuted != "FAIL":
        sys.exit(1)
    print("PROOF PASS")


if __name__ == "__main__":
    main()
