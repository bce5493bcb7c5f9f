#!/usr/bin/env python3
# ============================================================================
# a1_compare.py  A0 against A1: DEF sections and abstract
# ============================================================================
# usage: a1_compare.py --a0-def A0.def --a1-def A1.def --nets NETS.txt
#        [--a0-lef A0.lef --a1-lef A1.lef]

import argparse
import re
import sys
import time

SECTION = re.compile(r"^([A-Z]+) (\d+) ;")
ENTRY = re.compile(r"^\s+- (\S+)")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    """Lines outside sections, and each section's entries by name"""
    outside = []
    sections = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if section is None and match:
                section = match.group(1)
                sections[section] = {}
                name = None
                continue
            if section is not None:
                if line == f"END {section}":
                    section = None
                    continue
                entry = ENTRY.match(line)
                if entry:
                    name = entry.group(1)
                    sections[section][name] = [line]
                elif name is not None:
                    sections[section][name].append(line)
                continue
            outside.append(line)
    return outside, sections


def net_pins(lines):
    """(instance, pin) pairs of a NETS entry"""
    text = " ".join(lines)
    text = text.split("+")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)


def compare_def(a0_path, a1_path, changed, spares):
    faults = []
    a0_outside, a0 = read_def(a0_path)
    a1_outside, a1 = read_def(a1_path)

    if [line for line in a0_outside if not line.startswith("#")] != \
            [line for line in a1_outside if not line.startswith("#")]:
        faults.append("the lines outside the sections differ (die area, rows, tracks or units)")
    for section in sorted(set(a0) | set(a1)):
        if section in ("NETS", "VIAS"):
            continue
        if a0.get(section) != a1.get(section):
            differ = [name for name in set(a0.get(section, {})) | set(a1.get(section, {}))
                      if a0.get(section, {}).get(name) != a1.get(section, {}).get(name)]
            faults.append(f"section {section} differs in {len(differ)} entries, first {sorted(differ)[0]}")
        else:
            print(f"def     {section:<16} {len(a0[section]):>8} entries, all equal")

    missing_vias = [name for name in a0.get("VIAS", {}) if a1.get("VIAS", {}).get(name) != a0["VIAS"][name]]
    if missing_vias:
        faults.append(f"{len(missing_vias)} vias of A0 missing or changed in A1, first {missing_vias[0]}")
    added_vias = len(set(a1.get("VIAS", {})) - set(a0.get("VIAS", {})))
    print(f"def     {'VIAS':<16} {len(a0.get('VIAS', {})):>8} of A0 kept, {added_vias} added")

    # Nets: equal, changed by the ECO, or the open output of a spare that
    # the ECO renamed
    equal = 0
    rewired = []
    renamed = []
    for name, lines in a0["NETS"].items():
        if name in a1["NETS"] and a1["NETS"][name] == lines:
            equal += 1
        elif name in a1["NETS"]:
            if name in changed:
                rewired.append(name)
            else:
                faults.append(f"net {name} changed but is not one of the ECO's nets")
        else:
            pins = net_pins(lines)
            if len(pins) == 1 and spares in pins[0][0]:
                renamed.append(name)
            else:
                faults.append(f"net {name} of A0 is gone from A1")
    new = [name for name in a1["NETS"] if name not in a0["NETS"]]
    for name in new:
        if name not in changed:
            faults.append(f"net {name} is new in A1 but not one of the ECO's nets")
    unrouted = [name for name in changed if name in a1["NETS"]
                and len(net_pins(a1["NETS"][name])) > 1 and "ROUTED" not in " ".join(a1["NETS"][name])]
    for name in unrouted:
        faults.append(f"net {name} of the ECO has no wires")
    print(f"def     {'NETS':<16} {equal:>8} equal, {len(rewired)} rerouted, {len(new)} new, "
          f"{len(renamed)} open spare outputs renamed")
    print(f"def     rerouted: {' '.join(sorted(rewired))}")
    return faults


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    """Pins by name, and the rest of the abstract; the writer's pin order
    follows the database's, which a DEF read changes"""
    with open(path) as handle:
        text = handle.read()
    block = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.S | re.M)
    pins = {match.group(1): match.group(2) for match in block.finditer(text)}
    return pins, block.sub("", text)


def compare_lef(a0_path, a1_path):
    a0_pins, a0_rest = read_lef(a0_path)
    a1_pins, a1_rest = read_lef(a1_path)
    faults = []
    differ = sorted(name for name in set(a0_pins) | set(a1_pins) if a0_pins.get(name) != a1_pins.get(name))
    if differ:
        faults.append(f"the abstracts differ in {len(differ)} pins, first {differ[0]}")
    if a0_rest != a1_rest:
        faults.append("the abstracts differ outside their pins (size, obstructions)")
    print(f"lef     {len(a0_pins)} pins, {len(differ)} differ; obstructions and size "
          f"{'equal' if a0_rest == a1_rest else 'differ'}")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check that A1's DEF differs from A0's only in the ECO's nets.")
    parser.add_argument("--a0-def", required=True)
    parser.add_argument("--a1-def", required=True)
    parser.add_argument("--nets", required=True, help="the ECO's changed nets, one a line, by A1 name")
    parser.add_argument("--a0-lef")
    parser.add_argument("--a1-lef")
    parser.add_argument("--spares", default="u_spare", help="text that every spare instance name holds")
    args = parser.parse_args()

    try:
        with open(args.nets) as handle:
            changed = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        sys.exit(f"A1 COMPARE FAIL cannot read {args.nets}: {error}")
    if not changed:
        sys.exit(f"A1 COMPARE FAIL {args.nets} lists no net")

    start = time.time()
    faults = compare_def(args.a0_def, args.a1_def, changed, args.spares)
    print(f"def     compared in {time.time() - start:.0f} s")
    if args.a0_lef or args.a1_lef:
        if not (args.a0_lef and args.a1_lef):
            sys.exit("A1 COMPARE FAIL give both LEF files or neither")
        faults += compare_lef(args.a0_lef, args.a1_lef)
    for fault in faults:
        print(f"A1 COMPARE FAIL {fault}")
    if faults:
        return 1
    print("A1 COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
