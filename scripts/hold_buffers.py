#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_sizes import ORDER as UNIT_ORDER

KIND_NAMES = {
    "scan": "scan inputs",
    "data": "data inputs",
    "sram": "SRAM inputs",
    "enable": "clock gate enables",
    "port": "output ports",
}
CAUSES = [
    ("leaf", "Scan link within one leaf net"),
    ("gate", "Scan link within one local gate, across its leaves"),
    ("tree", "Scan link between leaves of the tree"),
    ("groups", "Scan link between local gate groups, or a group and the tree"),
    ("port", "Scan link from a scan input port"),
    ("constant", "Scan input tied off"),
    ("logic", "Scan input behind logic"),
    ("both", "Scan link and functional path"),
    ("functional", "Functional path"),
]
WITHIN = ("leaf", "gate")
BETWEEN = ("tree", "groups")
CLASSES = [("functional", "Functional"), ("scan", "Scan inputs only"), ("both", "Both")]
ARRIVAL_BINS = [-10, -5, -2, 0, 2, 5, 10]

BUFFER_COLUMNS = ["instance", "slack_ps", "delay_ps", "endpoints", "later"]
ENDPOINT_COLUMNS = ["pin", "kind", "clock", "slack_ps", "holds"]
LINK_COLUMNS = ["pin", "launch", "launch_kind", "launch_leaf", "launch_local", "launch_regional", "capture_leaf",
                "capture_local", "capture_regional", "distance_um", "skew_ps", "slack_ps", "holds",
                "launch_arrival_ps", "capture_arrival_ps"]


class Failure(Exception):
    pass


