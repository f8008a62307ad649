#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

# region anchors are drawn on a 188 x 125 um core and scaled to the outline that synthesis gives
PLAN_WIDTH = 188.0
PLAN_HEIGHT = 125.0

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# a macro origin on this pitch puts its M4 pins on the M4 tracks and its edges on rows
MACRO_Y_PITCH = 2.16
MACRO_X_PITCH = 0.432
LEAST_REGION = 8.0

# regions and the registers that anchor them, by clock, by the ports they drive or by instance name;
# the logic that feeds those registers alone goes with them
REGIONS = [
    ("east_ports", ["port:down_*", "port:up_*", "u_stream_reset.*"]),
    ("lane0", ["clock:rclk0"]),
    ("lane1", ["clock:rclk1"]),
    ("lane2", ["clock:rclk2"]),
    ("lane3", ["clock:rclk3"]),
    ("root", ["u_lane_map.*", "u_clk_div.*", "u_gate_*.*", "u_ctl_reset_core.*"]),
    ("registers", ["clock:clk_ctl"]),
    ("counters", ["u_counters.*"]),
]


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def tcl_list(values):
    return "{" + " ".join(str(round(value, 3)) if isinstance(value, float) else str(value)
                          for value in values) + "}"


def read_cell_report(path):
    """Counts and areas by library cell from the synthesis cell report."""
    cells = {}
    pattern = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if match and match.group(3) != "cells":
                count, area, name = match.groups()
                cells[name] = (int(count), float(area))
    return cells


def read_group_areas(path):
    areas = {}
    with open(path) as report:
        for line in report:
            name, cells, area = line.split()
            areas[name] = float(area)
    return areas


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as liberty:
            for line in liberty:
                cell = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if cell:
                    name = cell.group(1)
                    continue
                area = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if area and name:
                    areas[name] = float(area.group(1))
                    name = None
    return areas


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def scan_area(cells, twins, areas):
    """Standard cell area with every flop that has a scan twin counted at the twin's area."""
    total = 0.0
    flops = 0
    for name, (count, area) in cells.items():
        flavour = name.rsplit("_", 1)[-1]
        base = name.split("_ASAP7")[0]
        if base in twins:
            twin = f"{twins[base]}_ASAP7_75t_{flavour}"
            if twin not in areas:
                sys.exit(f"floorplan: no area for {twin}")
            total += count * areas[twin]
            flops += count
        else:
            total += area
    return total, flops


def write_groups(args):
    with open(args.tcl, "w") as out:
        out.write("set plan_groups {\n")
        for name, patterns in REGIONS:
            out.write(f"  {{{name} {tcl_list(patterns)}}}\n")
        out.write("}\n")


