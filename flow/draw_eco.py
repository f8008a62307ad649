#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from draw_layout import Picture, plain, read_tsv

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_taken(path):
    taken = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            fields = line.split()
            taken[plain(fields[0])] = fields[1]
    return taken


# wire centre lines of the named nets, from the NETS section, in microns
def read_wires(path, nets):
    wires = []
    units = 1000.0
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    current = plain(text.split()[1]) if plain(text.split()[1]) in nets else None
                if current is None or ("ROUTED" not in text and not text.startswith("NEW")):
                    continue
                points = []
                last = None
                for x, y in POINT.findall(text):
                    px = last[0] if x == "*" else float(x)
                    py = last[1] if y == "*" else float(y)
                    last = (px, py)
                    points.append(last)
                if "RECT" not in text and len(points) >= 2:
                    wires.append([(x / units, y / units) for x, y in points])
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True, type=Path, help="unit map of the ECO layout")
    parser.add_argument("--taken", required=True, help="list of taken spares")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the ECO layout")
    parser.add_argument("--touched", required=True, help="nets that the ECO routed again")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_tsv(args.units / "units.tsv")
    taken = read_taken(args.taken)
    touched = {plain(line.strip()) for line in open(args.touched) if line.strip()}
    wires = read_wires(args.def_path, touched)
    with open(args.units / "outline.tsv") as handle:
        die = tuple(float(value) for value in handle.read().split()[1:5])

    picture = Picture(die)
    outline = picture.layer("die", "#ffffff", "#000000", width=1, dither=1)
    other = picture.layer("other", "#d8d8d8")
    spare = picture.layer("spare", "#70c8e0")
    macro = picture.layer("macro", "#e8e8e8", "#404040", width=2)
    route = picture.layer("routed", "#1f5fbf")
    used = picture.layer("taken", "#d01010", "#600000", width=2)
    text = picture.layer("text", "#000000")
    x0, y0, x1, y1 = die
    picture.box(outline, x0, y0, x1, y1)

    found = []
    for row in cells:
        if row["kind"] == "filler":
            continue
        box = [float(row[key]) for key in ("x0", "y0", "x1", "y1")]
        name = plain(row["instance"])
        if row["kind"] == "macro":
            picture.box(macro, *box)
        elif name in taken:
            found.append(box)
        elif name.startswith("spare_"):
            picture.box(spare, *box)
        else:
            picture.box(other, *box)
    if len(found) != len(taken):
        sys.exit(f"draw eco: {len(found)} of {len(taken)} taken spares are in the unit map")
    if not wires:
        sys.exit("draw eco: no wiring of the touched nets in the DEF")
    for points in wires:
        picture.line(route, points, 0.6)
    # taken spares are drawn larger than they are, so that each shows at this scale
    for box in found:
        cx = (box[0] + box[2]) / 2
        cy = (box[1] + box[3]) / 2
        picture.box(used, cx - 1.6, cy - 1.6, cx + 1.6, cy + 1.6)

    left = x1 + 6
    top = y1 - 4
    legend = [(used, f"spares taken ({len(taken)})"), (route, f"nets routed ({len(touched)})"),
              (spare, "spares left"), (other, "other cells, none left without function")]
    for index, (layer, label) in enumerate(legend):
        y = top - index * 6.6
        picture.box(layer, left, y - 2.4, left + 4.8, y + 2.4)
        picture.text(text, label, left + 7, y, 3.4)

    picture.save(args.out, args.width, db.DBox(x0 - 2, y0 - 2, x1 + 135, y1 + 2))
    print(f"draw eco: {len(taken)} spares taken, {len(wires)} wire segments of {len(touched)} nets")


if __name__ == "__main__":
    main()
