#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import tomllib

from unit_sizes import ORDER

CLASSES = [
    ("clock_tree", "clock tree cells"),
    ("register", "registers"),
    ("clock_gate", "clock gates"),
    ("logic", "combinational cells"),
    ("macro", "macros"),
]

# bit indices and the register kind that synthesis appends, so that a register's bits form one group
BIT_INDEX = re.compile(r"(\\?\[[0-9]+\\?\])")
REGISTER_KIND = re.compile(r"\$_([A-Z0-9]+)_[A-Z0-9]*_?$")


def register_group(name):
    kind = REGISTER_KIND.search(name)
    base = REGISTER_KIND.sub("", name)
    base = re.sub(r"(\\?\[[0-9]+\\?\])+$", "", base)
    base = re.sub(r"_reg$", "", base)
    if kind:
        return base, kind.group(1)
    return base, "spare" if base.startswith("spare_") else "-"


def cell_class(kind, master):
    if master.startswith("ICG"):
        return "clock_gate"
    if kind == "clock":
        return "clock_tree"
    if kind in ("register", "macro", "logic"):
        return kind
    return None


class Layout:
    def __init__(self, power_path, units_path, macro_mw):
        units = {}
        with open(units_path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                units[row["instance"]] = (row["unit"], row["kind"])

        self.table = {key: {name: 0.0 for name, label in CLASSES} for key, label in ORDER}
        self.counts = {name: 0 for name, label in CLASSES}
        self.leakage = {name: 0.0 for name, label in CLASSES}
        self.groups = {}
        self.kinds = {}
        # the specification's macro power, which sign-off adds to each macro instance
        self.added = {key: 0.0 for key, label in ORDER}
        self.total = 0.0
        with open(power_path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                self.add(row, units, macro_mw)

    def add(self, row, units, macro_mw):
        power = float(row["total_w"]) * 1e3
        self.total += power
        name = row["instance"]
        if name not in units:
            # the power table unescapes names that the DEF escapes
            name = re.sub(r"([\[\]])", r"\\\1", name)
        if name not in units:
            if power == 0.0:
                return
            sys.exit(f"power split: {row['instance']} is not in the unit map")
        unit, kind = units[name]
        category = cell_class(kind, row["cell"])
        if category is None:
            if power != 0.0:
                sys.exit(f"power split: {row['instance']} of kind {kind} draws {power} mW")
            return
        key = "clock" if kind == "clock" else unit
        if key not in self.table:
            sys.exit(f"power split: unknown unit {key} of {row['instance']}")
        self.table[key][category] += power
        self.counts[category] += 1
        self.leakage[category] += float(row["leakage_w"]) * 1e3
        if category == "register":
            group, flop = register_group(row["instance"])
            entry = self.groups.setdefault(group, [0, 0.0, set(), unit])
            entry[0] += 1
            entry[1] += power
            entry[2].add(flop)
            kind = self.kinds.setdefault(flop, [0, 0.0])
            kind[0] += 1
            kind[1] += power
        if category == "macro":
            self.added[key] += macro_mw.get(row["cell"], 0.0)

    def class_sums(self):
        return {name: sum(values[name] for values in self.table.values()) for name, label in CLASSES}

    def unit_totals(self):
        return {key: sum(values.values()) + self.added[key] for key, values in self.table.items()}

    def class_totals(self):
        sums = self.class_sums()
        sums["macro"] += sum(self.added.values())
        return sums


def split_table(layout):
    heads = ["Unit"] + [label.capitalize() for name, label in CLASSES] + ["Total"]
    rows = []
    for key, label in ORDER:
        values = layout.table[key]
        if any(values.values()):
            rows.append([label] + [f"{values[name]:.2f}" for name, _ in CLASSES] + [f"{sum(values.values()):.2f}"])
    sums = layout.class_sums()
    rows.append(["total"] + [f"{sums[name]:.2f}" for name, _ in CLASSES] + [f"{sum(sums.values()):.2f}"])
    rows.append(["of which leakage"] + [f"{layout.leakage[name]:.2f}" for name, _ in CLASSES]
                + [f"{sum(layout.leakage.values()):.2f}"])
    rows.append(["cells"] + [f"{layout.counts[name]:,}" for name, _ in CLASSES] + [f"{sum(layout.counts.values()):,}"])
    return simple_table(heads, rows)


def reconcile(layout, figure, label):
    sums = layout.class_sums()
    added = sum(layout.added.values())
    standard = sum(sums.values()) - sums["macro"]
    text = (f"The table sums to {layout.total:.2f} mW. The sign-off figure adds the specification's macro power to "
            f"each macro instance ({added:.2f} mW here), which gives {layout.total + added:.2f} mW")
    if figure is not None:
        text += f" against the figure of {figure:.2f} mW"
        if abs(layout.total + added - figure) > 0.01:
            sys.exit(f"power split: the table of {label} and the added macro power give {layout.total + added:.2f} mW, "
                     f"not its figure of {figure:.2f} mW")
    text += (f". Standard cells and the clock tree draw {standard:.2f} mW of it, the macros "
             f"{sums['macro'] + added:.2f} mW.\n")
    return text


def compare_table(head, first, second, rows):
    lines = []
    for label, this, other in rows:
        if this == 0.0 and other == 0.0:
            continue
        share = f"{(this - other) / other * 100:+.2f}" if other else "-"
        lines.append([label, f"{this:.3f}", f"{other:.3f}", f"{this - other:+.3f}", share])
    return simple_table([head, f"{first}, mW", f"{second}, mW", "Difference, mW", "Difference, %"], lines)


def compare(layout, reference, label, reference_label):
    ours = layout.unit_totals()
    theirs = reference.unit_totals()
    rows = [(name, ours[key], theirs[key]) for key, name in ORDER]
    rows.append(("total", sum(ours.values()), sum(theirs.values())))
    print(compare_table("Unit", label, reference_label, rows))

    ours = layout.class_totals()
    theirs = reference.class_totals()
    rows = [(name.capitalize(), ours[key], theirs[key]) for key, name in CLASSES]
    rows.append(("total", sum(ours.values()), sum(theirs.values())))
    print(compare_table("Class", label, reference_label, rows))


def registers(layout, count):
    rows = [[kind, f"{number:,}", f"{power:.2f}", f"{power / number * 1e3:.2f}"]
            for kind, (number, power) in sorted(layout.kinds.items())]
    print("Registers by the kind that synthesis named them (E: with an enable, S: with a synchronous reset), and "
          "the spare flops:\n")
    print(simple_table(["Kind", "Registers", "mW", "uW a bit"], rows))

    print(f"Register groups drawing the most, of {len(layout.groups):,} (the bits of one register together):\n")
    rows = []
    for group, (bits, power, kinds, unit) in sorted(layout.groups.items(), key=lambda item: -item[1][1])[:count]:
        rows.append([f"``{group}``", unit, f"{bits}", " ".join(sorted(kinds)), f"{power:.3f}",
                     f"{power / bits * 1e3:.2f}"])
    print(simple_table(["Register", "Unit", "Bits", "Kinds", "mW", "uW a bit"], rows))


def heading(text):
    text = text[:1].upper() + text[1:]
    return text + "\n" + "-" * len(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="the sign-off power run's per-instance table")
    parser.add_argument("--units", required=True, help="the unit map of the same layout")
    parser.add_argument("--limits", required=True, help="limits file with the macro power that sign-off adds")
    parser.add_argument("--figure", type=float, help="the sign-off figure power_mw, to reconcile with")
    parser.add_argument("--title", default="")
    parser.add_argument("--label", default="this layout", help="name of this layout in the comparison")
    parser.add_argument("--reference-power", help="per-instance power table of the layout compared with")
    parser.add_argument("--reference-units", help="unit map of the layout compared with")
    parser.add_argument("--reference-figure", type=float, help="sign-off figure power_mw of the layout compared with")
    parser.add_argument("--reference-label", default="reference", help="name of the layout compared with")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed, largest first")
    args = parser.parse_args()

    reference_inputs = [args.reference_power, args.reference_units, args.reference_figure]
    if any(value is not None for value in reference_inputs):
        if None in reference_inputs or args.figure is None:
            sys.exit("power split: a comparison needs --figure, --reference-power, --reference-units and "
                     "--reference-figure")

    for path in [args.power, args.units, args.limits, args.reference_power, args.reference_units]:
        if path is not None and not os.path.isfile(path):
            sys.exit(f"power split: {path} does not exist")

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    layout = Layout(args.power, args.units, macro_mw)

    if args.title:
        print(args.title)
        print("=" * len(args.title) + "\n")

    if args.reference_power is None:
        print(split_table(layout))
        print(reconcile(layout, args.figure, args.label))
        registers(layout, args.groups)
        return

    reference = Layout(args.reference_power, args.reference_units, macro_mw)
    text = reconcile(layout, args.figure, args.label)
    reference_text = reconcile(reference, args.reference_figure, args.reference_label)

    print(heading(f"{args.label} against {args.reference_label}"))
    print(f"The power of each unit and class counts the specification's macro power in the unit of each macro, "
          f"so that the totals are the sign-off figures ({args.figure:.2f} and {args.reference_figure:.2f} mW). "
          f"The difference is given as a share of {args.reference_label}.\n")
    compare(layout, reference, args.label, args.reference_label)

    for label, part, part_text in [(args.label, layout, text), (args.reference_label, reference, reference_text)]:
        print(heading(label))
        print(split_table(part))
        print(part_text)
        registers(part, args.groups)


def simple_table(heads, rows):
    widths = [max(len(str(row[column])) for row in [heads] + rows) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
