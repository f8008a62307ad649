#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Report, check_pins  # noqa: E402


def cannot_run(message):
    print(f"check views: FAIL cannot run: {message}")
    sys.exit(2)


def read_abstract(path, design):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.S | re.M)
    if not match:
        cannot_run(f"{path} holds no MACRO {design}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        cannot_run(f"{path}: MACRO {design} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        layers = set()
        boxes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                layers.add(layer)
                boxes.append(tuple(float(value) for value in words[1:5]))
        location = None
        if boxes:
            x0, y0, x1, y1 = boxes[0]
            location = ((x0 + x1) / 2, (y0 + y1) / 2)
        pins[name.replace("\\", "")] = {"use": use.group(1) if use else "SIGNAL", "location": location,
                                         "layers": layers}
    return (float(size.group(1)), float(size.group(2))), pins


def die_goal(limits):
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return goal.get("min"), goal.get("max")
    cannot_run("the limits hold no die_area_um2 goal")


def empty_cells(gds, names):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    found = {}
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            found[name] = None
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        found[name] = (shapes, cell.child_instances(), len(list(cell.each_parent_inst())))
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold the abstract and the GDS to the outline, pin sides and supply layer.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--design", default="falsterbo_lea")
    parser.add_argument("--limits", default="signoff/falsterbo_lea.limits.toml")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that the GDS must hold without shapes")
    parser.add_argument("--sdc", nargs="*", default=[], help="delivered constraints, which must stand alone")
    args = parser.parse_args()

    for path in [args.lef, args.limits] + ([args.gds] if args.gds else []):
        if not Path(path).is_file():
            cannot_run(f"no file {path}")
    low, high = die_goal(tomllib.loads(Path(args.limits).read_text()))
    (width, height), pins = read_abstract(args.lef, args.design)

    report = Report()
    area = width * height
    report.item("outline", "die area", (low is None or area >= low) and (high is None or area <= high),
                f"{width} x {height} um = {area:.1f} um2, goal {low} to {high}")

    check_pins(report, {"die": (0.0, 0.0, width, height), "pins": pins})

    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    report.item("supply", "pins", sorted(supplies) == ["VDD", "VSS"], " ".join(sorted(supplies)) or "none")
    for name, pin in sorted(supplies.items()):
        report.item("supply", f"{name} layer", pin["layers"] == {args.supply_layer},
                    " ".join(sorted(pin["layers"])) or "no shapes")

    if args.empty and not args.gds:
        cannot_run("--empty needs --gds")
    if args.gds:
        for name, found in empty_cells(args.gds, args.empty).items():
            if found is None:
                report.item("gds", f"{name}", False, "cell not in the GDS")
                continue
            shapes, children, placements = found
            report.item("gds", f"{name}", shapes == 0 and children == 0 and placements > 0,
                        f"{shapes} shapes, {children} child cells, placed {placements} times")

    # a delivered SDC reads nothing else and calls no port-delay procedure
    for path in args.sdc:
        if not Path(path).is_file():
            report.item("sdc", Path(path).name, False, "missing")
            continue
        text = Path(path).read_text()
        outside = re.findall(r"^\s*(source|package require)\b.*$|at_mean_arrival|mean_clock_arrival", text, re.M)
        clocks = len(re.findall(r"^\s*create_(generated_)?clock\b", text, re.M))
        report.item("sdc", Path(path).name, not outside and clocks > 0,
                    f"{clocks} clocks" + (f", reads outside itself: {outside[0] or 'port-delay procedure'}" if outside else ""))

    verdict = "PASS" if report.failed == 0 else f"FAIL {report.failed} items"
    print(f"check views: {verdict}")
    sys.exit(0 if report.failed == 0 else 1)


if __name__ == "__main__":
    main()
