#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", re.M)
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_[A-Z]+$")


def read_kit(paths):
    modules = {}
    primitives = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def main():
    parser = argparse.ArgumentParser(
        description="Write the kit's cell models, specify blocks included, for every cell of a netlist. "
        "The kit ships one threshold flavour, so the other flavours get renamed copies of it.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell Verilog")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    used = set(INSTANCE.findall(Path(options.netlist).read_text()))
    modules, primitives = read_kit(options.cells)
    shipped = {FLAVOUR.match(name).group(1): name for name in modules if FLAVOUR.match(name)}

    # A register keeps its start value when its data changes under a clock that is still unknown. Without
    # this row, every register whose data settles before the clock tree has carried the first clock value
    # to it becomes unknown at time zero, and registers without a reset then stay unknown.
    table = primitives.get("altos_dff", "")
    if "\t\t?  b   * ? : ? : -;\n" not in table:
        print("timing cells: FAIL the kit's altos_dff table has changed")
        return 1
    primitives["altos_dff"] = table.replace("\t\t?  b   * ? : ? : -;\n",
                                            "\t\t?  b   * ? : ? : -;\n\t\t?  x   * ? : ? : -;\n")

    # SDF values are in ps, and the kit's own 10 ps precision would round every arc away
    out = ["`timescale 1ns/1ps"]
    out.extend(primitives.values())
    missing = []
    renamed = 0
    for cell in sorted(used):
        name = cell if cell in modules else shipped.get(FLAVOUR.match(cell).group(1))
        if name is None:
            missing.append(cell)
            continue
        if name != cell:
            renamed += 1
        out.append(re.sub(r"^module\s+\w+", f"module {cell}", modules[name], count=1))
    if missing:
        print(f"timing cells: FAIL no model for {' '.join(missing)}")
        return 1

    Path(options.out).write_text("\n\n".join(out) + "\n")
    print(f"timing cells: {len(used)} cell types, {renamed} renamed from another flavour, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
