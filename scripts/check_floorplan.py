#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# floorplan and scan targets of the specification, and the core fixed at RTL freeze
UTILIZATION_PCT = 54.0
CORE_SIZE_UM = (201.96, 134.73)
CLOCK_PIN_X_UM = 34.8
UTILIZATION_TOLERANCE_PCT = 1.0
HOLD_BAND_UM = 5.0
PINLESS_GAP_UM = 14.0
TRACE_CHANNEL_UM = 20.0
CHAIN_LENGTH_MAX = 400
FIFO_MACRO = "fakeregfile_64x64"
TRACE_MACRO = "fakeram_256x64"
# geometry is compared to the nearest 10 nm
SLACK_UM = 0.01

GROUPS = ("settings", "utilization", "keepouts", "pins", "macros", "chains", "layers")


# plain assignments of a make file, with $(NAME) expanded from earlier ones and the environment
def read_settings(path):
    raw = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            name, operator, value = match.groups()
            if operator == "?=" and name in os.environ:
                raw[name] = os.environ[name]
            elif operator != "?=" or name not in raw:
                raw[name] = value

    def expand(value, depth=0):
        if depth > 10:
            return value
        return re.sub(r"\$\(([A-Z_][A-Z0-9_]*)\)",
                      lambda match: expand(raw.get(match.group(1), os.environ.get(match.group(1), "")), depth + 1),
                      value)

    return {name: expand(value) for name, value in raw.items() if "$(call" not in value and "$(foreach" not in value}


def read_lefs(paths, wanted):
    sites, layers, masters = {}, [], {}
    for path in paths:
        lines = Path(path).read_text(errors="replace").splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    if lines[index].split()[:2] == ["TYPE", "ROUTING"] and name not in layers:
                        layers.append(name)
                    index += 1
            elif words[:1] == ["SITE"] and len(words) == 2:
                name = words[1]
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lines[index])
                    if size:
                        sites[name] = (float(size.group(1)), float(size.group(2)))
                    index += 1
            elif words[:1] == ["MACRO"] and len(words) == 2 and words[1] in wanted:
                name = words[1]
                master = {"size": None, "pins": {}}
                pin = None
                layer = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    words = lines[index].replace(";", " ").split()
                    if words[:1] == ["SIZE"] and pin is None:
                        master["size"] = (float(words[1]), float(words[3]))
                    elif words[:1] == ["PIN"]:
                        pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                        master["pins"][words[1]] = pin
                    elif words[:1] == ["DIRECTION"] and pin is not None:
                        pin["direction"] = words[1]
                    elif words[:1] == ["USE"] and pin is not None:
                        pin["use"] = words[1]
                    elif words[:1] == ["LAYER"] and pin is not None:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and pin is not None:
                        pin["rects"].append((layer, *map(float, words[1:5])))
                    elif words[:1] == ["OBS"]:
                        pin = None
                    index += 1
                masters[name] = master
            index += 1
    return sites, layers, masters


def sections(text):
    return {match.group(1): match.group(2) for match in
            re.finditer(r"^(\w+) \d+ ;\s*$(.*?)^END \1\b", text, re.M | re.S)}


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text(errors="replace")
    layout = {"pins": {}, "components": {}, "blockages": [], "nets": {}, "wire_layers": defaultdict(set),
              "special_layers": defaultdict(set), "rows": []}
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    layout["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, columns, lines, step_x, step_y = row.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(columns), int(lines),
                               int(step_x) / scale, int(step_y) / scale))
    parts = sections(text)

    for words in statements(parts.get("PINS", "")):
        pin = {"net": words[words.index("NET") + 1] if "NET" in words else words[0], "direction": "INPUT",
               "use": "SIGNAL", "layers": set(), "location": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        # a supply pin may come in several statements, one for each of its shapes
        name = words[0]
        if name in layout["pins"]:
            layout["pins"][name]["layers"] |= pin["layers"]
        else:
            layout["pins"][name] = pin

    for words in statements(parts.get("COMPONENTS", "")):
        name, master = plain(words[0]), words[1]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5], word)
        layout["components"][name] = (master, location)

    for words in statements(parts.get("BLOCKAGES", "")):
        if words[0] != "PLACEMENT":
            continue
        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        layout["blockages"].append(("+" in words and "SOFT" in words, tuple(numbers[-4:])))

    for words in statements(parts.get("NETS", "")):
        name = plain(words[0])
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            connections.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        layout["nets"][name] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and position + 1 < len(words):
                layout["wire_layers"][words[position + 1]].add(name)

    for words in statements(parts.get("SPECIALNETS", "")):
        for position, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and position + 1 < len(words):
                layout["special_layers"][plain(words[0])].add(words[position + 1])
    return layout


