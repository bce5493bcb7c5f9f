#!/usr/bin/env python3
# ============================================================================
# swap_chain.py  Netlist copy with two scan connections swapped
# ============================================================================
"""usage: swap_chain.py NETLIST OUT [FIRST SECOND]

Swaps the nets on the SI pins of the FIRST and SECOND scan flops, counted in
file order (defaults 100 and 5000), and writes the result to OUT."""

import re
import sys

FLOP = re.compile(r"^\s*SDF\w+\s+(\\\S+\s|\S+)\s*\(")
SCAN_IN = re.compile(r"\.SI\(([^)]*)\)")


def main():
    if len(sys.argv) not in (3, 5):
        print(__doc__)
        return 2
    source, target = sys.argv[1:3]
    picks = [int(value) for value in sys.argv[3:5]] or [100, 5000]
    lines = open(source).read().split("\n")

    # SI line of each scan flop, in order
    flops = []
    current = None
    for number, line in enumerate(lines):
        match = FLOP.match(line)
        if match:
            current = match.group(1).strip()
        if current is not None and SCAN_IN.search(line):
            flops.append((current, number))
            current = None
    if max(picks) >= len(flops):
        print(f"swap_chain: only {len(flops)} scan flops in {source}")
        return 1

    (first, first_line), (second, second_line) = (flops[index] for index in picks)
    first_net = SCAN_IN.search(lines[first_line]).group(1)
    second_net = SCAN_IN.search(lines[second_line]).group(1)
    lines[first_line] = SCAN_IN.sub(f".SI({second_net})", lines[first_line])
    lines[second_line] = SCAN_IN.sub(f".SI({first_net})", lines[second_line])
    open(target, "w").write("\n".join(lines))
    print(f"swap_chain: SI of {first} ({first_net}) and {second} ({second_net}) swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
