#!/usr/bin/env python3
"""Fan-in cones of changed registers, as layout commands that rebuild them in a routed database."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import netlist as netlists  # noqa: E402


# a range such as skid[131:146] stands for each bit in it
def expand(pattern):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
    if not match:
        return [pattern]
    stem, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{stem}[{bit}]" for bit in range(first, last + step, step)]


def register_stem(name):
    return name.split("$")[0]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = netlists.read_liberty(args.liberty)
    design = netlists.read_verilog(args.netlist)
    design.connect(liberty)

    # changed registers, by the RTL name before synthesis's suffix
    wanted = set()
    for pattern in args.registers:
        for name in expand(pattern):
            wanted.add(name)
    by_stem = {}
    for name, instance in design.instances.items():
        if liberty[instance.cell].kind == "flop":
            by_stem.setdefault(register_stem(name), []).append(name)
    registers = []
    missing = []
    for name in sorted(wanted):
        matches = [stem for stem in by_stem if netlists.plain_name(stem) == name or
                   re.fullmatch(re.escape(name).replace(r"\*", r".*"), stem)]
        if not matches:
            missing.append(name)
        for stem in matches:
            registers.extend(by_stem[stem])
    if missing:
        sys.exit(f"eco cones: no register named {', '.join(missing[:5])}")
    registers = sorted(set(registers))

    # the cones, up to registers, macros, clock gates and ports
    cone = set()
    boundary = {}
    stack = []
    for register in registers:
        bit = design.pin_bit(register, "D")
        if bit is None:
            sys.exit(f"eco cones: {register} has no D connection")
        stack.append(bit)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = design.drivers.get(bit)
        if driver is None:
            sys.exit(f"eco cones: net {bit} has no driver")
        owner, pin = driver
        if owner == "port":
            boundary[bit] = ("port", pin)
            continue
        instance = design.instances[owner]
        if liberty[instance.cell].kind != "logic":
            boundary[bit] = ("pin", owner, pin)
            continue
        cone.add(owner)
        for input_pin in liberty[instance.cell].inputs():
            input_bit = design.pin_bit(owner, input_pin)
            if input_bit is not None:
                stack.append(input_bit)

    # new net names for every bit driven inside the cone
    inner = {}
    for name in sorted(cone):
        instance = design.instances[name]
        for pin in liberty[instance.cell].outputs():
            bit = design.pin_bit(name, pin)
            if bit is not None:
                inner[bit] = f"{args.prefix}_net{len(inner)}"

    def cell_name(name):
        return f"{args.prefix}{netlists.plain_name(name)}"

    lines = []
    for bit, (kind, *where) in sorted(boundary.items()):
        if kind == "port":
            lines.append(f"eco_port_net {tcl_word(bit)} {tcl_word(where[0])}")
        else:
            lines.append(f"eco_pin_net {tcl_word(bit)} {tcl_word(netlists.plain_name(where[0]))} {where[1]}")
    for bit, net in sorted(inner.items(), key=lambda item: item[1]):
        lines.append(f"eco_new_net {tcl_word(bit)} {net}")
    for name in sorted(cone):
        instance = design.instances[name]
        pins = []
        for pin in liberty[instance.cell].directions:
            bit = design.pin_bit(name, pin)
            if bit is not None:
                pins.append(f"{pin} {tcl_word(bit)}")
        lines.append(f"eco_cell {cell_name(name)} {instance.cell} {{{' '.join(pins)}}}")
    for register in registers:
        lines.append(f"eco_register {tcl_word(netlists.plain_name(register))} {tcl_word(design.pin_bit(register, 'D'))}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    flop_boundaries = sum(1 for value in boundary.values() if value[0] == "pin")
    port_boundaries = sum(1 for value in boundary.values() if value[0] == "port")
    summary = (f"eco cones: {len(registers)} changed registers, {len(cone)} cells in their cones, "
               f"{len(inner)} new nets, {flop_boundaries} register or macro outputs and {port_boundaries} "
               f"inputs at the edge")
    with open(args.report, "w") as out:
        out.write(summary + "\n")
        for register in registers:
            out.write(f"register {netlists.plain_name(register)}\n")
        cells = {}
        for name in cone:
            cells[design.instances[name].cell] = cells.get(design.instances[name].cell, 0) + 1
        for cell, count in sorted(cells.items()):
            out.write(f"cell {cell} {count}\n")
    print(summary)


if __name__ == "__main__":
    main()
