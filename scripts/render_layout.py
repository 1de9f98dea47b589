# Draws the boxes that dump_layout.tcl wrote as a small PNG for the run records.
# Usage: klayout -zz -r scripts/render_layout.py -rd boxes=FILE -rd out=FILE.png [-rd width=600]
import pya

# LAYERS AND COLOURS
styles = {
    "die": ("#ffffff", "#000000"),
    "cell": ("#7fa7d9", "#7fa7d9"),
    "tap": ("#b0b0b0", "#b0b0b0"),
    "macro": ("#e0a040", "#804000"),
    "pin": ("#d02020", "#d02020"),
    "strip": ("#c04040", "#c04040"),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, start=1)}

# BOXES
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if kind == "pin":
            grow = 0.6
            x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, (fill, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layers[kind] + 1, index + 1)
    properties.source_layer_index = layers[kind]
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    # The die is an outline, the north strip is cross-hatched and the rest is solid.
    properties.dither_pattern = {"die": 2, "strip": 9}.get(kind, 0)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

pixels = int(globals().get("width", "600"))
box = top.dbbox()
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(out, pixels, height)
print("render_layout: wrote %s (%d x %d)" % (out, pixels, height))
