#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains traced through a netlist
# ============================================================================
# usage: scan_chains.py --level tve_slice --slice SLICE.v --out ARGS
#        scan_chains.py --level tve_top --slice SLICE.v --top TOP.v --out ARGS

import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_pins(text):
    pins = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            return pins
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = text[match.end():index - 1].strip()
        position = index


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []


def read_netlist(path):
    modules = {}
    module = None
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            name = statement.split()[1].split("(")[0]
            module = Module(name)
            modules[name] = module
            continue
        if head == "endmodule" or statement.startswith("endmodule"):
            rest = statement[len("endmodule"):].strip()
            module = None
            if rest.startswith("module"):
                name = rest.split()[1].split("(")[0]
                module = Module(name)
                modules[name] = module
            continue
        if module is None:
            continue
        if head in ("input", "output"):
            body = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
            names = width.group(3) if width else body
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (module.inputs if head == "input" else module.outputs).update(bits)
            continue
        if head in ("wire", "inout", "reg"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module.assigns.append((clean(left), clean(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: clean(net) for pin, net in split_pins(body).items()}
        module.instances[clean(name)] = (cell, pins)
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class Graph:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in module.instances.items():
            block = blocks.get(cell)
            for pin, net in pins.items():
                if block is not None:
                    is_output = pin in block.outputs
                else:
                    is_output = pin in OUTPUT_PINS
                if is_output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # An assign joins a port to the net that drives it.
        self.alias = {}
        for left, right in module.assigns:
            self.alias.setdefault(right, []).append(left)
            self.driver.setdefault(left, ("assign", right))

    def cell(self, name):
        return self.module.instances[name][0]

    def pin_net(self, name, pin):
        return self.module.instances[name][1].get(pin)


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return re.match(r"(CK)?INV", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDF")


def clock_port(graph, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in graph.module.inputs:
            return net
        driver = graph.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell = graph.cell(name)
        if is_buffer(cell) or is_inverter(cell):
            net = graph.pin_net(name, "A")
        elif cell.startswith("ICG"):
            net = graph.pin_net(name, "CLK")
        else:
            return None
    return None


# Chain ends reachable from a net through buffers and inverters alone, each
# with the inversions on the way
def chain_ends(graph, net):
    ends = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in graph.module.outputs and net.startswith("scan_out"):
            ends.append(("port", net, inversions))
        for alias in graph.alias.get(net, []):
            stack.append((alias, inversions))
        for name, pin in graph.loads.get(net, []):
            cell = graph.cell(name)
            if cell in graph.blocks and pin == "scan_in":
                ends.append(("block", name, inversions))
            elif is_scan_flop(cell) and pin == "SI":
                ends.append(("flop", name, inversions))
            elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                output = graph.pin_net(name, "Y")
                if output is not None:
                    stack.append((output, inversions + is_inverter(cell)))
    return ends


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def trace(graph, scan_in, scan_out, block_chains, faults, flops):
    """Blocks and inversions of one chain, or None where it breaks; its
    flops go into flops as they are found."""
    blocks = []
    inversions = 0
    net = scan_in
    visited = set()
    while True:
        ends = chain_ends(graph, net)
        if len(ends) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
            faults.append(f"chain {scan_in}: net {net} leads to {where}")
            return None
        kind, name, extra = ends[0]
        inversions += extra
        if kind == "port":
            if name != scan_out:
                faults.append(f"chain {scan_in}: ends at {name}, not {scan_out}")
                return None
            return blocks, inversions
        if name in visited:
            faults.append(f"chain {scan_in}: loops at {name}")
            return None
        visited.add(name)
        if kind == "block":
            length, block_inversions = block_chains[graph.cell(name)]
            blocks.append(name)
            inversions += block_inversions
            net = graph.pin_net(name, "scan_out")
        else:
            flops.append(name)
            inversions += 1
            net = graph.pin_net(name, "QN")
        if net is None:
            faults.append(f"chain {scan_in}: {name} has no output net")
            return None


def domain_flops(graph):
    domains = {}
    for name, (cell, pins) in graph.module.instances.items():
        if is_scan_flop(cell):
            port = clock_port(graph, pins.get("CLK"))
            domains.setdefault(port, set()).add(name)
    return domains


def check_level(graph, chains, block_chains, faults):
    """chains: list of (index, scan_in, scan_out, clock or None, block or None)."""
    domains = domain_flops(graph)
    on_chain = set()
    results = {}
    for index, scan_in, scan_out, clock, block in chains:
        flops = []
        traced = trace(graph, scan_in, scan_out, block_chains, faults, flops)
        on_chain.update(flops)
        if block is not None:
            expected = block_chains[graph.cell(block)][0]
            expected_inversions = block_chains[graph.cell(block)][1]
        else:
            expected = len(domains.get(clock, ()))
            expected_inversions = expected
        if traced is None:
            results[index] = (expected, expected_inversions % 2, None)
            continue
        blocks, inversions = traced
        length = len(flops) + sum(block_chains[graph.cell(name)][0] for name in blocks)
        if block is not None and blocks != [block]:
            faults.append(f"chain {index}: runs through {blocks or 'no block'}, not {block}")
        if block is not None and flops:
            faults.append(f"chain {index}: {len(flops)} flops of the level beside {block}")
        if block is None:
            off_domain = [name for name in flops if name not in domains.get(clock, ())]
            if off_domain:
                faults.append(f"chain {index}: {len(off_domain)} flops not on {clock}, first {off_domain[0]}")
        if length != expected:
            faults.append(f"chain {index}: {length} flops traced, {expected} expected")
        results[index] = (expected, inversions % 2, length)
    every_flop = set().union(*domains.values()) if domains else set()
    missing = sorted(every_flop - on_chain)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return results


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tve_slice", "tve_top"])
    parser.add_argument("--slice", required=True)
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    slice_modules = read_netlist(args.slice)
    if "tve_slice" not in slice_modules:
        print(f"SCAN FAIL no module tve_slice in {args.slice}")
        return 1
    slice_graph = Graph(slice_modules["tve_slice"], {})
    slice_results = check_level(slice_graph, [(0, "scan_in", "scan_out", "core_clk", None)], {}, faults)
    slice_length, slice_inversions, _ = slice_results[0]
    if slice_length == 0:
        faults.append("slice: no scan flops on core_clk")
    results = slice_results

    if args.level == "tve_top":
        if not args.top:
            print("SCAN FAIL --top is needed at tve_top")
            return 1
        top_modules = read_netlist(args.top)
        if "tve_top" not in top_modules:
            print(f"SCAN FAIL no module tve_top in {args.top}")
            return 1
        blocks = {"tve_slice": slice_modules["tve_slice"]}
        top_graph = Graph(top_modules["tve_top"], blocks)
        chains = [(index, f"scan_in[{index}]", f"scan_out[{index}]", None, f"u_slice{index}")
                  for index in range(4)]
        chains.append((4, "scan_in[4]", "scan_out[4]", "core_clk", None))
        chains.append((5, "scan_in[5]", "scan_out[5]", "ring_clk", None))
        missing = [block for _, _, _, _, block in chains[:4] if block not in top_graph.module.instances]
        if missing:
            print(f"SCAN FAIL no instance {missing[0]} in {args.top}")
            return 1
        results = check_level(top_graph, chains, {"tve_slice": (slice_length, slice_inversions)}, faults)
        for index in (4, 5):
            if index in results and results[index][0] == 0:
                faults.append(f"chain {index}: no scan flops in its clock domain")

    with open(args.out, "w") as handle:
        for index, (length, inversions, traced) in sorted(results.items()):
            handle.write(f"+chain{index}_length={length}\n+chain{index}_invert={inversions}\n")
            shown = "broken" if traced is None else str(traced)
            print(f"INFO chain {index} expected {length} traced {shown} inverting {inversions}")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"SCAN TRACE FAIL ({len(faults)} faults)")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
