# Layout picture

# Run with: klayout -zz -r flow/layout_picture.py -rd boxes=BOXES -rd png=OUT.png [-rd width=PIXELS]
import sys
import pya

boxes_file = globals().get("boxes")
png_file = globals().get("png")
if not boxes_file or not png_file:
    print("layout_picture: needs boxes and png")
    sys.exit(1)

# One layer per kind of instance
kinds = {
    "logic": (1, 0x7fa7d8),
    "buffer": (2, 0x9bd07f),
    "flop": (3, 0xe0a040),
    "gate": (4, 0xd03030),
    "macro": (5, 0x404040),
    "die": (6, 0x000000),
    "spare": (7, 0xc020c0),
    "used": (8, 0x000000),
}
layout = pya.Layout()
top = layout.create_cell("raker_ice")
layers = {kind: layout.layer(number, 0) for kind, (number, _) in kinds.items()}

# Read the boxes
count = 0
with open(boxes_file) as lines:
    for line in lines:
        words = line.split()
        kind = words[0]
        if kind not in layers:
            print(f"layout_picture: unknown kind in '{line.strip()}'")
            sys.exit(1)
        x0, y0, x1, y1 = (int(word) for word in words[1:5])
        if kind == "die":
            layout.dbu = 1.0 / int(words[5])
            top.shapes(layers[kind]).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1), pya.Point(x0, y1), pya.Point(x0, y0)], 200))
        else:
            top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))
            count += 1
if count == 0:
    print("layout_picture: no placed instance")
    sys.exit(1)
print(f"layout_picture: {count} instances")

# Draw them
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (number, color) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
# The die is about 4:1, so the picture keeps that aspect.
width = int(globals().get("width") or 1600)
view.save_image(png_file, width, width * 420 // 1600)
print(f"layout_picture: wrote {png_file}")
