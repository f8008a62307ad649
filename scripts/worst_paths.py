#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# setup at the slow corner, hold at the fast one
CHECKS = [("max", "SS", "setup"), ("min", "FF", "hold")]


def cannot_run(message):
    print(f"worst paths: cannot run: {message}")
    sys.exit(2)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def port_group(name):
    for pattern, group in ((r"rst_\w+_n$", "reset"), (r"lane\d", "lane inputs"), (r"scan_", "scan ports"),
                           (r"s_axi_", "AXI ports"), (r"(down_|up_|ctl_phase)", "east ports and ctl_phase")):
        if re.match(pattern, name):
            return group
    return "other ports"


def category(start, end, clocks):
    start_inst = instance(start)
    end_inst = instance(end)
    if start_inst is None:
        group = port_group(start)
        return "resets to their synchronizers" if group == "reset" else f"inputs: {group}"
    if end_inst is None:
        return f"outputs: {port_group(end)}"
    if end_inst.startswith("u_gate_"):
        return "regional gate enables"
    for name in (end_inst, start_inst):
        if name.endswith("u_macro"):
            return "FIFO macro pins" if ".u_fifo." in name else "trace macro pins"
    launch = clocks.get(start_inst, "?")
    capture = clocks.get(end_inst, "?")
    return f"{launch} to {capture}"


def read_table(path, side):
    if not path.is_file():
        cannot_run(f"no file {path}")
    clocks = {}
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) >= 3:
            clocks[instance(fields[2])] = fields[1]
        elif fields[0] == "slack" and len(fields) >= 7 and fields[1] == side:
            rows.append((float(fields[4]) * 1000.0, fields[2], fields[6], fields[5]))
    if not rows:
        cannot_run(f"{path} holds no {side} slack")
    return clocks, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="timing folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift"])
    args = parser.parse_args()

    for mode in args.modes:
        for side, corner, check in CHECKS:
            clocks, rows = read_table(args.timing / mode / corner / "sta.tsv", side)
            worst = {}
            for slack, role, start, end in rows:
                key = category(start, end, clocks)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, role, start, end)
            print(f"\n{mode}, {check} at {corner}, {len(rows)} endpoints")
            print(f"{'group':<34} {'slack_ps':>9}  {'check':<9} startpoint -> endpoint")
            for key, (slack, role, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
                print(f"{key:<34} {slack:9.1f}  {role:<9} {start} -> {end}")


if __name__ == "__main__":
    main()
