import argparse
import sys


def net_entries(lines):
    # entries of the NETS section by name, as line ranges
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS\n", start)
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            raise SystemExit(f"splice: unexpected line {index + 1} in NETS: {lines[index].strip()}")
        name = lines[index].split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[name] = (first, index + 1)
        index += 1
    return start, end, entries


parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="DEF of the changed connections, touched nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--touched", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

patched = open(args.patched).readlines()
routed = open(args.routed).readlines()
touched = [line.strip() for line in open(args.touched) if line.strip()]

_, _, patched_entries = net_entries(patched)
_, _, routed_entries = net_entries(routed)
names = {name.replace("\\", ""): name for name in patched_entries}
routed_names = {name.replace("\\", ""): name for name in routed_entries}

replacements = []
for net in touched:
    if net not in names or net not in routed_names:
        sys.exit(f"splice: net {net} is missing from the {'patched' if net not in names else 'routed'} DEF")
    first, last = routed_entries[routed_names[net]]
    body = routed[first:last]
    if not any("ROUTED" in line for line in body):
        sys.exit(f"splice: net {net} has no routing in the routed DEF")
    replacements.append((patched_entries[names[net]], body))

out = list(patched)
for (first, last), body in sorted(replacements, reverse=True):
    out[first:last] = body
open(args.out, "w").writelines(out)
print(f"splice: wiring of {len(replacements)} nets taken from the routing session")
