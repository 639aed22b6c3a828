# Raker-ICE layout check, run by klayout -b -r with -rd gds, top, width, height, fill

import re
import sys

import klayout.db as db

failures = 0


def check(ok, message):
    global failures
    print(f"check_views: {'pass ' if ok else 'FAIL '} {message}", flush=True)
    if not ok:
        failures += 1


def setting(name):
    value = globals().get(name)
    if value is None:
        print(f"check_views: klayout was not given -rd {name}")
        print("check_views: FAIL")
        sys.exit(1)
    return value


gds = setting("gds")
top_name = setting("top")
width = float(setting("width"))
height = float(setting("height"))
fill = int(setting("fill"))

# Read the layout
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"check_views: cannot read {gds}: {error}")
    print("check_views: FAIL")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
check(tops == [top_name], f"one top cell {top_name} (found {', '.join(tops) or 'none'})")
if tops != [top_name]:
    print("check_views: FAIL")
    sys.exit(1)
top = layout.cell(top_name)

# Outline
box = top.dbbox()
check(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3,
      f"outline {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}), die {width:.3f} x {height:.3f}")

# Fill and decap cells as placed
placed = 0
for instance in top.each_inst():
    if re.match(r"(FILLER|DECAP)", instance.cell.name):
        placed += instance.size()
check(placed == fill, f"{placed} fill and decap cells, database {fill}")

# Every cell drawn, except macros with an abstract only
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top_name)
drawn = [name for name in empty if not name.startswith("fakeram")]
check(not drawn, f"every cell drawn ({len(empty)} empty: {', '.join(empty) or 'none'})")

# Metal on every routing layer
for number, name in [(19, "M1"), (20, "M2"), (30, "M3"), (40, "M4"), (50, "M5"), (60, "M6"), (70, "M7"), (80, "M8"), (90, "M9")]:
    index = layout.find_layer(number, 0)
    shapes = 0 if index is None else top.begin_shapes_rec(index).at_end() is False
    check(bool(shapes), f"{name} (GDS layer {number}) drawn")

if failures:
    print(f"check_views: layout: {failures} checks failed")
    print("check_views: FAIL")
    sys.exit(1)
print("check_views: layout: PASS")
