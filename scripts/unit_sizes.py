#!/usr/bin/env python3
import argparse
import csv
import sys

ORDER = [
    ("lane0_front", "lane 0 front end and FIFO write side"),
    ("lane1_front", "lane 1 front end and FIFO write side"),
    ("lane2_front", "lane 2 front end and FIFO write side"),
    ("lane3_front", "lane 3 front end and FIFO write side"),
    ("lane0_read", "FIFO read side 0"),
    ("lane1_read", "FIFO read side 1"),
    ("lane2_read", "FIFO read side 2"),
    ("lane3_read", "FIFO read side 3"),
    ("root", "lane map, divider and gates"),
    ("down_locate", "reassembly and locator, down"),
    ("up_locate", "reassembly and locator, up"),
    ("down_stream", "stream output, down"),
    ("up_stream", "stream output, up"),
    ("counters", "error counters"),
    ("trace", "trace and trigger"),
    ("registers", "AXI registers"),
    ("shared", "logic read by several units"),
    ("scan_tree", "scan enable tree"),
    ("reset_tree", "core reset tree"),
    ("spare", "spare cells for metal-only ECOs"),
    ("taken", "spare cells taken by an ECO"),
    ("none", "tie cells and scan outputs"),
    ("clock", "clock tree buffers"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units")
    parser.add_argument("--taken-spares", help="list of the spares that an ECO took")
    args = parser.parse_args()
    taken = set()
    if args.taken_spares:
        taken = {line.split()[0] for line in open(args.taken_spares) if line.strip() and not line.startswith("#")}

    totals = {key: [0, 0, 0.0] for key, label in ORDER}
    with open(args.units, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            kind = row["kind"]
            if kind in ("filler", "macro"):
                continue
            key = "clock" if kind == "clock" else row["unit"]
            if row["instance"].replace("\\", "") in taken:
                key = "taken"
            if key not in totals:
                sys.exit(f"unit sizes: unknown unit {key} of {row['instance']}")
            area = (float(row["x1"]) - float(row["x0"])) * (float(row["y1"]) - float(row["y0"]))
            totals[key][0] += kind == "register"
            totals[key][1] += 1
            totals[key][2] += area

    print(".. list-table::\n   :header-rows: 1\n   :widths: 46 18 18 18\n")
    print("   * - Unit\n     - Registers\n     - Cells\n     - Area (um2)")
    sums = [0, 0, 0.0]
    for key, label in ORDER:
        if key == "taken" and not args.taken_spares:
            continue
        registers, cells, area = totals[key]
        sums = [sums[0] + registers, sums[1] + cells, sums[2] + area]
        print(f"   * - {label}\n     - {registers:,}\n     - {cells:,}\n     - {area:,.0f}")
    print(f"   * - total\n     - {sums[0]:,}\n     - {sums[1]:,}\n     - {sums[2]:,.0f}")


if __name__ == "__main__":
    main()
