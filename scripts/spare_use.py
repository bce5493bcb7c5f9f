#!/usr/bin/env python3
# ============================================================================
# spare_use.py  Spare cells a metal-only change uses
# ============================================================================
# usage: spare_use.py A0.v A1.v [--limit N] [--spares PATTERN]

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUTS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances by name with master and pins, and the pins of every net"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"SPARE USE FAIL cannot read {path}: {error}")
    instances = {}
    members = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in KEYWORDS:
            continue
        pins = {}
        for pin in PIN.finditer(body):
            net = clean(pin.group(2)) if pin.group(2) else ""
            pins[pin.group(1)] = net
            if net:
                members.setdefault(net, set()).add((name, pin.group(1)))
        instances[name] = (master, pins)
    if not instances:
        sys.exit(f"SPARE USE FAIL no instance read from {path}")
    return instances, members


def connection(instances, members, name, pin):
    """Other pins on a pin's net, whatever the net is called"""
    net = instances[name][1].get(pin, "")
    if not net:
        return frozenset()
    return frozenset(members[net] - {(name, pin)})


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count the spare cells whose pins changed net between two netlists.")
    parser.add_argument("a0", help="netlist before the change")
    parser.add_argument("a1", help="netlist after the change")
    parser.add_argument("--limit", type=int, default=30, help="most spare cells one change may use")
    parser.add_argument("--spares", default="u_spare", help="text that every spare instance name holds")
    args = parser.parse_args()

    before, before_members = read_netlist(args.a0)
    after, after_members = read_netlist(args.a1)
    faults = []

    # Metal-only: the same cells, each of the same master
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    for kind, names in (("added", added), ("removed", removed), ("resized", resized)):
        if names:
            faults.append(f"{len(names)} cells {kind}, first {names[0]}")

    # A pin has moved when its net's name differs. A spare's output also
    # counts as moved when its net gained pins under the same name, as a
    # spare flop's output does when it joins the logic. Tie cells serve
    # whatever spares stay tied, and are no gates of the change.
    used = []
    rewired = []
    for name in sorted(set(before) & set(after)):
        master = after[name][0]
        spare = args.spares in name and not master.startswith("TIE")
        pins = set(before[name][1]) | set(after[name][1])
        changed = []
        for pin in sorted(pins):
            if before[name][1].get(pin, "") != after[name][1].get(pin, ""):
                changed.append(pin)
            elif spare and pin in OUTPUTS and \
                    connection(after, after_members, name, pin) - connection(before, before_members, name, pin):
                changed.append(pin)
        if not changed:
            continue
        if spare:
            used.append((name, master, changed))
        elif args.spares not in name:
            rewired.append((name, master, changed))

    print(f"{'spare cell':<48} {'master':<24} pins changed")
    for name, master, changed in used:
        print(f"{name:<48} {master:<24} {' '.join(changed)}")
    print(f"other cells with a pin moved: {len(rewired)}")
    for name, master, changed in rewired:
        print(f"  {name:<46} {master:<24} {' '.join(changed)}")
    print(f"spare cells used: {len(used)} (limit {args.limit})")

    if len(used) > args.limit:
        faults.append(f"{len(used)} spare cells used, over the limit of {args.limit}")
    if not used:
        faults.append("no spare cell used, so the netlists show no change")
    if faults:
        for fault in faults:
            print(f"SPARE USE FAIL {fault}")
        return 1
    print("SPARE USE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
