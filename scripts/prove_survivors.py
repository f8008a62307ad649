#!/usr/bin/env python3
import argparse
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

STREAM_SOURCES = ["rtl/gearbox.sv", "rtl/stream_out.sv", "tests/cases/proof_stream_scope.sv"]
RECORDS_SOURCES = ["rtl/lea_pkg.sv", "rtl/error_records.sv"]
FRONT_END_SOURCES = ["rtl/lea_pkg.sv", "rtl/lane_front_end.sv"]

# name: top, sources, patch, expected verdict
CASES = {
    "stream_discarding": ("stream_scope", STREAM_SOURCES, "tests/cases/mutant_stream_discarding.patch", "equal"),
    "records_write_valid": ("error_records", RECORDS_SOURCES, "tests/cases/mutant_records_write_valid.patch", "equal"),
    # keeps an old lock_offset where two markers share one window, which the bench never sends
    "front_end_candidate": ("lane_front_end", FRONT_END_SOURCES, "tests/cases/mutant_front_end_candidate.patch", "different"),
    "stream_discarding_low": ("stream_scope", STREAM_SOURCES, "tests/cases/mutant_stream_discarding_low.patch", "different"),
    "records_count": ("error_records", RECORDS_SOURCES, "tests/cases/mutant_records_count.patch", "different"),
}

# gate-level copy of the mutant, with no optimization beyond constants; an x of an unreachable arm is
# given the other arm's value, because the checker reads no x in the second design. The bits of a wide
# shifter that no cell reads keep their x, so those are tied to 0 last.
NETLIST_SCRIPT = """read_slang --top {top} {sources}
proc
flatten
opt_expr -mux_undef
memory_map
opt_expr -mux_undef
opt_clean
techmap
opt_expr -mux_undef
opt_clean
setundef -zero
write_verilog -noattr -noexpr {netlist}
"""


def run_case(name, checker, work_root, budget):
    top, sources, patch, expected = CASES[name]
    work = (work_root / name).resolve()
    shutil.rmtree(work, ignore_errors=True)
    copy = work / "mutant"
    for source in sources:
        (copy / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, copy / source)

    # the patch must apply exactly and change the copy
    done = subprocess.run(["patch", "-p1", "-F0", "--forward", "--batch", "-d", str(copy), "-i", str(Path(patch).resolve())],
                          capture_output=True, text=True)
    changed = [source for source in sources if (copy / source).read_bytes() != Path(source).read_bytes()]
    if done.returncode != 0 or not changed:
        print(f"proof {name}: the patch {patch} does not apply\n{done.stdout}{done.stderr}")
        return False

    netlist = work / "mutant.v"
    script = work / "mutant.ys"
    script.write_text(NETLIST_SCRIPT.format(top=top, sources=" ".join(str(copy / source) for source in sources), netlist=netlist))
    with (work / "mutant.log").open("w") as log:
        done = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not netlist.exists():
        print(f"proof {name}: the mutant netlist was not written, see {work / 'mutant.log'}")
        return False

    start = time.monotonic()
    command = [*checker, "--top", top, "--rtl", *sources, "--mutant", str(netlist), "--work", str(work / "check"),
               "--budget", str(budget)]
    done = subprocess.run(command, capture_output=True, text=True)
    seconds = time.monotonic() - start
    (work / "check.log").write_text(done.stdout + done.stderr)
    print(done.stdout, end="")
    found = {0: "equal", 1: "different"}.get(done.returncode, "undecided")
    passed = found == expected
    print(f"proof {name}: {found}, expected {expected}, {seconds:.0f} s: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Compare the surviving mutants with the RTL, and catch two deliberate test bugs.")
    parser.add_argument("--checker", required=True, help="command of the sequential equivalence step")
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int, default=1200, help="wall seconds for each case")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        sys.exit(f"proofs: no case {' '.join(unknown)}")
    results = [run_case(name, shlex.split(args.checker), Path(args.work), args.budget) for name in args.cases]
    passed = sum(results)
    print(f"proofs: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
