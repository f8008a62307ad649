#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from netlist import ClockTrace, ParseError, read_liberty, read_verilog, under


def port_latencies(path):
    # mean insertion delay to the port registers, from the clock report of the same layout and corner
    means = {}
    table = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("port registers of each clock"):
            table = True
            continue
        fields = line.split()
        if table and len(fields) == 6 and fields[0] != "clock":
            means[fields[0]] = float(fields[4])
        elif table and not fields and means:
            break
    lanes = [means[name] for name in means if name.startswith("rclk")]
    if "clk_core" not in means or not lanes:
        raise ValueError(f"no port register table in {path}")
    return means["clk_core"] / 1000.0, sum(lanes) / len(lanes) / 1000.0


def sdf_counts(path):
    counts = {"cells": 0, "paths": 0}
    with open(path) as sdf:
        for line in sdf:
            word = line.lstrip()[:12]
            if word.startswith("(CELLTYPE "):
                counts["cells"] += 1
            elif word.startswith("(IOPATH "):
                counts["paths"] += 1
    return counts


class RegisterClocks:
    # clock of each register, traced up its clock pin in the netlist, read only once a check needs it
    def __init__(self, options):
        self.options = options
        self.tracer = None
        self.error = None
        self.clocks = {}

    def clock_of(self, name):
        if name in self.clocks:
            return self.clocks[name]
        if self.error:
            raise ParseError(self.error)
        if self.tracer is None:
            try:
                liberty = read_liberty(self.options.liberty)
                netlist = read_verilog(self.options.netlist)
                netlist.connect(liberty)
            except (OSError, ParseError) as error:
                self.error = str(error)
                raise
            self.tracer = ClockTrace(netlist, liberty)
        netlist = self.tracer.netlist
        clock = None
        instance = netlist.instances.get(name)
        if instance is not None:
            cell = self.tracer.liberty[instance.cell]
            pins = sorted(cell.clock_pins) if cell.kind != "gate" else [cell.gate_clock_pin]
            bit = netlist.pin_bit(name, pins[0]) if len(pins) == 1 and pins[0] else None
            if bit is not None:
                root, _, passed = self.tracer.trace(bit)
                clock = root
                for generated, source in self.options.generated:
                    if any(under(step, source) for step in passed + (root.removeprefix("register "),)):
                        clock = generated
        self.clocks[name] = clock
        return clock


def run_test(test, options, files, work):
    log = work / f"{test}.log"
    report = work / f"{test}_checks.tsv"
    report.unlink(missing_ok=True)
    command = options.simulator.format(files=files, top=options.top, scope=f"{options.top}.dut", sdf=Path(options.sdf).resolve(),
                                       delays=options.delays, report=report.resolve())
    command += f" +test={test} +core_latency_ns={options.core_latency:.4f}"
    command += f" +lane_latency_ns={options.lane_latency:.4f} +lane_input_ns={options.lane_input:.4f}"
    command += "".join(f" {plusarg}" for plusarg in options.plusargs)
    start = time.monotonic()
    with open(log, "w") as out:
        out.write(command + "\n")
        out.flush()
        try:
            status = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - start
    (work / f"{test}.status").write_text(f"{status} {seconds:.0f}\n")
    return test, status, seconds, log, report


def earlier_run(test, work):
    status, seconds = (work / f"{test}.status").read_text().split()
    return test, int(status) if status != "timeout" else status, float(seconds), work / f"{test}.log", \
        work / f"{test}_checks.tsv"


