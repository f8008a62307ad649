#!/usr/bin/env python3
import argparse
import json
import shutil
import string
import subprocess
import sys
from pathlib import Path

TEMPLATE = Path(__file__).resolve().parent / "netlists.yaml.in"


def yaml_list(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def main():
    parser = argparse.ArgumentParser(description="Prove two synthesized netlists of the design equal.")
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, the first giving the units")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--budget", type=int, default=1800, help="wall seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # a missing input is no answer, never a difference
    missing = [path for path in [args.golden, args.candidate, *args.lib] if not Path(path).is_file()]
    if missing:
        print(f"netlist equivalence: FAIL, no file {' '.join(missing)}")
        sys.exit(2)

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # the checker refuses links and inputs beside its job
    work = Path(args.work).resolve()
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    for name in ("job.yaml", "report.json", "eqcheck.log", "difference.vcd", "checker.out"):
        (work / name).unlink(missing_ok=True)
    inputs.mkdir(parents=True)
    shutil.copyfile(args.golden, inputs / "golden.v")
    shutil.copyfile(args.candidate, inputs / "candidate.v")

    job = string.Template(TEMPLATE.read_text()).substitute(
        top=top, liberty=yaml_list(str(Path(lib).resolve()) for lib in args.lib), clocks=yaml_list(clocks),
        budget=args.budget, threads=args.threads)
    (work / "job.yaml").write_text(job)

    log = work / "checker.out"
    with log.open("w") as stream:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=stream, stderr=subprocess.STDOUT)
    verdict = [line.split("] ", 3)[-1] for line in log.read_text().splitlines() if "Verdict:" in line]
    print(f"netlist equivalence: {verdict[-1] if verdict else 'no verdict'}")

    # 0 equal, 1 a difference with its trace, anything else no answer, which fails as well
    if result.returncode == 0 and verdict and "EQUIVALENT (exit 0)" in verdict[-1]:
        print("netlist equivalence: PASS")
        sys.exit(0)
    print(f"netlist equivalence: FAIL (eqcheck exit {result.returncode}), see {work / 'eqcheck.log'}")
    if result.returncode == 1 and (work / "difference.vcd").exists():
        print(f"netlist equivalence: trace of the difference in {work / 'difference.vcd'}")
        sys.exit(1)
    sys.exit(2)


if __name__ == "__main__":
    main()
