#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

from draw_layout import Picture, plain, read_tsv


def read_changes(path):
    added = set()
    removed = set()
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "added":
            added.add(plain(fields[1]))
        elif fields and fields[0] == "removed":
            removed.add(plain(fields[1]))
    return added, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True, type=Path, help="unit map of the ECO layout")
    parser.add_argument("--start-units", required=True, type=Path, help="unit map of the start layout")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_tsv(args.units / "units.tsv")
    start = {plain(row["instance"]): row for row in read_tsv(args.start_units / "units.tsv")}
    added, removed = read_changes(args.changes)
    with open(args.units / "outline.tsv") as handle:
        die = tuple(float(value) for value in handle.read().split()[1:5])

    picture = Picture(die)
    outline = picture.layer("die", "#ffffff", "#000000", width=1, dither=1)
    other = picture.layer("other", "#d8d8d8")
    stream = picture.layer("stream", "#c8a0e0")
    macro = picture.layer("macro", "#e8e8e8", "#404040", width=2)
    gone = picture.layer("removed", "#1f5fbf")
    new = picture.layer("added", "#d01010")
    text = picture.layer("text", "#000000")
    x0, y0, x1, y1 = die
    picture.box(outline, x0, y0, x1, y1)

    found = 0
    changed = []
    for row in cells:
        if row["kind"] == "filler":
            continue
        box = [float(row[key]) for key in ("x0", "y0", "x1", "y1")]
        name = plain(row["instance"])
        if row["kind"] == "macro":
            picture.box(macro, *box)
        elif name in added:
            found += 1
            changed.append(box)
        elif row["unit"] in ("down_stream", "up_stream"):
            picture.box(stream, *box)
        else:
            picture.box(other, *box)
    for box in changed:
        picture.box(new, *box)
    if found != len(added):
        sys.exit(f"draw eco: {found} of {len(added)} added cells are in the unit map")
    for name in removed:
        if name not in start:
            sys.exit(f"draw eco: removed cell {name} is not in the start unit map")
        box = [float(start[name][key]) for key in ("x0", "y0", "x1", "y1")]
        picture.box(gone, *box)
        changed.append(box)

    # legend on the right
    left = x1 + 6
    top = y1 - 4
    for index, (layer, label) in enumerate([(new, f"added ({len(added)})"), (gone, f"removed ({len(removed)})"),
                                            (stream, "stream outputs"), (other, "other cells")]):
        y = top - index * 6.6
        picture.box(layer, left, y - 2.4, left + 4.8, y + 2.4)
        picture.text(text, label, left + 7, y, 3.4)

    picture.save(args.out, args.width, db.DBox(x0 - 2, y0 - 2, x1 + 60, y1 + 2))
    xs = [box[0] for box in changed] + [box[2] for box in changed]
    ys = [box[1] for box in changed] + [box[3] for box in changed]
    print(f"draw eco: {len(added)} added and {len(removed)} removed cells, within x {min(xs):.1f} to "
          f"{max(xs):.1f} um and y {min(ys):.1f} to {max(ys):.1f} um")


if __name__ == "__main__":
    main()
