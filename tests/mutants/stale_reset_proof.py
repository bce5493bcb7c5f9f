#!/usr/bin/env python3
# ============================================================================
# stale_reset_proof.py  Proof that a stale mark on an empty slot is unseen
# ============================================================================
"""Prove stage 1's exit_stale reset to 1 equivalent to the RTL.

Registers are related when equal, except the stale marks, of which only
stale AND valid must be equal, and one SAT call shows that the relation
holds from one step to the next with equal outputs. The mutant with
exit_valid reset to 1 must be refuted, so the check is seen to fail.

usage: stale_reset_proof.py OUT_DIR
"""

import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

READ = """
read_verilog -sv -lib rtl/macros/fakeram7_256x32.v rtl/macros/fakeregfile_128x64.v rtl/slice/tve_side_table.v
read_verilog -sv rtl/common/tve_clock_gate.v rtl/common/tve_reset_sync.v rtl/common/tve_spare_group.v
read_verilog -sv rtl/common/tve_sync2.v rtl/mem/tve_ram_256x32.v rtl/mem/tve_rf_128x64.v
read_verilog -sv rtl/slice/tve_config_port.v rtl/slice/tve_link_receiver.v rtl/slice/tve_return_sender.v
read_verilog -sv rtl/slice/tve_round_stage.v rtl/slice/tve_slice.v rtl/slice/tve_sm4_linear.v
read_verilog -sv rtl/slice/tve_sm4_sbox.v rtl/slice/tve_sm4_sbox_decode.v rtl/slice/tve_verdict_unit.v
read_verilog -sv rtl/slice/tve_wrap_inject.v
hierarchy -top tve_slice
proc
delete tve_slice/u_spare*
flatten
memory -nordff
opt_clean
opt_dff
"""

# The reset value of one stage-1 register, set to 1
MUTATE = """
select -set target w:u_stage[1].u_round.{register} %ci1 t:$sdff %i
select -assert-count 1 @target
setparam -set SRST_VALUE 1'1 @target
"""

# Both copies take every undefined bit as 0, as the mutant check's start
# of zeros does.
STEP = """
dffunmap
expose -evert t:fakeram7_256x32 t:fakeregfile_128x64 t:tve_side_table
expose -evert-dff t:$dff
setundef -zero -undriven
opt_clean
rename tve_slice {name}
write_rtlil {out}/{name}.il
write_json {out}/{name}.json
"""


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return result.returncode


def reduce(out, name, register):
    script = READ
    if register:
        script += MUTATE.format(register=register)
    script += STEP.format(name=name, out=out)
    if yosys(script.replace("\n", "; "), out / f"{name}.log") != 0:
        sys.exit(f"stale_reset_proof: yosys failed for {name}, see {out}/{name}.log")
    return json.loads((out / f"{name}.json").read_text())["modules"][name]


def escaped(name):
    return "\\" + name + " "


def is_stale(port):
    return port.endswith("stale.q") and port != "u_verdict_unit.epoch_stale.q"


def miter(gold, gate_name):
    ports = gold["ports"]
    lines = [f"module miter_{gate_name};"]
    body = []

    # state and shared inputs
    for port, info in ports.items():
        width = len(info["bits"])
        if info["direction"] != "input":
            continue
        tag = re.sub(r"\W", "_", port)
        if port.endswith(".q"):
            lines.append(f"  (* anyconst *) wire [{width - 1}:0] gold_{tag};")
            lines.append(f"  (* anyconst *) wire [{width - 1}:0] gate_{tag};")
        else:
            lines.append(f"  (* anyconst *) wire [{width - 1}:0] in_{tag};")
    for port, info in ports.items():
        if info["direction"] == "output":
            width = len(info["bits"])
            tag = re.sub(r"\W", "_", port)
            lines.append(f"  wire [{width - 1}:0] gold_out_{tag};")
            lines.append(f"  wire [{width - 1}:0] gate_out_{tag};")

    for copy, module in (("gold", "gold"), ("gate", gate_name)):
        connections = []
        for port, info in ports.items():
            tag = re.sub(r"\W", "_", port)
            if info["direction"] == "output":
                signal = f"{copy}_out_{tag}"
            elif port.endswith(".q"):
                signal = f"{copy}_{tag}"
            else:
                signal = f"in_{tag}"
            connections.append(f"    .{escaped(port)}({signal})")
        lines.append(f"  {module} u_{copy} (\n" + ",\n".join(connections) + "\n  );")

    # aliases of one flip-flop are equal in each copy
    by_d = {}
    for port, info in ports.items():
        if port.endswith(".q") and port[:-2] + ".d" in ports:
            for index, bit in enumerate(ports[port[:-2] + ".d"]["bits"]):
                by_d.setdefault(str(bit), []).append((port, index))
    for group in by_d.values():
        first_port, first_index = group[0]
        for port, index in group[1:]:
            for copy in ("gold", "gate"):
                body.append(f"    assume ({copy}_{re.sub(r'[^A-Za-z0-9_]', '_', first_port)}[{first_index}]"
                            f" == {copy}_{re.sub(r'[^A-Za-z0-9_]', '_', port)}[{index}]);")

    # related states
    for port, info in ports.items():
        if not port.endswith(".q"):
            continue
        tag = re.sub(r"\W", "_", port)
        if is_stale(port):
            valid = re.sub(r"\W", "_", port.replace("stale.q", "valid.q"))
            if port.replace("stale.q", "valid.q") not in ports:
                sys.exit(f"stale_reset_proof: no valid register beside {port}")
            body.append(f"    assume ((gold_{tag} & gold_{valid}) == (gate_{tag} & gate_{valid}));")
        else:
            body.append(f"    assume (gold_{tag} == gate_{tag});")

    # equal outputs and pins, related next states
    for port, info in ports.items():
        if info["direction"] != "output":
            continue
        tag = re.sub(r"\W", "_", port)
        if port.endswith(".d") and is_stale(port[:-2] + ".q"):
            valid = re.sub(r"\W", "_", port.replace("stale.d", "valid.d"))
            body.append(f"    assert ((gold_out_{tag} & gold_out_{valid}) == (gate_out_{tag} & gate_out_{valid}));")
        else:
            body.append(f"    assert (gold_out_{tag} == gate_out_{tag});")

    lines.append("  always @* begin")
    lines += body
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(out, gold, gate_name):
    (out / f"miter_{gate_name}.sv").write_text(miter(gold, gate_name))
    script = (f"read_rtlil {out}/gold.il; read_rtlil {out}/{gate_name}.il; "
              f"read_verilog -formal {out}/miter_{gate_name}.sv; "
              f"hierarchy -top miter_{gate_name}; proc; flatten; chformal -lower; opt_clean; "
              f"sat -prove-asserts -set-assumes -verify")
    return yosys(script, out / f"sat_{gate_name}.log") == 0


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[1]).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gold = reduce(out, "gold", None)
    reduce(out, "stale_reset", "exit_stale")
    reduce(out, "valid_reset", "exit_valid")
    equivalent = prove(out, gold, "stale_reset")
    refuted = not prove(out, gold, "valid_reset")
    print(f"stage 1 exit_stale reset to 1: {'proved equivalent' if equivalent else 'NOT PROVED'}")
    print(f"stage 1 exit_valid reset to 1: {'refuted, as it must be' if refuted else 'NOT REFUTED'}")
    if not (equivalent and refuted):
        sys.exit(1)
    print("PROOF PASS")


if __name__ == "__main__":
    main()
