#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

from netlist import ParseError, plain_name, read_liberty, read_verilog

CHAIN_LIST_FORMATS = """\
The chain list is read in either of two forms, with fields separated by tabs or spaces:

  table   a header line "chain clock position instance", then one line per register
          (the form that the scan stitch step writes)
  lines   one line per chain with the chain index, the clock and then the register
          instances in shift order from scan_in to scan_out ('#' starts a comment)

Chain N runs from scan_in[N] to scan_out[N]. Instance names may carry the escapes that a
layout database writes (g_stage\\[0\\]), and backslashes are dropped before lookup.

Clocks that are ports of the top are all driven with one waveform. A chain clock that is
not a port must be given with --divided NAME=N, where N is its ratio to that waveform.
The simulator command takes {files} and {top} in place of the file list and the bench name.
"""
BENCH = "scan_shift_tb"
# extra bits behind each chain's own length, which show a chain one register too long or too short
TAIL_BITS = 64
# Registers get a clock-to-output delay in the bench, because with zero-delay cells a register at the
# end of a deeper clock branch would take its neighbour's new value and skip a bit.
OUTPUT_DELAY_NS = 0.01


def read_chains(path):
    text = Path(path).read_text()
    lines = [line.split("#", 1)[0].split() for line in text.splitlines()]
    lines = [words for words in lines if words]
    if not lines:
        raise ParseError(f"{path}: no chains")
    chains = {}
    if [word.lower() for word in lines[0]] == ["chain", "clock", "position", "instance"]:
        for number, words in enumerate(lines[1:], 2):
            if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
                raise ParseError(f"{path}: cannot read row {number}: {' '.join(words)}")
            index, clock, position, name = int(words[0]), words[1], int(words[2]), plain_name(words[3])
            chain = chains.setdefault(index, {"clock": clock, "registers": []})
            if chain["clock"] != clock:
                raise ParseError(f"{path}: chain {index} has clocks {chain['clock']} and {clock}")
            if position != len(chain["registers"]):
                raise ParseError(f"{path}: chain {index} position {position} is out of order")
            chain["registers"].append(name)
    else:
        for words in lines:
            if len(words) < 3 or not words[0].isdigit():
                raise ParseError(f"{path}: cannot read chain line: {' '.join(words[:4])}")
            index = int(words[0])
            if index in chains:
                raise ParseError(f"{path}: chain {index} is listed twice")
            chains[index] = {"clock": words[1], "registers": [plain_name(word) for word in words[2:]]}
    return chains


# what drives a net, looking back through buffers and inverters
def source_of(netlist, liberty, bit):
    inversions = 0
    while True:
        driver = netlist.drivers.get(bit)
        if driver is None:
            return None, inversions
        if driver[0] == "port":
            return f"port {driver[1]}", inversions
        instance = netlist.instances[driver[0]]
        cell = liberty[instance.cell]
        if not cell.is_buffer():
            return instance.name, inversions
        inversions += cell.inverts()
        bit = netlist.pin_bit(instance.name, cell.inputs()[0])
        if bit is None:
            return None, inversions


# each link of each chain as the list gives it: scan_in, register to register, scan_out
def check_links(netlist, liberty, chains, scan_in, scan_out):
    faults = []
    for index, chain in sorted(chains.items()):
        previous = f"port {scan_in}[{index}]"
        for position, name in enumerate(chain["registers"] + [None]):
            if name is None:
                bit = netlist.canonical(f"{scan_out}[{index}]")
                place = f"{scan_out}[{index}]"
            else:
                bit = netlist.pin_bit(name, "SI")
                place = f"SI of {name}"
            found, inversions = source_of(netlist, liberty, bit) if bit else (None, 0)
            if found != previous:
                faults.append(f"chain {index} position {position}: {place} comes from {found or 'nothing'}, not from {previous}")
            elif inversions % 2:
                faults.append(f"chain {index} position {position}: the link into {place} inverts")
            previous = name
    return faults


def read_cell_library(paths):
    modules = {}
    primitives = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


# kit models of the cells in the netlist, renamed from the flavour that the kit ships
def write_cell_models(cells, kit_paths, path):
    modules, primitives = read_cell_library(kit_paths)
    shipped = {re.sub(r"_ASAP7_75t_\w+$", "", name): name for name in modules}
    out = ["`timescale 1ns/10ps"]
    out.extend(primitives.values())
    for cell in sorted(cells):
        name = cell
        if name not in modules:
            match = re.match(r"^(\w+)_ASAP7_75t_\w+$", cell)
            name = shipped.get(match.group(1)) if match else None
        if name is None:
            raise ParseError(f"no model for cell {cell}")
        text = re.sub(r"^module\s+\w+", f"module {cell}", modules[name], count=1)
        if re.search(r"altos_(dff|latch)", text) and "GCLK" not in text:
            text = re.sub(r"^(\s*)buf\s*\((Q|QN),", rf"\1buf #({OUTPUT_DELAY_NS}) (\2,", text, flags=re.M)
        out.append(text)
    Path(path).write_text("\n\n".join(out) + "\n")


