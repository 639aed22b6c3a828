#!/usr/bin/env python3
# Raker-ICE timing model against the routed block

import argparse
import re
import sys
from collections import defaultdict

KINDS = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]


def read_table(path):
    values = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in KINDS:
                sys.exit(f"compare_ports: {path} line {number} cannot be read: {line.strip()}")
            port, clock, kind, value = fields
            values[(port, clock, kind)] = float(value)
    if not values:
        sys.exit(f"compare_ports: {path} holds no timing")
    return values


def group_of(port):
    return re.sub(r"\[[0-9]+\]$", "", port)


parser = argparse.ArgumentParser()
parser.add_argument("block")
parser.add_argument("model")
parser.add_argument("--corner", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--pessimism", type=float, required=True, help="ps a clock-to-output may run late")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

block = read_table(arguments.block)
model = read_table(arguments.model)
tolerance = arguments.tolerance
pessimism = arguments.pessimism


# Judge a difference
# The model keeps one clock-to-output table, the latest arrival, so its
# earliest arrival is listed and not judged, and its latest may be later than
# the block's by up to the pessimism allowance.
def judged(kind, difference):
    if kind == "clock_to_output_min":
        return True
    if kind == "clock_to_output_max":
        return -tolerance <= difference <= pessimism
    return abs(difference) <= tolerance


# Pair every port, clock and kind
groups = defaultdict(list)
beyond = []
missing = []
for key in sorted(set(block) | set(model)):
    port, clock, kind = key
    if key not in block or key not in model:
        missing.append((key, "block" if key not in block else "model"))
        continue
    difference = model[key] - block[key]
    groups[(group_of(port), clock, kind)].append((port, block[key], model[key], difference))
    if abs(difference) > tolerance:
        beyond.append((port, clock, kind, block[key], model[key], difference, judged(kind, difference)))

lines = []
lines.append(f"Raker-ICE timing model against the routed block, corner {arguments.corner}")
lines.append("")
lines.append("Each port is timed with its clock propagated from the clock port, every budget at zero,")
lines.append("no derate or uncertainty, an ideal input edge and the output load of the check. Setup and")
lines.append("hold are the times before and after the clock edge at the port, and clock-to-output is the")
lines.append("data arrival at the port after that edge. The difference is model minus block.")
lines.append(f"Tolerance: {tolerance:.1f} ps on setup, hold and the latest clock-to-output, which may also")
lines.append(f"run up to {pessimism:.1f} ps late. The earliest clock-to-output is not modelled and is listed only.")
lines.append("")
header = f"{'group':<18} {'clock':<8} {'kind':<20} {'ports':>5} {'block min':>10} {'block max':>10} {'model max':>10} {'worst diff':>10}"
lines.append(header)
lines.append("-" * len(header))
for kind in KINDS:
    for (group, clock, group_kind), members in sorted(groups.items()):
        if group_kind != kind:
            continue
        worst = max(members, key=lambda member: abs(member[3]))
        lines.append(
            f"{group:<18} {clock:<8} {kind:<20} {len(members):>5} "
            f"{min(member[1] for member in members):>10.1f} {max(member[1] for member in members):>10.1f} "
            f"{max(member[2] for member in members):>10.1f} {worst[3]:>+10.1f}"
        )
lines.append("")
lines.append(f"Differences beyond {tolerance:.1f} ps: {len(beyond)}")
failed = [entry for entry in beyond if not entry[6]]
for port, clock, kind, block_value, model_value, difference, accepted in beyond:
    verdict = "listed" if accepted else "FAIL"
    lines.append(f"  {port:<20} {clock:<8} {kind:<20} block {block_value:9.1f}  model {model_value:9.1f}  {difference:+8.1f}  {verdict}")
lines.append("")
lines.append(f"Timed on one side only: {len(missing)}")
for (port, clock, kind), side in missing:
    lines.append(f"  {port:<20} {clock:<8} {kind:<20} no {side} timing")
lines.append("")
passed = not failed and all(kind == "clock_to_output_min" for (port, clock, kind), side in missing)
lines.append(f"compare_ports: {arguments.corner}: {'PASS' if passed else 'FAIL'}")

with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"compare_ports: {arguments.corner}: {sum(len(members) for members in groups.values())} port timings compared, "
      f"{len(beyond)} beyond {tolerance:.1f} ps, {len(failed)} of them failing, {len(missing)} on one side only")
sys.exit(0 if passed else 1)
