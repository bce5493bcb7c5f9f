#!/usr/bin/env python3
# ============================================================================
# make_bad.py  A1 DEF copies with one fault each
# ============================================================================
# usage: make_bad.py A1.def NETS.txt OUT_DIR

import os
import re
import sys

a1_def, nets_file, out = sys.argv[1:4]
os.makedirs(out, exist_ok=True)
with open(nets_file) as handle:
    changed = {line.strip() for line in handle if line.strip()}
with open(a1_def) as handle:
    lines = handle.read().split("\n")


def write(name, text):
    with open(os.path.join(out, name), "w") as handle:
        handle.write("\n".join(text))


def net_entries():
    """(name, first line, last line) of every NETS entry"""
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    index = start + 1
    while not lines[index].startswith("END NETS"):
        name = re.match(r"^\s+- (\S+)", lines[index]).group(1)
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
        yield name, index, last
        index = last + 1


# A cell moved by one site
moved = list(lines)
for index, line in enumerate(moved):
    match = re.match(r"^(\s+- \S+ \S+ .*\+ PLACED \( )(\d+)( \d+ \).*)$", line)
    if match and "FILLER" not in line:
        moved[index] = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"
        print(f"moved: {line.split()[1]}")
        break
write("moved_cell.def", moved)

# The first wire of a net that the ECO did not touch, one track over
rewired = list(lines)
for name, first, last in net_entries():
    routed = [index for index in range(first, last + 1) if "ROUTED" in rewired[index]]
    if name not in changed and routed:
        match = re.match(r"^(.*?\( )(\d+)( \d+ \).*)$", rewired[routed[0]])
        rewired[routed[0]] = f"{match.group(1)}{int(match.group(2)) + 36}{match.group(3)}"
        print(f"rewired: {name}")
        break
write("rewired_net.def", rewired)

# A net of the ECO left without its wires
unrouted = list(lines)
for name, first, last in net_entries():
    routed = [index for index in range(first, last + 1) if "ROUTED" in unrouted[index]]
    if name in changed and routed:
        unrouted[routed[0]:last + 1] = [" ;"]
        print(f"unrouted: {name}")
        break
write("unrouted_net.def", unrouted)
