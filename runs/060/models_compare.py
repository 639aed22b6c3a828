"""Timing models of run 060 against run 056"""
import importlib.util
import sys

spec = importlib.util.spec_from_file_location("compare", "scripts/compare_model_reports.py")
compare = importlib.util.module_from_spec(spec)
spec.loader.exec_module(compare)
for corner in ("ss", "ff"):
    new = compare.read_table(f"runs/060/raker_ice_model_{corner}.rpt")
    old = {}
    for line in open(f"runs/056/models_{corner}.txt").read().splitlines()[2:]:
        if line.startswith("compare_model_reports:"):
            continue
        words = line.split()
        if len(words) != 7:
            sys.exit(f"models_compare: unparsed line in runs/056/models_{corner}.txt: {line}")
        old[(words[0], words[1], words[2])] = float(words[5])
    if set(old) - set(new):
        sys.exit(f"models_compare: {corner}: groups of 3.3 missing in 3.4: {sorted(set(old) - set(new))}")
    with open(f"runs/060/models_{corner}.txt", "w") as out:
        print(f"{'group':<18} {'clock':<8} {'kind':<20} {'ports':>5} {'3.3':>9} {'3.4':>9} {'change':>8}", file=out)
        print("-" * 84, file=out)
        for key in sorted(new):
            value = float(new[key]["model_max"])
            before = f"{old[key]:>9.1f}" if key in old else f"{'new':>9}"
            change = f"{value - old[key]:>+8.1f}" if key in old else f"{'-':>8}"
            print(f"{key[0]:<18} {key[1]:<8} {key[2]:<20} {new[key]['ports']:>5} {before} {value:>9.1f} {change}",
                  file=out)
    print(f"models_compare: {corner}: {len(old)} groups of 3.3 compared, {len(set(new) - set(old))} new")
