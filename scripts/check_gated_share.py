#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from netlist import ClockTrace, ParseError, read_liberty, read_verilog, under

# the specification's floor for clk_core flops behind the regional gates
SHARE_MIN_PCT = 85.0
GATES = ("u_gate_lane0", "u_gate_lane1", "u_gate_lane2", "u_gate_lane3", "u_gate_down", "u_gate_up", "u_gate_cnt")


def main():
    parser = argparse.ArgumentParser(description="Share of clk_core flops that sit behind a regional clock gate.")
    parser.add_argument("netlist", help="gate-level Verilog, flat")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro in the netlist")
    parser.add_argument("--top", help="top module, if the file holds more than one")
    parser.add_argument("--clock", default="clk_core", help="clock port")
    parser.add_argument("--divider", default="u_clk_div", help="instance whose clock output is another domain")
    parser.add_argument("--gates", nargs="+", default=list(GATES), help="regional gate instances")
    parser.add_argument("--min", type=float, default=SHARE_MIN_PCT, help="floor in percent")
    parser.add_argument("--report", help="write the table here as well")
    options = parser.parse_args()

    try:
        liberty = read_liberty(options.liberty)
        netlist = read_verilog(options.netlist, options.top)
        netlist.connect(liberty)
        tracer = ClockTrace(netlist, liberty)

        found = {gate: [] for gate in options.gates}
        for instance in netlist.instances.values():
            if liberty[instance.cell].kind == "gate":
                for gate in options.gates:
                    if under(instance.name, gate):
                        found[gate].append(instance.name)
        for gate, cells in found.items():
            if len(cells) != 1:
                raise ParseError(f"regional gate {gate}: {len(cells)} clock gate cells under it")

        by_gate = Counter()
        other_domains = Counter()
        total = 0
        for instance in netlist.instances.values():
            cell = liberty[instance.cell]
            if cell.kind != "flop":
                continue
            if len(cell.clock_pins) != 1:
                raise ParseError(f"{instance.name}: {instance.cell} has {len(cell.clock_pins)} clock pins")
            bit = netlist.pin_bit(instance.name, next(iter(cell.clock_pins)))
            if bit is None:
                raise ParseError(f"{instance.name}: clock pin unconnected")
            root, gates, passed = tracer.trace(bit)
            if any(under(name, options.divider) for name in passed):
                other_domains["through " + options.divider] += 1
                continue
            if root != options.clock:
                other_domains[root] += 1
                continue
            total += 1
            regional = [gate for gate in options.gates if any(under(name, gate) for name in gates)]
            if len(regional) > 1:
                raise ParseError(f"{instance.name} sits behind two regional gates")
            if regional:
                by_gate[regional[0]] += 1
            elif gates:
                by_gate["other gates"] += 1
            else:
                by_gate["ungated"] += 1
    except (ParseError, OSError, KeyError, RecursionError) as error:
        print(f"gated share: FAIL cannot run: {error}")
        return 2

    if total == 0:
        print(f"gated share: FAIL no flop is clocked from {options.clock}")
        return 1

    lines = [f"{'group':<20} {'flops':>8} {'share':>8}"]
    for group in list(options.gates) + ["other gates", "ungated"]:
        lines.append(f"{group:<20} {by_gate[group]:>8} {100.0 * by_gate[group] / total:>7.1f}%")
    lines.append(f"{'total ' + options.clock:<20} {total:>8}")
    for domain, count in sorted(other_domains.items()):
        lines.append(f"not counted, {domain}: {count}")
    gated = sum(by_gate[gate] for gate in options.gates)
    share = 100.0 * gated / total
    verdict = "PASS" if share >= options.min else "FAIL"
    lines.append(f"gated share: {verdict} {share:.1f}% of {total} {options.clock} flops behind the regional gates (at least {options.min:g}%)")
    text = "\n".join(lines)
    print(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
