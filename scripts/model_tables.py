#!/usr/bin/env python3

import re
import sys


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").split(",") if value.strip()]


def find_block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces after offset %d" % start)


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        block = find_block(text, match.start())
        axes = {}
        for axis in ("1", "2"):
            variable = re.search(r"variable_%s\s*:\s*(\w+)" % axis, block)
            index = re.search(r'index_%s\s*\(\s*"([^"]*)"' % axis, block)
            if variable:
                axes[axis] = (variable.group(1), numbers(index.group(1)))
        found[match.group(1)] = axes
    return found


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    fraction = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def lookup(table_templates, template, values, at):
    axes = table_templates[template]
    rows = [values] if "2" not in axes else [
        values[row * len(axes["2"][1]):(row + 1) * len(axes["2"][1])] for row in range(len(axes["1"][1]))]
    if "2" in axes:
        column = [interpolate(axes["2"][1], row, at[axes["2"][0]]) for row in rows]
        return interpolate(axes["1"][1], column, at[axes["1"][0]])
    return interpolate(axes["1"][1], rows[0], at[axes["1"][0]])


def tables(block):
    found = {}
    for match in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\s*\(([^;]*)\)\s*;", block):
        found[match.group(1)] = (match.group(2), numbers(match.group(3)))
    return found


def pin_block(text, port):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(port), text)
    if not match:
        raise SystemExit("the model has no pin %s" % port)
    return find_block(text, match.start())


def timing_groups(block):
    for match in re.finditer(r"\btiming\s*\(\s*\)", block):
        group = find_block(block, match.start())
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group).group(1)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group).group(1)
        yield related, kind, "sdf_cond" in group, tables(group)


def main():
    text = open(sys.argv[1]).read()
    table_templates = templates(text)
    zero_slew = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}

    for port in sys.argv[2:]:
        block = pin_block(text, port)
        own_load = float(re.search(r"\bcapacitance\s*:\s*([-\d.eE]+)", block).group(1))

        for related, kind, early, group in timing_groups(block):
            if kind in ("setup_rising", "hold_rising"):
                arc = kind.split("_")[0]
                rise = lookup(table_templates, *group["rise_constraint"], zero_slew)
                fall = lookup(table_templates, *group["fall_constraint"], zero_slew)
                print("%s %s %s %.3f %.3f %.3f 0" % (port, arc, related, max(rise, fall), rise, fall))
            elif kind == "rising_edge":
                # the smallest load index is the port's own pin capacitance, which every delay table shares
                loads = [table_templates[group[name][0]]["2"][1][0] for name in ("cell_rise", "cell_fall")]
                if any(abs(load - own_load) > 1e-3 for load in loads):
                    raise SystemExit("%s: first load index %s differs from pin capacitance %s" % (port, loads, own_load))
                at = dict(zero_slew, total_output_net_capacitance=own_load)
                rise = lookup(table_templates, *group["cell_rise"], at)
                fall = lookup(table_templates, *group["cell_fall"], at)
                arc = "output_min" if early else "output_max"
                worse = min(rise, fall) if early else max(rise, fall)
                print("%s %s %s %.3f %.3f %.3f %.4f" % (port, arc, related, worse, rise, fall, own_load))


if __name__ == "__main__":
    main()