def judge(test, status, seconds, log, report, options, expected, clocks):
    faults = []
    text = log.read_text(errors="replace")
    verdict = [line for line in text.splitlines() if line.startswith("BENCH ")]
    annotated = re.search(options.annotated, text, re.M)
    if status == "timeout":
        faults.append(f"timed out after {options.timeout} s")
    elif status != 0:
        faults.append(f"simulator exit {status}")
    if not verdict:
        faults.append("no bench verdict")
    elif verdict[-1] != "BENCH PASS":
        faults.append(verdict[-1])
    found = {}
    if not annotated:
        faults.append("no annotation summary")
    else:
        found = {key: int(value) for key, value in annotated.groupdict().items()}
        totals = {key.removesuffix("_total"): count for key, count in found.items() if key.endswith("_total")}
        for key, count in {**totals, **expected}.items():
            if found.get(key) != count:
                faults.append(f"{found.get(key)} of {count} {key} annotated")

    # Timing checks may only fail at registers that take an asynchronous signal, and just after a reset
    # assertion, where a reset that leaves other domains running forgives only the registers of its own.
    # Before the first assertion the random start state is still settling, and the divided clock can make an
    # edge from it.
    assertions = [(port, float(time) * 1000.0)
                  for port, time in re.findall(r"^reset: (\S+) asserted at ([0-9.]+) ns", text, re.M)]
    windows = [(time, time + options.reset_window * 1000.0, port) for port, time in assertions]
    if assertions:
        windows.append((0.0, min(time for _, time in assertions), None))
    violations = 0
    after_reset = 0
    unexpected = {}
    if report.exists():
        with open(report) as rows:
            for row in csv.DictReader(rows, delimiter="\t"):
                violations += 1
                name = row["instance"].removeprefix(f"{options.top}.dut.")
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in options.asynchronous.split()):
                    continue
                at = float(row["t"])
                ports = {port for start, end, port in windows if start <= at <= end}
                if ports and (None in ports or any(port not in options.reset_domains for port in ports)):
                    after_reset += 1
                    continue
                clock = None
                if ports:
                    try:
                        clock = clocks.clock_of(name)
                    except (OSError, ParseError, KeyError, RecursionError) as error:
                        if not any(fault.startswith("cannot tell") for fault in faults):
                            faults.append(f"cannot tell the clock of {name}: {error}")
                    if any(clock in options.reset_domains[port] for port in ports):
                        after_reset += 1
                        continue
                note = f" after {', '.join(sorted(ports))} ({clock or 'clock unknown'})" if ports else ""
                unexpected.setdefault(name, []).append(f"{row['check']} at {row['t']} ps{note}")
    elif status == 0:
        faults.append("no timing check report")
    for name, checks in sorted(unexpected.items()):
        faults.append(f"timing check at {name}: {', '.join(checks[:3])}")

    errors = [line for line in text.splitlines() if " ERROR " in line][:options.show_errors]
    counts = ", ".join(f"{value} {key}" for key, value in found.items() if not key.endswith("_total"))
    head = f"{options.corner} {test}: {'PASS' if not faults else 'FAIL'} in {seconds:.0f} s, annotated {counts}, " \
           f"{violations} timing check violations ({after_reset} at the start or after {len(assertions)} reset " \
           f"assertions, {sum(len(checks) for checks in unexpected.values())} elsewhere)"
    return not faults, [head] + [f"  {fault}" for fault in faults] + [f"  {line}" for line in errors]


def main():
    parser = argparse.ArgumentParser(description="Run the top-level testbench on the final netlist with an SDF.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--delays", required=True, choices=["min", "typ", "max"])
    parser.add_argument("--clock-report", required=True, help="clock report of the layout at the corner")
    parser.add_argument("--lane-input", type=float, required=True, help="lane data after the lane clock, ns")
    parser.add_argument("--cells", required=True, help="cell models written for the netlist")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--top", default="falsterbo_lea_tb", help="the testbench's top module, whose dut instance is timed")
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top}, {scope}, {sdf}, {delays} and {report}")
    parser.add_argument("--annotated", required=True,
                        help="pattern of the simulator's annotation summary, with groups cells and paths, and NAME "
                             "and NAME_total for other counts that must be whole")
    parser.add_argument("--asynchronous", required=True,
                        help="register name patterns, separated by spaces, whose timing checks may fail")
    parser.add_argument("--reset-window", type=float, required=True,
                        help="ns after a reset assertion in which any timing check may fail")
    parser.add_argument("--reset-domains", nargs="*", default=[],
                        help="PORT=CLOCK,...: within the window of this reset port only registers of these clocks "
                             "may fail; the window of any other port forgives every register")
    parser.add_argument("--generated", nargs="*", default=[],
                        help="CLOCK=INSTANCE: registers whose clock passes this instance are on CLOCK")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files of the netlist's cells, to trace clocks")
    parser.add_argument("--plusargs", nargs="*", default=[], help="more plusargs for every test")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--show-errors", type=int, default=5)
    parser.add_argument("--work", required=True)
    parser.add_argument("--judge-only", action="store_true", help="judge the logs of an earlier run again")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        options.reset_domains = {port: set(names.split(",")) for port, names in
                                 (entry.split("=", 1) for entry in options.reset_domains)}
        options.generated = [tuple(entry.split("=", 1)) for entry in options.generated]
        if options.reset_domains and not options.liberty:
            raise ValueError("--reset-domains needs --liberty to trace the clocks")
        options.core_latency, options.lane_latency = port_latencies(options.clock_report)
        expected = sdf_counts(options.sdf)
    except (OSError, ValueError) as error:
        print(f"timing sim {options.corner}: FAIL cannot run: {error}")
        return 2
    files = work / "files.f"
    sources = [options.cells] + options.models + [options.netlist] + options.bench
    files.write_text("".join(f"{Path(path).resolve()}\n" for path in sources))
    print(f"timing sim {options.corner}: {options.delays} delays, {expected['cells']} cells and {expected['paths']} paths "
          f"in the SDF; clock ports lead by {options.core_latency:.4f} ns (clk_core) "
          f"and {options.lane_latency:.4f} ns (lanes), lane data {options.lane_input:.3f} ns after their clock")
    sys.stdout.flush()

    if options.judge_only:
        runs = [earlier_run(test, work) for test in options.tests]
    else:
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            runs = list(pool.map(lambda test: run_test(test, options, files, work), options.tests))
    passed = True
    lines = []
    clocks = RegisterClocks(options)
    for run in runs:
        ok, text = judge(*run, options, expected, clocks)
        passed &= ok
        lines.extend(text)
    lines.append(f"timing sim {options.corner}: {'PASS' if passed else 'FAIL'}")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
