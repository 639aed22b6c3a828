#!/usr/bin/env python3
"""Report excerpts for a run record"""

import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"report_excerpts: {message}")
    sys.exit(1)


def worst_path(report):
    """Return the path block of the report with the least slack."""
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    worst = None
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        match = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            fail(f"{report}: a path without a slack line")
        slack = float(match.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, block.rstrip())
    if worst is None:
        fail(f"{report}: no path")
    return worst


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: report_excerpts.py BUILD_DIR OUT_DIR [CONFIGURATION]")
    build = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    name = sys.argv[3] if len(sys.argv) == 4 else "raker_ice"
    out.mkdir(parents=True, exist_ok=True)
    timing = build / "signoff" / name / "timing"

    # Take the worst path of each check
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    fail(f"missing {report}")
                slack, block = worst_path(report)
                excerpt = out / f"{check}_{mode}_{corner}.txt"
                excerpt.write_text(f"Worst {check} path, {mode} mode, {corner}, "
                                f"from the sign-off command's {report.name}\n\n{block}\n")
                print(f"report_excerpts: {check} {mode} {corner}: {slack * 1000:+.1f} ps")

    # Take the clock-skew groups and verdicts
    skew_log = build / "signoff" / f"{name}.clock_skew.log"
    if not skew_log.is_file():
        fail(f"missing {skew_log}")
    lines = [line for line in skew_log.read_text().splitlines()
             if line.startswith("clock_skew:") and "RCX" not in line]
    if not any("groups" in line for line in lines):
        fail(f"{skew_log} has no group table")
    (out / "clock_skew.txt").write_text("\n".join(lines) + "\n")
    print(f"report_excerpts: clock skew, {len(lines)} lines")

    # Take the rule-count summary
    rule_log = build / "signoff" / f"{name}.rule_counts.log"
    if not rule_log.is_file():
        fail(f"missing {rule_log}")
    lines = [line for line in rule_log.read_text().splitlines()
             if line.startswith(("rule_counts:", "rule "))]
    if not any(line.startswith("rule clock_layers") for line in lines):
        fail(f"{rule_log} has no clock_layers result")
    (out / "rule_counts.txt").write_text("\n".join(lines) + "\n")
    print(f"report_excerpts: rule counts, {len(lines)} lines")


if __name__ == "__main__":
    main()
