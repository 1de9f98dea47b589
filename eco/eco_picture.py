# Draws the boxes that eco/eco_picture.tcl wrote as a small PNG for the run
# record: release 1.0's cells grey, SRAMs orange, the wires of the nets that
# the ECO routed dark blue and its new cells red on top, clipped to its area.
# Usage: klayout -zz -r eco/eco_picture.py -rd boxes=FILE -rd out=FILE.png [-rd width=900]
import pya

styles = {
    "cell": ("#c8c8c8", "#c8c8c8"),
    "macro": ("#e0a040", "#804000"),
    "wire": ("#203080", "#203080"),
    "new": ("#e00000", "#e00000"),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, start=1)}

area = None
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = pya.DBox(*(float(value) for value in corners))
        if kind == "area":
            area = box
            continue
        if kind not in layers:
            raise SystemExit("eco_picture: unknown kind %s" % kind)
        if kind == "new":
            # A new cell is a few sites wide: it is drawn larger, over the wires.
            box = box.enlarged(0.4, 0.4)
        top.shapes(layers[kind]).insert(box)
if area is None:
    raise SystemExit("eco_picture: no area in %s" % boxes)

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
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(area)

pixels = int(globals().get("width", "900"))
height = max(1, int(pixels * area.height() / area.width()))
view.save_image(out, pixels, height)
print("eco_picture: wrote %s (%d x %d)" % (out, pixels, height))