def placed_box(master, location):
    width, height = master["size"]
    x, y, orientation, _ = location
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(master, orientation):
    width, height = master["size"]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        for _, x0, y0, x1, y1 in pin["rects"]:
            distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
            edges.add(min(distances, key=distances.get))
    if len(edges) != 1 or orientation not in ("N", "FN", "S", "FS"):
        return None
    edge = edges.pop()
    mirror_x = {"west": "east", "east": "west"}
    mirror_y = {"south": "north", "north": "south"}
    if orientation in ("FN", "S"):
        edge = mirror_x.get(edge, edge)
    if orientation in ("FS", "S"):
        edge = mirror_y.get(edge, edge)
    return edge


def covers(outer, inner):
    return (outer[0] <= inner[0] + SLACK_UM and outer[1] <= inner[1] + SLACK_UM
            and outer[2] >= inner[2] - SLACK_UM and outer[3] >= inner[3] - SLACK_UM)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > SLACK_UM
            and min(first[3], second[3]) - max(first[1], second[1]) > SLACK_UM)


def core_box(layout, sites):
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in layout["rows"]:
        width, height = sites[site]
        boxes.append((x, y, x + max(columns - 1, 0) * step_x + width, y + max(lines - 1, 0) * step_y + height))
    if not boxes:
        sys.exit("check_floorplan: the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def band_of(box, edge, depth):
    x0, y0, x1, y1 = box
    return {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
            "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[edge]


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def area(box):
    return max(box[2] - box[0], 0.0) * max(box[3] - box[1], 0.0)


class Report:
    def __init__(self, pending=()):
        self.failed = 0
        self.open = 0
        self.pending = pending

    # a miss whose key stands in the list of open items is reported as open, not as a failure
    def item(self, group, name, passed, detail, key=None):
        if not passed and key in self.pending:
            self.open += 1
            print(f"OPEN  {group:<12} {name:<26} {detail}, listed as {key} in the open items")
            return
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {group:<12} {name:<26} {detail}")


def read_pending(path):
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def macros_of(layout, masters):
    found = {}
    for name, (master, location) in layout["components"].items():
        if master in masters and masters[master]["size"] and location and master in (FIFO_MACRO, TRACE_MACRO):
            found[name] = (master, placed_box(masters[master], location), pin_edge(masters[master], location[2]))
    return found


def check_settings(report, settings, limits):
    given = settings.get("CORE_SIZE", "").split()
    passed = len(given) == 2 and all(abs(float(value) - fixed) < 1e-6 for value, fixed in zip(given, CORE_SIZE_UM))
    report.item("settings", "CORE_SIZE", passed, f"{' '.join(given)} (fixed {CORE_SIZE_UM[0]:g} x {CORE_SIZE_UM[1]:g})")
    given = settings.get("CLOCK_PIN_X")
    passed = given is not None and abs(float(given) - CLOCK_PIN_X_UM) < 1e-6
    report.item("settings", "CLOCK_PIN_X", passed, f"{given} (fixed {CLOCK_PIN_X_UM:g})")
    wanted = {"MACRO_BAND": HOLD_BAND_UM, "PINLESS_GAP": PINLESS_GAP_UM, "TRACE_CHANNEL": TRACE_CHANNEL_UM}
    for name, value in wanted.items():
        given = settings.get(name)
        passed = given is not None and abs(float(given) - value) < 1e-6
        report.item("settings", name, passed, f"{given} (specification {value:g})")
    given = settings.get("SCAN_MAX_LENGTH")
    report.item("settings", "SCAN_MAX_LENGTH", given is not None and int(given) <= CHAIN_LENGTH_MAX,
                f"{given} (at most {CHAIN_LENGTH_MAX})")
    routing = limits.get("routing", {})
    for name, key in (("MAX_ROUTING_LAYER", "top_layer"), ("SUPPLY_PIN_LAYER", "top_supply_layer")):
        report.item("settings", name, settings.get(name) == routing.get(key),
                    f"{settings.get(name)} (limits {routing.get(key)})")


def check_utilization(report, layout, masters, sites, netlist):
    core = core_box(layout, sites)
    names = set()
    for line in Path(netlist).read_text(errors="replace").splitlines():
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            names.add(plain(match.group(2)))
    start, placed, macro_area, missing = 0.0, 0.0, 0.0, 0
    for name, (master, _) in layout["components"].items():
        size = masters.get(master, {}).get("size")
        if size is None:
            missing += 1
            continue
        if master in (FIFO_MACRO, TRACE_MACRO):
            macro_area += size[0] * size[1]
            continue
        placed += size[0] * size[1]
        if name in names:
            start += size[0] * size[1]
    if missing:
        report.item("utilization", "masters", False, f"{missing} instances of masters without a LEF size")
    core_area = area(core)
    at_start = 100.0 * (start + macro_area) / core_area
    report.item("utilization", "placement start", abs(at_start - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                f"{at_start:.2f}% of {core_area:.0f} um2 (target {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE_PCT:g})",
                key="start_utilization")
    print(f"info  utilization  placed                     {100.0 * (placed + macro_area) / core_area:.2f}% "
          f"with taps and the cells that placement added")


def check_keepouts(report, layout, masters, sites):
    core = core_box(layout, sites)
    macros = macros_of(layout, masters)
    hard = [box for soft, box in layout["blockages"] if not soft]
    soft = [box for soft, box in layout["blockages"] if soft]
    if not macros:
        report.item("keepouts", "macros", False, "no macro found in the DEF")
        return
    for name, (_, box, edge) in sorted(macros.items()):
        if edge is None:
            report.item("keepouts", name, False, "signal pins are not on one edge")
            continue
        band = clip(band_of(box, edge, HOLD_BAND_UM), core)
        passed = area(band) > 0 and any(covers(blockage, band) for blockage in soft + hard)
        report.item("keepouts", f"band {name}", passed, f"{HOLD_BAND_UM:g} um on the {edge} edge")

    # narrow gaps without pins are blocked, and channels with pins are not
    boxes = {name: (box, edge) for name, (_, box, edge) in macros.items()}
    gaps = []
    for first, (first_box, first_edge) in boxes.items():
        for second, (second_box, second_edge) in boxes.items():
            low_y, high_y = max(first_box[1], second_box[1]), min(first_box[3], second_box[3])
            low_x, high_x = max(first_box[0], second_box[0]), min(first_box[2], second_box[2])
            if first != second and second_box[0] > first_box[2] - SLACK_UM and high_y - low_y > SLACK_UM:
                gaps.append((first, second, (first_box[2], low_y, second_box[0], high_y),
                             second_box[0] - first_box[2], first_edge == "east" or second_edge == "west"))
            if first != second and second_box[1] > first_box[3] - SLACK_UM and high_x - low_x > SLACK_UM:
                gaps.append((first, second, (low_x, first_box[3], high_x, second_box[1]),
                             second_box[1] - first_box[3], first_edge == "north" or second_edge == "south"))
        # rows cut short beside a macro get no taps
        x0, y0, x1, y1 = first_box
        gaps.append((first, "the core edge", (core[0], y0, x0, y1), x0 - core[0], first_edge == "west"))
        gaps.append((first, "the core edge", (x1, y0, core[2], y1), core[2] - x1, first_edge == "east"))
    for first, second, gap, across, has_pins in gaps:
        if across <= SLACK_UM or any(overlap(gap, box) for box, _ in boxes.values()):
            continue
        blocked = any(overlap(blockage, gap) for blockage in hard)
        if has_pins and across <= TRACE_CHANNEL_UM + 1.0:
            report.item("keepouts", f"channel {first}", not blocked, f"{across:.2f} um to {second} holds pins, no hard blockage")
        elif not has_pins and across < PINLESS_GAP_UM:
            filled = any(covers(blockage, gap) for blockage in hard)
            report.item("keepouts", f"gap {first}", filled, f"{across:.2f} um to {second}, hard blockage")


def first_number(name):
    match = re.search(r"(\d+)", name)
    return int(match.group(1)) if match else None


def check_pins(report, layout):
    x0, y0, x1, y1 = layout["die"]
    sides = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            report.item("pins", name, False, "not placed")
            continue
        x, y = pin["location"]
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        sides[name] = side if distances[side] < 0.5 else "inside"

    groups = {"west": [], "east": [], "south": [], "north": []}
    for name in sides:
        if re.match(r"(lane\d+_|rclk\d+$|rst_lane\d+_n$)", name):
            groups["west"].append(name)
        elif re.match(r"(down_|up_)", name):
            groups["east"].append(name)
        elif name == "clk_core":
            groups["north"].append(name)
        else:
            groups["south"].append(name)
    for side, names in groups.items():
        wrong = sorted(name for name in names if sides[name] != side)
        report.item("pins", f"{side} edge", bool(names) and not wrong,
                    f"{len(names)} pins" + (f", off it: {' '.join(wrong[:6])}" if wrong else ""))

    # lane 0 at the north, and down above up
    spans = defaultdict(list)
    for name in groups["west"]:
        spans[first_number(name)].append(layout["pins"][name]["location"][1])
    order = sorted(spans)
    ordered = all(min(spans[upper]) > max(spans[lower]) for upper, lower in zip(order, order[1:]))
    report.item("pins", "lane order", len(order) == 4 and ordered, f"lanes {order} north to south")
    down = [layout["pins"][name]["location"][1] for name in groups["east"] if name.startswith("down_")]
    up = [layout["pins"][name]["location"][1] for name in groups["east"] if name.startswith("up_")]
    report.item("pins", "direction order", bool(down and up) and min(down) > max(up), "down north of up")
    clock = layout["pins"].get("clk_core", {}).get("location")
    report.item("pins", "clk_core corner", clock is not None and clock[0] < (x0 + x1) / 2, "north edge, west half")


def check_macros(report, layout, masters):
    macros = macros_of(layout, masters)
    fifos = {name: value for name, value in macros.items() if value[0] == FIFO_MACRO}
    traces = {name: value for name, value in macros.items() if value[0] == TRACE_MACRO}
    for name, (_, _, edge) in sorted(fifos.items()):
        report.item("macros", name, edge == "east", f"pins face {edge} (east)")
    lanes = sorted(fifos, key=first_number)
    tops = [fifos[name][1][3] for name in lanes]
    report.item("macros", "fifo lane order", len(lanes) == 4 and tops == sorted(tops, reverse=True),
                f"{' '.join(lanes)} north to south")

    for name, (_, box, edge) in sorted(traces.items()):
        facing = None
        for other, (_, other_box, other_edge) in traces.items():
            if other == name:
                continue
            if edge == "east" and other_edge == "west" and other_box[0] > box[2]:
                gap = other_box[0] - box[2]
            elif edge == "west" and other_edge == "east" and other_box[2] < box[0]:
                gap = box[0] - other_box[2]
            else:
                continue
            if facing is None or gap < facing[1]:
                facing = (other, gap)
        passed = facing is not None and abs(facing[1] - TRACE_CHANNEL_UM) <= 0.1
        detail = f"pins face {facing[0]} across {facing[1]:.2f} um" if facing else f"pins face {edge}, no partner"
        report.item("macros", name, passed, detail + f" (channel {TRACE_CHANNEL_UM:g})")
    if len(fifos) != 4 or len(traces) != 4:
        report.item("macros", "count", False, f"{len(fifos)} FIFO and {len(traces)} trace macros (4 each)")


def read_taken(path):
    if path is None:
        return ()
    return [line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")]


def check_chains(report, layout, masters, chain_map, clock_pins, excluded, taken=()):
    instances = {name: master for name, (master, _) in layout["components"].items()}
    ports = {name: pin for name, pin in layout["pins"].items()}
    drivers, loads = {}, defaultdict(list)
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            net_of[instance, pin] = net
            if instance == "PIN":
                drives = ports.get(pin, {}).get("direction") != "OUTPUT"
            else:
                master = masters.get(instances.get(instance))
                drives = bool(master) and master["pins"].get(pin, {}).get("direction") == "OUTPUT"
            if drives:
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def signal_pins(instance, direction):
        master = masters[instances[instance]]
        return [pin for pin, value in master["pins"].items()
                if value["direction"] == direction and value["use"] in ("SIGNAL", "CLOCK")]

    # the input that passes the one output on, for buffers, inverters and clock gates
    def through(instance):
        master = masters.get(instances.get(instance))
        if master is None:
            return None
        inputs = signal_pins(instance, "INPUT")
        if len(signal_pins(instance, "OUTPUT")) != 1:
            return None
        if len(inputs) == 1:
            return inputs[0]
        if "CLK" in inputs and instances[instance].startswith("ICG"):
            return "CLK"
        return None

    # scan inputs and scan outputs that a net reaches through buffers and inverters
    def ends(net):
        found, seen, pending = [], set(), [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif through(instance) == pin:
                    output = signal_pins(instance, "OUTPUT")[0]
                    if (instance, output) in net_of:
                        pending.append(net_of[instance, output])
        return found

    def source(net, depth=0):
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        if f"{instance}/{pin}" in clock_pins:
            return clock_pins[f"{instance}/{pin}"]
        passed = through(instance)
        if passed and (instance, passed) in net_of:
            return source(net_of[instance, passed], depth + 1)
        return None

    # spare flops stay off the chains with SI and SE tied low until an ECO takes one
    spares = {name for name in instances if name.startswith("spare_")}
    scan_flops = {name for name, master in instances.items()
                  if master in masters and {"SI", "SE"} <= masters[master]["pins"].keys()} - spares
    if not scan_flops:
        report.item("chains", "scan flops", False, "no instance has a scan input")
        return

    chains = {}
    broken = []
    for port in sorted((name for name in ports if re.fullmatch(r"scan_in\[\d+\]", name)), key=first_number):
        index = first_number(port)
        net = ports[port]["net"]
        members = []
        current = ends(net) if net in loads else []
        while len(current) == 1 and current[0][0] != "PIN" and current[0][0] not in members:
            instance = current[0][0]
            members.append(instance)
            output = next((pin for pin in ("QN", "Q") if (instance, pin) in net_of), None)
            current = ends(net_of[instance, output]) if output else []
        if not members and not current:
            continue
        if len(current) != 1 or current[0][0] != "PIN":
            broken.append(f"{port} after {len(members)} flops")
            continue
        chains[index] = (members, current[0][1])

    report.item("chains", "stitched", bool(chains) and not broken,
                f"{len(chains)} chains" + (f", broken: {'; '.join(broken[:4])}" if broken else ""))
    lengths = [len(members) for members, _ in chains.values()]
    if lengths:
        report.item("chains", "length", max(lengths) <= CHAIN_LENGTH_MAX,
                    f"{min(lengths)} to {max(lengths)} flops (at most {CHAIN_LENGTH_MAX})")
    ends_right = [f"scan_in[{index}] to {end}" for index, (_, end) in chains.items() if first_number(end) != index]
    report.item("chains", "outputs", not ends_right, "each chain ends at its own scan_out"
                + (f", not: {' '.join(ends_right[:4])}" if ends_right else ""))

    on_chains = defaultdict(int)
    for members, _ in chains.values():
        for member in members:
            on_chains[member] += 1
    off = sorted(scan_flops - on_chains.keys())
    twice = sorted(name for name, count in on_chains.items() if count > 1)
    report.item("chains", "coverage", not off and not twice,
                f"{len(on_chains)} of {len(scan_flops)} scan flops"
                + (f", off every chain: {' '.join(off[:3])}" if off else "")
                + (f", on two: {' '.join(twice[:3])}" if twice else ""))
    barred = sorted(name for name in on_chains if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded))
    report.item("chains", "exclusions", not barred, "no excluded register on a chain"
                + (f", but: {' '.join(barred[:3])}" if barred else ""))

    # each chain on one clock, the one that the constraints give it
    mixed, unlike = [], []
    for index, (members, _) in sorted(chains.items()):
        clocks = {source(net_of.get((member, "CLK"))) for member in members}
        if len(clocks) != 1:
            mixed.append(f"{index}: {' '.join(sorted(str(clock) for clock in clocks))}")
        elif chain_map is not None and chain_map.get(index) not in clocks:
            unlike.append(f"{index}: {clocks.pop()} (constraints {chain_map.get(index)})")
    report.item("chains", "one clock", not mixed, "each chain on one clock" + (f", not: {'; '.join(mixed[:4])}" if mixed else ""))
    if chain_map is not None:
        report.item("chains", "constraints", not unlike,
                    "clocks as in the scan chain map" + (f", not: {'; '.join(unlike[:4])}" if unlike else ""))

    # A spare flop that an ECO takes stays off the chains with its scan inputs on its cluster's tie-low net.
    if taken:
        flops = [name for name in taken if name in instances and "SI" in masters.get(instances[name], {}).get("pins", {})]
        loose = [f"{name}/{pin}" for name in flops for pin in ("SI", "SE")
                 if not re.fullmatch(r"spare_\d+_low", str(net_of.get((name, pin))))]
        report.item("chains", "taken spare flops", not loose,
                    f"{len(flops) * 2 - len(loose)} of {len(flops) * 2} scan pins of {len(flops)} taken spare flops tied low"
                    + (f", not: {' '.join(loose[:3])}" if loose else ""))

    # the scan enable reaches every scan flop and clock gate
    enables = [name for name, master in instances.items()
               if master in masters and "SE" in masters[master]["pins"] and name not in spares]
    loose = [name for name in enables if source(net_of.get((name, "SE"))) != "scan_en"]
    report.item("chains", "scan enable", not loose, f"{len(enables) - len(loose)} of {len(enables)} SE pins from scan_en"
                + (f", not: {' '.join(loose[:3])}" if loose else ""))


def check_layers(report, layout, layers, limits, settings):
    routing = limits.get("routing", {})
    top, supply = routing.get("top_layer"), routing.get("top_supply_layer")
    if top not in layers or supply not in layers:
        report.item("layers", "limits", False, f"{top} or {supply} is no routing layer")
        return
    above = set(layers[layers.index(top) + 1:])
    high_pins = sorted(name for name, pin in layout["pins"].items()
                       if pin["use"] not in ("POWER", "GROUND") and pin["layers"] & above)
    report.item("layers", "signal pins", not high_pins, f"at or below {top}" + (f", not: {' '.join(high_pins[:4])}" if high_pins else ""))
    high_wires = sorted(set().union(*(layout["wire_layers"][layer] for layer in above if layer in layout["wire_layers"])))
    report.item("layers", "signal wires", not high_wires, f"at or below {top}" + (f", not: {' '.join(high_wires[:4])}" if high_wires else ""))
    supplies = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    kinds = {pin["use"] for pin in supplies.values()}
    wrong = sorted(name for name, pin in supplies.items() if pin["layers"] != {supply})
    report.item("layers", "supply pins", kinds == {"POWER", "GROUND"} and not wrong,
                f"{' '.join(sorted(supplies))} on {supply}" + (f", not: {' '.join(wrong)}" if wrong else ""))
    meshes = settings.get("MESH_LAYERS", "").split()
    reached = all(supply in layout["special_layers"].get(name, set()) for name in supplies)
    report.item("layers", "grid", bool(supplies) and reached and supply in meshes,
                f"supply straps on {supply} (mesh {' '.join(meshes)})")


def read_chain_map(path):
    text = Path(path).read_text()
    body = re.search(r"set\s+scan_chains\s+\{(.*?)\}", text, re.S)
    if not body:
        sys.exit(f"check_floorplan: no scan_chains list in {path}")
    words = body.group(1).split()
    chain_map, index = {}, 0
    for clock, count in zip(words[0::2], words[1::2]):
        for _ in range(int(count)):
            chain_map[index] = clock
            index += 1
    return chain_map


def read_clock_pins(path):
    pins = {}
    for name, pin in re.findall(r"create_generated_clock\s+-name\s+(\S+).*?\[get_pins\s+(\S+?)\]", Path(path).read_text()):
        pins[pin] = name
    return pins


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout and its settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--limits", default="signoff/falsterbo_lea.limits.toml")
    parser.add_argument("--netlist", help="synthesized netlist, whose cells are those at placement start")
    parser.add_argument("--chain-map", default="constraints/scan_chains.tcl")
    parser.add_argument("--constraints", default="constraints/common.sdc")
    parser.add_argument("--lef-dir", help="default: the lef folder of PLATFORM_DIR")
    parser.add_argument("--only", nargs="+", choices=GROUPS, default=list(GROUPS))
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--taken-spares", help="list of the spares that an ECO took")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    layout = read_def(args.layout)
    lef_dir = args.lef_dir or str(Path(settings.get("PLATFORM_DIR", "")) / "lef")
    wanted = {master for master, _ in layout["components"].values()}
    lefs = sorted(Path(lef_dir).glob("*.lef"))
    if not lefs:
        sys.exit(f"check_floorplan: no LEF in {lef_dir}")
    sites, layers, masters = read_lefs(lefs, wanted)

    report = Report(read_pending(args.pending))
    if "settings" in args.only:
        check_settings(report, settings, limits)
    if "utilization" in args.only:
        if args.netlist:
            check_utilization(report, layout, masters, sites, args.netlist)
        else:
            report.item("utilization", "placement start", False, "no synthesized netlist given (--netlist)")
    if "keepouts" in args.only:
        check_keepouts(report, layout, masters, sites)
    if "pins" in args.only:
        check_pins(report, layout)
    if "macros" in args.only:
        check_macros(report, layout, masters)
    if "chains" in args.only:
        excluded = settings.get("SCAN_EXCLUDE", "").split()
        chain_map = read_chain_map(args.chain_map) if args.chain_map else None
        check_chains(report, layout, masters, chain_map, read_clock_pins(args.constraints), excluded,
                     read_taken(args.taken_spares))
    if "layers" in args.only:
        check_layers(report, layout, layers, limits, settings)

    if report.failed:
        print(f"check_floorplan: FAIL, {report.failed} items")
        sys.exit(1)
    if report.open:
        print(f"check_floorplan: PASS but for {report.open} open items")
        return
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