def write_plan(args):
    cells = read_cell_report(args.cells)
    group_areas = read_group_areas(args.group_areas)
    areas = read_liberty_areas(args.liberty)
    macro_sizes = read_macro_sizes(args.macro_lef)
    twins = dict(pair.split(":") for pair in args.twins)
    fill = args.region_fill

    macro_area = 0.0
    macro_counts = {}
    for name in list(cells):
        if name in macro_sizes:
            count, _ = cells.pop(name)
            width, height = macro_sizes[name]
            macro_counts[name] = count
            macro_area += count * width * height
    cell_area, flops = scan_area(cells, twins, areas)

    # The outline was derived at RTL freeze from 54% starting utilization and is now an input, so that
    # the layout keeps its die, core and pins while the netlist changes.
    width, height = args.core_size
    if abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6 or abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-6:
        sys.exit("floorplan: the core is off the site and row grid")
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    margin = args.margin
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    scale_x = width / PLAN_WIDTH
    scale_y = height / PLAN_HEIGHT

    # west band: one strip per lane, as wide as the largest lane needs
    strip = height / 4
    lane_area = max(group_areas.get(f"lane{lane}", 0.0) for lane in range(4))
    band_width = snap_up(max(lane_area / (strip * fill), LEAST_REGION), MACRO_X_PITCH)
    regions = {}
    for lane in range(4):
        top = core[3] - lane * strip
        regions[f"lane{lane}"] = (core[0], top - strip, core[0] + band_width, top)

    # deskew FIFOs: one column east of the band, one macro centred in each strip, pins facing east
    fifo_width, fifo_height = macro_sizes[args.fifo_macro]
    column_width = args.fifo_column_width
    if column_width < fifo_width:
        sys.exit("floorplan: the FIFO column is narrower than its macro")
    fifo_x = snap_up(core[0] + band_width + (column_width - fifo_width) / 2, MACRO_X_PITCH)
    fifo_slots = []
    for lane in range(4):
        strip_top = core[3] - lane * strip
        y = snap_down(strip_top - (strip + fifo_height) / 2, MACRO_Y_PITCH)
        fifo_slots.append((fifo_x, y, "MY"))
    core_west = fifo_x + fifo_width + args.band

    # trace SRAMs: south edge from the east corner, two pairs around a channel each
    trace_width, trace_height = macro_sizes[args.trace_macro]
    east = snap_down(core[2] - trace_width, SITE_WIDTH)
    pair_span = 2 * trace_width + args.channel
    trace_slots = []
    for pair in range(2):
        right = east - pair * pair_span
        left = snap_down(right - args.channel - trace_width, SITE_WIDTH)
        trace_slots.append((left, core[1], "MY"))
        trace_slots.append((right, core[1], "R0"))
    trace_slots.sort()
    trace_west = trace_slots[0][0]
    trace_top = core[1] + trace_height
    if trace_west - args.band < core_west + LEAST_REGION:
        sys.exit("floorplan: no room between the FIFO column and the trace SRAMs")

    # root, gates, divider and lane map at the north, east of the FIFO column
    root_width = (80 - 46) * scale_x
    root_top = core[1] + 118 * scale_y
    root_height = max(group_areas.get("root", 0.0) / (root_width * fill), LEAST_REGION)
    regions["root"] = (core_west, root_top - root_height, core_west + root_width, root_top)

    # registers on the south edge, between the FIFO column and the trace SRAMs
    registers_width = trace_west - args.band - core_west
    registers_height = max(group_areas.get("registers", 0.0) / (registers_width * fill), LEAST_REGION)
    regions["registers"] = (core_west, core[1], core_west + registers_width, core[1] + registers_height)

    # output registers of the streams against the east edge, above the trace SRAMs
    ports_bottom = trace_top + args.band
    ports_width = snap_up(max(group_areas.get("east_ports", 0.0) / ((core[3] - ports_bottom) * args.ports_fill),
                              LEAST_REGION / 2), SITE_WIDTH)
    regions["east_ports"] = (core[2] - ports_width, ports_bottom, core[2], core[3])

    # counters above the trace SRAMs and their bands, west of the output registers, with a channel beside the
    # strip for the logic of the up stream, whose pins lie beside the counters
    counters_width = core[2] - ports_width - args.stream_channel - trace_west
    counters_bottom = trace_top + args.band
    counters_height = max(group_areas.get("counters", 0.0) / (counters_width * args.counters_fill), LEAST_REGION)
    regions["counters"] = (trace_west, counters_bottom, trace_west + counters_width,
                           counters_bottom + counters_height)

    regions = {name: tuple(round(value, 3) for value in box) for name, box in regions.items()}
    for name, (x0, y0, x1, y1) in regions.items():
        if x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3 or x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3:
            sys.exit(f"floorplan: region {name} does not fit in the core")

    # pin spans along each edge: (edge, low, high) in die coordinates
    lane_spans = []
    for lane in range(4):
        top = core[3] - lane * strip
        lane_spans.append(("left", top - strip + 1.0, top - 1.0))
    pins = {
        "clk_core": ("top", args.clock_pin_x),
        "down": ("right", core[1] + height / 2 + 1.0, core[3] - 1.0),
        "up": ("right", trace_top + 1.0, core[1] + height / 2 - 1.0),
        "south": ("bottom", core[0] + 1.0, trace_west - 1.0),
    }

    plan = {
        "die": die, "core": core, "utilization_pct": round(utilization, 2),
        "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "flops": flops, "cells": sum(count for count, _ in cells.values()),
        "macros": macro_counts, "fifo_slots": fifo_slots, "trace_slots": trace_slots,
        "regions": regions, "group_areas_um2": group_areas, "region_fill": fill,
        "lane_pins": lane_spans, "pins": pins,
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=2)

    with open(args.tcl, "w") as out:
        out.write(f"set plan_die {tcl_list(die)}\n")
        out.write(f"set plan_core {tcl_list(core)}\n")
        out.write("set plan_fifo_slots {" + " ".join(tcl_list(slot) for slot in fifo_slots) + "}\n")
        out.write("set plan_trace_slots {" + " ".join(tcl_list(slot) for slot in trace_slots) + "}\n")
        out.write("set plan_regions {\n")
        for name, box in regions.items():
            out.write(f"  {name} {tcl_list(box)}\n")
        out.write("}\n")
        out.write("set plan_lane_pins {" + " ".join(tcl_list(span) for span in lane_spans) + "}\n")
        for group, span in pins.items():
            out.write(f"set plan_pins_{group} {tcl_list(span)}\n")

    print(f"floorplan: {plan['cells']} cells, {flops} flops, cell area {cell_area:.1f} um2 "
          f"at scan-twin area, macros {macro_area:.1f} um2")
    print(f"floorplan: core {width:.3f} x {height:.3f} um, die {die[2]:.3f} x {die[3]:.3f} um, "
          f"starting utilization {utilization:.1f}%")
    for name, box in regions.items():
        print(f"floorplan: region {name} {tcl_list(box)} for {group_areas.get(name, 0.0):.0f} um2")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    groups = commands.add_parser("groups")
    groups.add_argument("--tcl", required=True)
    plan = commands.add_parser("plan")
    plan.add_argument("--cells", required=True)
    plan.add_argument("--group-areas", required=True)
    plan.add_argument("--liberty", nargs="+", required=True)
    plan.add_argument("--macro-lef", nargs="+", required=True)
    plan.add_argument("--fifo-macro", default="fakeregfile_64x64")
    plan.add_argument("--trace-macro", default="fakeram_256x64")
    plan.add_argument("--core-size", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    plan.add_argument("--clock-pin-x", type=float, required=True)
    plan.add_argument("--counters-fill", type=float, required=True)
    plan.add_argument("--ports-fill", type=float, required=True)
    plan.add_argument("--stream-channel", type=float, required=True)
    plan.add_argument("--margin", type=float, required=True)
    plan.add_argument("--twins", nargs="+", required=True)
    plan.add_argument("--fifo-column-width", type=float, required=True)
    plan.add_argument("--channel", type=float, required=True)
    plan.add_argument("--band", type=float, required=True)
    plan.add_argument("--region-fill", type=float, required=True)
    plan.add_argument("--tcl", required=True)
    plan.add_argument("--json", required=True)
    args = parser.parse_args()
    if args.command == "groups":
        write_groups(args)
    else:
        write_plan(args)


if __name__ == "__main__":
    main()