def chain_latency(registers, falling, divide):
    falls = sum(1 for name in registers if falling[name])
    if falls and divide != 1:
        raise ParseError("falling-edge registers on a divided clock are not modelled")
    if 0 < falls < len(registers):
        # a falling-edge register passes its bit to the rising-edge one behind it within the same period
        return len(registers) - 1
    return len(registers)


def write_bench(netlist, chains, options, path):
    ports = netlist.ports
    clocks = set()
    divided = dict(options.divided)
    for chain in chains.values():
        clock = chain["clock"]
        if clock in ports:
            clocks.add(clock)
        elif clock not in divided:
            raise ParseError(f"chain clock {clock} is no port; give its ratio with --divided")
    clocks |= set(options.clock_ports)
    for name in list(clocks) + options.resets + [options.scan_enable, options.scan_in, options.scan_out]:
        if name not in ports:
            raise ParseError(f"the top has no port {name}")

    count = max(chains) + 1
    falling = {}
    for chain in chains.values():
        for name in chain["registers"]:
            falling[name] = netlist.instances[name].cell.startswith("SDFL")
    randomness = random.Random(options.seed)
    rows = []
    for index in range(count):
        chain = chains[index]
        divide = divided.get(chain["clock"], 1)
        registers = chain["registers"]
        bits = len(registers) + TAIL_BITS
        pattern = randomness.getrandbits(bits)
        latency = chain_latency(registers, falling, divide)
        rows.append((index, chain["clock"], len(registers), bits, pattern, latency, divide, len(registers) % 2))
    widest = max(row[3] for row in rows)
    cycles = max(divide * (bits + latency) for _, _, _, bits, _, latency, divide, _ in rows) + 2

    lines = ["`timescale 1ns/1ps", f"module {BENCH};", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam real PERIOD = {options.period};")
    lines.append("")
    lines.append("  int registers [CHAINS];")
    lines.append("  int bits [CHAINS];")
    lines.append("  int latency [CHAINS];")
    lines.append("  int divide [CHAINS];")
    lines.append("  bit invert [CHAINS];")
    lines.append(f"  bit [{widest - 1}:0] pattern [CHAINS];")
    lines.append("  int errors [CHAINS];")
    lines.append("  int first [CHAINS];")
    lines.append("  int failed;")
    lines.append("")
    lines.append("  logic clock = 1'b0;")
    lines.append("  always #(PERIOD / 2) clock = ~clock;")
    lines.append("")
    for name, direction in ports.items():
        bounds = netlist.ranges.get(name)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        kind = "wire" if direction == "output" else "logic"
        lines.append(f"  {kind} {width}{name};")
    lines.append("")
    for name in sorted(clocks):
        lines.append(f"  assign {name} = clock;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {netlist.name} dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  initial begin")
    for index, clock, length, bits, pattern, latency, divide, invert in rows:
        lines.append(f"    registers[{index}] = {length};")
        lines.append(f"    bits[{index}] = {bits};")
        lines.append(f"    latency[{index}] = {latency};")
        lines.append(f"    divide[{index}] = {divide};")
        lines.append(f"    invert[{index}] = 1'b{invert};")
        lines.append(f"    pattern[{index}] = {widest}'h{pattern:x};")
    lines.append("")
    lines.append("    // inputs low, resets pulsed, scan enable held")
    for name, direction in ports.items():
        if direction == "input" and name not in clocks and name != options.scan_enable:
            lines.append(f"    {name} = '0;")
    lines.append(f"    {options.scan_enable} = 1'b1;")
    lines.append("    repeat (8) @(posedge clock);")
    for name in options.resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append("    repeat (16) @(posedge clock);")
    lines.append("")
    lines.append("    // drive and sample a quarter period after each rising edge")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      @(posedge clock);")
    lines.append("      #(PERIOD / 4);")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle % divide[chain] == 0) begin")
    lines.append("          int shift;")
    lines.append("          int bit_index;")
    lines.append("          shift = cycle / divide[chain];")
    lines.append("          bit_index = shift - latency[chain];")
    lines.append("          if (bit_index >= 0 && bit_index < bits[chain]) begin")
    lines.append(f"            if ({options.scan_out}[chain] !== (pattern[chain][bit_index] ^ invert[chain])) begin")
    lines.append("              if (errors[chain] == 0) begin")
    lines.append("                first[chain] = bit_index;")
    lines.append("              end")
    lines.append("              errors[chain]++;")
    lines.append("            end")
    lines.append("          end")
    lines.append(f"          {options.scan_in}[chain] = shift < bits[chain] ? pattern[chain][shift] : 1'b0;")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("    failed = 0;")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      if (errors[chain] != 0) begin")
    lines.append("        failed++;")
    lines.append("        $display(\"chain %0d: %0d registers, %0d of %0d bits wrong, the first at bit %0d\", "
                 "chain, registers[chain], errors[chain], bits[chain], first[chain]);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $display(\"scan shift result: %0d of %0d chains wrong\", failed, CHAINS);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain and check it at scan_out.",
                                     epilog=CHAIN_LIST_FORMATS, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="stitched gate-level Verilog, flat")
    parser.add_argument("chains", help="chain list")
    parser.add_argument("--work", required=True, help="folder for the bench, the cell models and the log")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell Verilog")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro in the netlist")
    parser.add_argument("--models", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--simulator", required=True, help="command line with {files} and {top}")
    parser.add_argument("--top", help="top module, if the netlist holds more than one")
    parser.add_argument("--divided", nargs="*", default=[], metavar="CLOCK=N", help="clocks divided from the port waveform")
    parser.add_argument("--clock-ports", nargs="*", default=[], help="more clock ports to drive")
    parser.add_argument("--resets", nargs="*", default=[], help="active-low reset ports, pulsed before the shift")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period", type=float, default=10.0, help="clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taken-spares", help="list of the spares that an ECO took")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        options.divided = [(name, int(ratio)) for name, ratio in (entry.split("=") for entry in options.divided)]
        chains = read_chains(options.chains)
        netlist = read_verilog(options.netlist, options.top)
        cells = {instance.cell for instance in netlist.instances.values()}
        if sorted(chains) != list(range(len(chains))):
            raise ParseError(f"chains are numbered {sorted(chains)[:3]}..., not from 0 without gaps")
        listed = Counter(name for chain in chains.values() for name in chain["registers"])
        for name, times in listed.items():
            if times > 1:
                raise ParseError(f"{name} is on {times} chains")
            if name not in netlist.instances:
                raise ParseError(f"{name} is not in the netlist")
            if "SI" not in netlist.instances[name].pins:
                raise ParseError(f"{name} ({netlist.instances[name].cell}) is not a scan register")
        # spare flops sit off the chains with SI tied low until an ECO takes one
        missing = [name for name, instance in netlist.instances.items()
                   if "SI" in instance.pins and name not in listed and not name.startswith("spare_")]
        if missing:
            raise ParseError(f"{len(missing)} scan registers are on no chain, such as {missing[0]}")
        # a spare flop that an ECO took stays off the chains, its scan inputs on its cluster's tie-low net
        if options.taken_spares:
            taken = [line.split()[0] for line in open(options.taken_spares) if line.strip() and not line.startswith("#")]
            for name in taken:
                instance = netlist.instances.get(name)
                if instance is None:
                    raise ParseError(f"taken spare {name} is not in the netlist")
                for pin in ("SI", "SE"):
                    if pin in instance.pins and not re.fullmatch(r"spare_\d+_low", str(instance.pins[pin][0])):
                        raise ParseError(f"taken spare flop {name} has {pin} on {instance.pins[pin][0]}, not tied low")
        width = netlist.ranges.get(options.scan_in, (0, 0))
        if max(chains) > max(width):
            raise ParseError(f"{len(chains)} chains for {max(width) + 1} scan ports")
        liberty = read_liberty(options.liberty)
        netlist.connect(liberty)
        faults = check_links(netlist, liberty, chains, options.scan_in, options.scan_out)

        models = {match for path in options.models
                  for match in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)}
        write_cell_models(cells - models, options.cells, work / "cells.v")
        rows = write_bench(netlist, chains, options, work / f"{BENCH}.sv")
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"scan shift: FAIL cannot run: {error}")
        return 2

    files = [str(work / "cells.v")] + [str(Path(path).resolve()) for path in options.models]
    files += [str(Path(options.netlist).resolve()), str(work / f"{BENCH}.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")
    command = [word.replace("{files}", str(work / "files.f")).replace("{top}", BENCH)
               for word in shlex.split(options.simulator)]
    log = work / "scan_shift.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("chain "):
            print(line)
    for fault in faults[:20]:
        print(fault)
    if len(faults) > 20:
        print(f"and {len(faults) - 20} more faults in the chain list")

    summary = re.search(r"scan shift result: (\d+) of (\d+) chains wrong", text)
    longest = max(row[2] for row in rows)
    if result.returncode != 0 or not summary:
        print(f"scan shift: FAIL the simulation did not finish (exit {result.returncode}, log {log})")
        return 2
    wrong = int(summary.group(1))
    verdict = "PASS" if wrong == 0 and not faults else "FAIL"
    print(f"scan shift: {verdict} {len(rows) - wrong} of {len(rows)} chains shift their pattern, "
          f"{len(faults)} links differ from the list ({sum(row[2] for row in rows)} registers, the longest chain {longest})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
