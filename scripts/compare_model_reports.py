#!/usr/bin/env python3
"""Compare two releases' timing models, port group by port group

Reads the group table of two model reports that scripts/views.sh writes
(raker_ice_model_CORNER.rpt: one row for each port group, clock and kind of
check, with the block's and the model's figures) and prints, for each row,
the model's figure in the old and the new release and the change. Setup and
hold are the times before and after the clock edge at the port that the
model asks of the top level; clock-to-output is the data arrival at the port
after the clock edge. The earliest clock-to-output is not modelled, so its
rows give the block's own earliest figure.

Usage: compare_model_reports.py OLD.rpt NEW.rpt [OLD_NAME NEW_NAME]

Fails when a report has no group table, when a table line does not parse,
or when a row is in one report only.
"""

import re
import sys

ROW = re.compile(
    r"^(?P<group>[a-z_]+)\s+(?P<clock>[a-z_]+)\s+(?P<kind>setup|hold|clock_to_output_max|clock_to_output_min)\s+"
    r"(?P<ports>\d+)\s+(?P<block_min>-?\d+\.\d)\s+(?P<block_max>-?\d+\.\d)\s+"
    r"(?P<model_max>-?\d+\.\d)\s+(?P<diff>[-+]\d+\.\d)$")


def fail(message):
    print(f"compare_model_reports: {message}")
    print("compare_model_reports: FAIL")
    sys.exit(1)


def read_table(path):
    """Return {(group, clock, kind): row} from a model report's group table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = {}
    inside = False
    for number, line in enumerate(lines, 1):
        if line.startswith("group ") and "model max" in line:
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("----"):
            continue
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            fail(f"{path}:{number}: table line not parsed: {line}")
        key = (match["group"], match["clock"], match["kind"])
        if key in rows:
            fail(f"{path}:{number}: row {key} given twice")
        rows[key] = match
    if not rows:
        fail(f"{path}: no group table")
    return rows


def main():
    if len(sys.argv) not in (3, 5):
        fail("usage: compare_model_reports.py OLD.rpt NEW.rpt [OLD_NAME NEW_NAME]")
    old_name, new_name = (sys.argv[3], sys.argv[4]) if len(sys.argv) == 5 else ("old", "new")
    old = read_table(sys.argv[1])
    new = read_table(sys.argv[2])
    only = sorted(set(old) ^ set(new))
    for key in only:
        side = old_name if key in old else new_name
        print(f"compare_model_reports: row {' '.join(key)} only in {side}")
    if only:
        fail(f"{len(only)} rows in one report only")
    print(f"{'group':<18} {'clock':<8} {'kind':<20} {'ports':>5} {old_name:>9} {new_name:>9} {'change':>8}")
    print("-" * 84)
    order = {"setup": 0, "hold": 1, "clock_to_output_max": 2, "clock_to_output_min": 3}
    for key in sorted(old, key=lambda k: (order[k[2]], k[0], k[1])):
        group, clock, kind = key
        if old[key]["ports"] != new[key]["ports"]:
            fail(f"row {' '.join(key)}: {old[key]['ports']} ports against {new[key]['ports']}")
        # The earliest clock-to-output is not modelled: take the block's earliest.
        field = "block_min" if kind == "clock_to_output_min" else "model_max"
        before = float(old[key][field])
        after = float(new[key][field])
        print(f"{group:<18} {clock:<8} {kind:<20} {new[key]['ports']:>5} {before:9.1f} {after:9.1f} {after - before:+8.1f}")
    print(f"compare_model_reports: {len(old)} rows compared")
    print("compare_model_reports: PASS")


if __name__ == "__main__":
    main()