def read_table(path, columns):
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in columns if name not in (reader.fieldnames or [])]
        if missing:
            raise Failure(f"{path} has no column {missing[0]}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row or any(row[name] is None for name in columns):
            raise Failure(f"{path} line {number} is not a row of the table")
    return rows


def named_paths(specs, what):
    pairs = []
    for spec in specs or []:
        name, separator, path = spec.partition("=")
        if not separator or not name or not path:
            raise Failure(f"{what} {spec} is not NAME=PATH")
        pairs.append((name, path))
    return pairs


def plain(name):
    return name.replace("\\", "")


def count(value):
    return f"{value:,}" if isinstance(value, int) else value


def table(header, rows):
    cells = [[str(count(cell)) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        line = "  ".join(cell.rjust(width) if column and re.fullmatch(r"[-0-9.,]+", cell) else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths)))
        lines.append(line.rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def listing(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def median(values, digits=1):
    return f"{statistics.median(values):.{digits}f}" if values else "-"


class Corner:
    def __init__(self, name, prefix, main):
        self.name = name
        self.buffers = {plain(row["instance"]): row for row in read_table(f"{prefix}.buffers.tsv", BUFFER_COLUMNS)}
        self.endpoints = {row["pin"]: row for row in read_table(f"{prefix}.endpoints.tsv", ENDPOINT_COLUMNS)}
        self.links = {row["pin"]: row for row in read_table(f"{prefix}.links.tsv", LINK_COLUMNS)}
        self.slack = {}
        self.delay = {}
        for name, row in self.buffers.items():
            try:
                self.slack[name] = float(row["slack_ps"])
                self.delay[name] = float(row["delay_ps"])
            except ValueError:
                raise Failure(f"{name} has no slack or delay at {self.name}")
            for pin in row["endpoints"].split():
                endpoint = self.endpoints.get(pin)
                if endpoint is None:
                    raise Failure(f"{pin}, an endpoint of {name}, is not in the endpoints of {self.name}")
                if endpoint["slack_ps"] == "-":
                    raise Failure(f"{pin}, an endpoint of {name}, has no hold path at {self.name}")
            if not row["endpoints"].split():
                raise Failure(f"{name} feeds no register, macro or port at {self.name}")
        if main and not self.links:
            raise Failure(f"{prefix}.links.tsv lists no scan input")

    def without_holds(self, pin):
        endpoint = self.endpoints[pin]
        delays = [float(item.rsplit(":", 1)[1]) for item in endpoint["holds"].split()]
        return float(endpoint["slack_ps"]) - sum(delays)

    def arrival_difference(self, link):
        return float(link["capture_arrival_ps"]) - float(link["launch_arrival_ps"])


def link_cause(link):
    if link["launch_kind"] != "register":
        return link["launch_kind"]
    if link["launch_leaf"] == link["capture_leaf"]:
        return "leaf"
    if link["launch_local"] != "none" and link["launch_local"] == link["capture_local"]:
        return "gate"
    if link["launch_local"] == "none" and link["capture_local"] == "none":
        return "tree"
    return "groups"


def kinds_label(kinds):
    text = listing([KIND_NAMES.get(kind, kind.replace("other:", "") + " pins") for kind in sorted(kinds)])
    return text[0].upper() + text[1:] + (" only" if len(kinds) == 1 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=CELLS, the hold cells of a stage database, in the order of the flow")
    parser.add_argument("--log", action="append", help="NAME=LOG, the log of a stage's repair")
    parser.add_argument("--log-pattern", help="message of a repair with the count of hold buffers it inserted")
    parser.add_argument("--timing", action="append", required=True,
                        help="CORNER=PREFIX, the tables of the final layout at a corner, the main corner first")
    parser.add_argument("--units", required=True, help="unit map of the final layout")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair, in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        report = build(args)
    except Failure as failure:
        print(f"hold buffers: FAIL {failure}", file=sys.stderr)
        return 1
    Path(args.out).write_text(report)
    print(report)
    return 0


def build(args):
    stages = named_paths(args.stage, "stage")
    logs = dict(named_paths(args.log, "log"))
    corners = [Corner(name, prefix, index == 0) for index, (name, prefix) in enumerate(named_paths(args.timing, "timing"))]
    main_corner = corners[0]
    buffers = main_corner.buffers
    final_cells = {plain(row["instance"]): row["master"]
                   for row in read_table(f"{named_paths(args.timing, 'timing')[0][1]}.cells.tsv", ["instance", "master"])}
    if set(final_cells) != set(buffers):
        raise Failure("the hold cells of the final layout and its timing tables differ")
    for corner in corners[1:]:
        if set(corner.buffers) != set(buffers):
            raise Failure(f"the hold cells timed at {corner.name} differ from those at {main_corner.name}")
    if not buffers:
        raise Failure("the final layout has no hold cell")

    # stage of each hold cell, the first database that holds it
    stage_of = {}
    added = {}
    removed = {}
    stage_masters = {}
    for name, path in stages:
        cells = {plain(row["instance"]): row["master"] for row in read_table(path, ["instance", "master"])}
        new = [cell for cell in cells if cell not in stage_of]
        added[name] = new
        removed[name] = [cell for cell in new if cell not in final_cells]
        for cell in new:
            stage_of[cell] = name
        stage_masters[name] = Counter(final_cells[cell] for cell in new if cell in final_cells)
    unstaged = sorted(set(buffers) - set(stage_of))
    if unstaged:
        raise Failure(f"{len(unstaged)} hold cells of the final layout are in no stage database, the first {unstaged[0]}")

    # each stage's repair log must give the count that its database adds
    logged = {}
    for name, path in logs.items():
        if name not in added:
            raise Failure(f"log of {name}, which is not a stage")
        if not args.log_pattern:
            raise Failure("logs given without --log-pattern")
        if not Path(path).is_file():
            raise Failure(f"no file {path}")
        logged[name] = sum(int(match.group("count")) for match in re.finditer(args.log_pattern, Path(path).read_text()))
        if logged[name] != len(added[name]):
            raise Failure(f"the log of {name} gives {logged[name]} hold buffers, its database adds {len(added[name])}")

    # pins that each buffer feeds, and its class
    kinds_of = {}
    klass = {}
    for name, row in buffers.items():
        kinds = {main_corner.endpoints[pin]["kind"] for pin in row["endpoints"].split()}
        kinds_of[name] = frozenset(kinds)
        klass[name] = "scan" if kinds == {"scan"} else "functional" if "scan" not in kinds else "both"

    # unit of each buffer, from the unit map
    unit_labels = dict(UNIT_ORDER)
    unit_of = {}
    for row in read_table(args.units, ["instance", "unit"]):
        name = plain(row["instance"])
        if name in buffers:
            unit_of[name] = row["unit"]
    for name in buffers:
        if name not in unit_of:
            raise Failure(f"{name} is not in the unit map {args.units}")
        if unit_of[name] not in unit_labels:
            raise Failure(f"{name} has the unknown unit {unit_of[name]}")

    # scan links and the cause of each buffer
    links = main_corner.links
    cause_of = {}
    link_of = {}
    for name, row in buffers.items():
        if klass[name] != "scan":
            cause_of[name] = klass[name]
            continue
        pins = row["endpoints"].split()
        for pin in pins:
            if pin not in links:
                raise Failure(f"{pin}, a scan input behind {name}, is not among the chain links")
        pin = min(pins, key=lambda pin: float(main_corner.endpoints[pin]["slack_ps"]))
        link_of[name] = links[pin]
        cause_of[name] = link_cause(links[pin])

    out = []
    endpoints_fed = {pin for row in buffers.values() for pin in row["endpoints"].split()}
    worst = min(float(main_corner.endpoints[pin]["slack_ps"]) for pin in endpoints_fed)
    out.append("Hold buffers\n============\n")
    out.append(f"The final layout holds {len(buffers):,} hold buffers, cells named ``hold*`` as the repair names them. "
               f"They feed {len(endpoints_fed):,} endpoints through combinational cells. Timing is that of the "
               f"functional mode on the final extraction at {listing([corner.name for corner in corners])}, in which "
               f"the scan inputs have the hold checks of the shift mode. The worst hold slack of an endpoint behind "
               f"a hold buffer is {worst:.2f} ps at {main_corner.name}.\n")

    # by stage
    masters = sorted({master for counts in stage_masters.values() for master in counts})
    rows = []
    totals = Counter()
    for name, path in stages:
        new = [cell for cell in added[name] if cell in buffers]
        by_class = Counter(klass[cell] for cell in new)
        row = [name, len(added[name]), logged.get(name, "-"), len(removed[name])]
        row += [by_class[key] for key, label in CLASSES] + [stage_masters[name][master] for master in masters]
        rows.append(row)
        totals.update({"added": len(added[name]), "removed": len(removed[name]), **by_class,
                       **{master: stage_masters[name][master] for master in masters}})
    rows.append(["total", totals["added"], sum(logged.values()) if logged else "-", totals["removed"]]
                + [totals[key] for key, label in CLASSES] + [totals[master] for master in masters])
    out.append("By stage\n--------\n")
    out.append("A buffer belongs to the first stage database that holds it. The repair log column is the count "
               "that the stage's log gives.\n")
    out.append(table(["Stage", "Added", "Repair log", "Removed later"] + [label for key, label in CLASSES] + masters,
                     rows) + "\n")

    # by path and mode
    kinds_fed = Counter(main_corner.endpoints[pin]["kind"] for pin in endpoints_fed)
    out.append("By path and mode\n----------------\n")
    out.append(table(["Endpoints behind hold buffers", "Pins"],
                     [[KIND_NAMES.get(kind, kind)[0].upper() + KIND_NAMES.get(kind, kind)[1:], number]
                      for kind, number in sorted(kinds_fed.items(), key=lambda item: -item[1])]
                     + [["total", len(endpoints_fed)]]) + "\n")
    groups = Counter(kinds_of.values())
    mode = {"scan": "shift", "functional": "functional", "both": "both"}
    rows = []
    for kinds, number in sorted(groups.items(), key=lambda item: (-item[1], sorted(item[0]))):
        sample = next(name for name in buffers if kinds_of[name] == kinds)
        rows.append([kinds_label(kinds), mode[klass[sample]], number])
    rows.append(["total", "", len(buffers)])
    out.append("A buffer whose endpoints are all scan inputs serves the shift mode alone.\n")
    out.append(table(["Hold buffers feeding", "Mode", "Buffers"], rows) + "\n")

    # by unit
    rows = []
    for key, label in UNIT_ORDER:
        members = [name for name in buffers if unit_of[name] == key]
        if not members:
            continue
        by_class = Counter(klass[name] for name in members)
        rows.append([label] + [by_class[class_key] for class_key, class_label in CLASSES] + [len(members)])
    by_class = Counter(klass.values())
    rows.append(["total"] + [by_class[key] for key, label in CLASSES] + [len(buffers)])
    out.append("By unit\n-------\n")
    out.append("A buffer is counted in the unit that owns it in the unit map.\n")
    out.append(table(["Unit"] + [label for key, label in CLASSES] + ["Total"], rows) + "\n")

    # by capture clock
    clock_of = {}
    for name, row in buffers.items():
        clocks = {main_corner.endpoints[pin]["clock"] for pin in row["endpoints"].split()}
        clock_of[name] = clocks.pop() if len(clocks) == 1 else "several"
    rows = []
    for clock in sorted(set(clock_of.values())):
        members = [name for name in buffers if clock_of[name] == clock]
        by_class = Counter(klass[name] for name in members)
        rows.append([clock] + [by_class[key] for key, label in CLASSES] + [len(members)])
    out.append("By capture clock\n----------------\n")
    out.append(table(["Clock"] + [label for key, label in CLASSES] + ["Total"], rows) + "\n")

    # by cause
    link_cause_of = {pin: link_cause(link) for pin, link in links.items()}
    rows = []
    for key, label in CAUSES:
        members = [name for name in buffers if cause_of[name] == key]
        chained = [pin for pin, cause in link_cause_of.items() if cause == key]
        buffered = [pin for pin in chained if links[pin]["holds"].split()]
        if not members and not chained:
            continue
        lengths = [float(links[pin]["distance_um"]) for pin in buffered if links[pin]["distance_um"] != "-"]
        skews = [float(links[pin]["skew_ps"]) for pin in buffered if links[pin]["skew_ps"] != "-"]
        differences = [main_corner.arrival_difference(links[pin]) for pin in buffered
                       if links[pin]["launch_arrival_ps"] != "-"]
        later = [name for name in members if name in link_of and link_of[name]["launch_arrival_ps"] != "-"
                 and main_corner.arrival_difference(link_of[name]) > 0]
        if key in ("both", "functional"):
            rows.append([label, "-", "-", len(members), "-", "-", "-", "-"])
        else:
            rows.append([label, len(chained), len(buffered), len(members), len(later), median(lengths, 2),
                         median(differences), median(skews)])
    rows.append(["total", len(links), sum(1 for link in links.values() if link["holds"].split()), len(buffers),
                 "", "", "", ""])
    out.append("By cause\n--------\n")
    out.append(f"Each scan input is followed back through buffers and inverters to the register or port that launches "
               f"it. A leaf is the clock net at a register's clock pin, and a local gate group holds the registers "
               f"below one clock gate of synthesis. The arrival difference is the capture clock's arrival less the "
               f"launch clock's, both late and without derates at {main_corner.name}. The hold skew is what the hold "
               f"check takes: the capture clock late, less the common path credit, less the launch clock early, with "
               f"the derates. Medians are over the links with hold buffers, and a buffer that feeds scan inputs and "
               f"functional pins is counted as both.\n")
    out.append(table(["Cause", "Links", "With buffers", "Hold buffers", "Capture later", "Length (um)",
                      "Arrival diff. (ps)", "Hold skew (ps)"], rows) + "\n")

    # arrival differences of links between leaves
    edges = [float("-inf")] + ARRIVAL_BINS + [float("inf")]
    rows = []
    for low, high in zip(edges, edges[1:]):
        label = (f"under {high:g}" if low == float("-inf") else f"{low:g} or more" if high == float("inf")
                 else f"{low:g} to {high:g}")
        row = [label]
        for group in (WITHIN, BETWEEN):
            chosen = [pin for pin, link in links.items() if link_cause_of[pin] in group
                      and low <= main_corner.arrival_difference(link) < high]
            row += [len(chosen), sum(1 for pin in chosen if links[pin]["holds"].split()),
                    sum(1 for pin in chosen for name in links[pin]["holds"].split() if klass.get(name) == "scan")]
        rows.append(row)
    out.append("Arrival difference of the scan links\n------------------------------------\n")
    out.append(f"Capture clock arrival less launch clock arrival at {main_corner.name} in ps, for the links between "
               f"registers, within one leaf or local gate and between leaves or groups.\n")
    out.append(table(["Difference (ps)", "Within: links", "with buffers", "buffers",
                      "Between: links", "with buffers", "buffers"], rows) + "\n")

    # slack of each buffer's endpoints without the hold buffers on their worst paths
    ranges = [("below zero", float("-inf"), 0.0), (f"0 to {args.margin:g} ps", 0.0, args.margin),
              (f"{args.margin:g} ps or more", args.margin, float("inf"))]
    rows = []
    for label, low, high in ranges:
        chosen = [name for name, row in buffers.items()
                  if low <= min(main_corner.without_holds(pin) for pin in row["endpoints"].split()) < high]
        by_class = Counter(klass[name] for name in chosen)
        by_stage = Counter(stage_of[name] for name in chosen)
        rows.append([label] + [by_class[key] for key, class_label in CLASSES] + [by_stage[name] for name, path in stages]
                    + [len(chosen)])
    out.append("Slack without the hold buffers\n------------------------------\n")
    out.append(f"The delay of every hold buffer on an endpoint's worst hold path at {main_corner.name} is taken off "
               f"its slack, and a buffer is counted by the worst of its endpoints. Load and wire changes are left "
               f"out.\n")
    out.append(table(["Worst endpoint without them"] + [label for key, label in CLASSES]
                     + [name for name, path in stages] + ["Total"], rows) + "\n")

    out.append(estimates(args, corners, buffers, klass, stage_of, stages, links, link_cause_of))
    return "\n".join(out)


def estimates(args, corners, buffers, klass, stage_of, stages, links, link_cause_of):
    main_corner = corners[0]

    # hold buffers in series on one path, through combinational cells, share their slack
    related = defaultdict(set)
    for name, row in buffers.items():
        for later in row["later"].split():
            if later not in buffers:
                raise Failure(f"{later}, after {name}, is not a hold cell of the final layout")
            related[name].add(later)
            related[later].add(name)

    # Buffers go out shortest first while every path through them keeps the threshold at every corner. The
    # delay of a buffer that goes out is taken off every buffer in series with it.
    def greedy(candidates, threshold, penalty, extra=None):
        removed = set()
        for name in sorted(candidates, key=lambda name: (main_corner.delay[name], name)):
            room = [corner.slack[name] - penalty[corner.name][name] - corner.delay[name]
                    + (extra[corner.name].get(name, 0.0) if extra else 0.0) for corner in corners]
            if min(room) >= threshold:
                removed.add(name)
                for other in related[name]:
                    for corner in corners:
                        penalty[corner.name][other] += corner.delay[name]
        return removed

    def fresh(penalty=None):
        return {corner.name: defaultdict(float, penalty[corner.name] if penalty else {}) for corner in corners}

    # scan-only buffers on links between registers on different leaves, with their arrival differences
    cross = {}
    for name in buffers:
        if klass[name] != "scan":
            continue
        pins = buffers[name]["endpoints"].split()
        chosen = [links[pin] for pin in pins if link_cause_of[pin] in ("gate",) + BETWEEN]
        if chosen:
            cross[name] = chosen
    extra = {}
    for corner in corners:
        extra[corner.name] = {}
        for name, chosen in cross.items():
            differences = [corner.arrival_difference(corner.links[link["pin"]]) for link in chosen]
            extra[corner.name][name] = max(0.0, min(differences))
    later_capture = {name for name in cross if extra[main_corner.name][name] > 0}

    # joins between leaves on each chain, now and with every leaf's registers kept together
    following = {}
    starts = []
    for link in links.values():
        if link["launch_kind"] == "register":
            following[link["launch"]] = link
        elif link["launch_kind"] == "port":
            starts.append(link)
    joins_now = sum(1 for link in links.values() if link["launch_kind"] == "register"
                    and link["launch_leaf"] != link["capture_leaf"])
    joins_chain = 0
    leaves = set()
    seen = set()
    for link in starts:
        chain_leaves = []
        while link is not None:
            register = link["pin"].rsplit("/", 1)[0]
            if register in seen:
                raise Failure(f"the chains loop at {register}")
            seen.add(register)
            chain_leaves.append(link["capture_leaf"])
            link = following.get(register)
        joins_chain += len(set(chain_leaves)) - 1
        leaves.update(chain_leaves)
    chained = sum(1 for link in links.values() if link["launch_kind"] in ("register", "port"))
    if len(seen) != chained:
        raise Failure(f"{chained - len(seen):,} chain links are not reached from a scan input port")
    joins_leaf = max(0, len(leaves) - len(starts))

    def restitch(remaining, joins):
        on_cross = [name for name in remaining if name in cross]
        ordered = [link for link in links.values() if link_cause_of[link["pin"]] in ("gate",) + BETWEEN
                   and main_corner.arrival_difference(link) <= 0]
        on_ordered = sum(1 for link in ordered for name in link["holds"].split() if name in remaining and name in cross)
        rate = on_ordered / len(ordered) if ordered else 0.0
        return max(0, len(on_cross) - round(joins * rate)), rate

    within = [link for link in links.values() if link_cause_of[link["pin"]] == "leaf"]
    within_buffered = sum(1 for link in within if link["holds"].split())

    everything = list(buffers)
    first_stage = [name for name in everything if stage_of[name] == stages[0][0]]
    later_stages = [name for name in everything if stage_of[name] != stages[0][0]]
    alone = {
        "later": len(greedy(later_stages, args.margin, fresh())),
        "first": len(greedy(first_stage, args.margin, fresh())),
        "zero": len(greedy(everything, 0.0, fresh())),
        "arrival": len(greedy(later_capture, args.margin, fresh(), extra))
        - len(greedy(later_capture, args.margin, fresh())),
    }
    alone["chain"], chain_rate = restitch(set(everything), joins_chain)
    alone["leaf"] = restitch(set(everything), joins_leaf)[0]

    penalty = fresh()
    remaining = set(everything)
    step = {}
    for key, candidates, threshold in (("later", later_stages, args.margin), ("first", first_stage, args.margin),
                                       ("zero", everything, 0.0)):
        removed = greedy([name for name in candidates if name in remaining], threshold, penalty)
        step[key] = len(removed)
        remaining -= removed
    left = len(remaining)
    candidates = remaining & later_capture
    step["arrival"] = len(greedy(candidates, 0.0, fresh(penalty), extra)) - len(greedy(candidates, 0.0, fresh(penalty)))
    step["chain"], chain_step_rate = restitch(remaining, joins_chain)
    step["leaf"] = restitch(remaining, joins_leaf)[0]

    out = ["Estimates\n---------\n"]
    out.append(f"A buffer is taken out of the final layout when every path through it keeps the threshold at "
               f"{listing([corner.name for corner in corners])} without its delay and the delays of the buffers in "
               f"series with it that went out before. Buffers are tried shortest first, and loads and wires are left "
               f"as they are. Each row of the sequence works on what the rows above it left. The last three rows are "
               f"alternatives after the first three.\n")
    out.append(f"The second stitch is judged by its joins between leaves: {joins_now:,} today, {joins_chain:,} with "
               f"each leaf's registers together on today's chains, and {joins_leaf:,} with every leaf on one chain. "
               f"The {len(within):,} links within one leaf carry {within_buffered:,} hold buffers, so a join that goes "
               f"is taken to take its buffers with it. The joins that "
               f"stay are taken to carry as many scan-only buffers as today's joins whose capture clock arrives no "
               f"later than the launch clock, which ordering them by leaf arrival gives ({chain_rate:.2f} a join "
               f"today, {chain_step_rate:.2f} after the margins). The last row takes the arrival difference of "
               f"today's joins with a later capture clock off their hold checks. {len(later_capture):,} scan-only "
               f"buffers sit on such joins.\n")
    total = len(buffers)
    running = total
    rows = []
    for key, label, keeps in (("later", "No padding at global route and ECO", f"{args.margin:g}"),
                              ("first", "No padding past the margin after the tree", f"{args.margin:g}"),
                              ("zero", "Hold margin lowered to zero", "0")):
        running -= step[key]
        rows.append([label, keeps, alone[key], step[key], running])
    for key, label in (("chain", "Second stitch, leaves together on today's chains"),
                       ("leaf", "Second stitch, every leaf on one chain"),
                       ("arrival", "Joins ordered by leaf arrival alone")):
        rows.append([label, "-", alone[key], step[key], left - step[key]])
    out.append(table(["Fix", "Keeps (ps)", "Alone", "In sequence", "Left"], rows) + "\n")
    return "\n".join(out)


if __name__ == "__main__":
    sys.exit(main())
