import re
import sys

import pya

# the layout with the supply grid and the macros, and markers around the spare clusters and the new clock gates
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

units = 1000.0
clusters = {}
gates = {}
component = re.compile(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)")
with open(def_file) as stream:
    for line in stream:
        match = component.match(line)
        if not match:
            continue
        name = match.group(1)
        x = int(match.group(2)) / units
        y = int(match.group(3)) / units
        spare = re.match(r"^spare_([^_]+)_", name)
        gate = re.match(r"^(u_parser\.u_gate_named|u_rank\.u_gate_valid|u_capture\.u_gate_word)\.", name)
        if spare:
            clusters.setdefault(spare.group(1), []).append((x, y))
        elif gate:
            gates.setdefault(gate.group(1), []).append((x, y))
if len(clusters) == 0 or len(gates) == 0:
    print("image: %d spare clusters and %d gates found in %s" % (len(clusters), len(gates), def_file))
    sys.exit(1)

def box(points, margin):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return pya.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

spare_layer = layout.layer(1000, 0)
gate_layer = layout.layer(1001, 0)
macro_layer = layout.layer(1002, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        top.shapes(macro_layer).insert(instance.dbbox())
for points in clusters.values():
    top.shapes(spare_layer).insert(box(points, 15.0))
for points in gates.values():
    top.shapes(gate_layer).insert(box(points, 25.0))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
layers = [
    ("1/0", 0xe4e4e4, 0xe4e4e4, 0),
    ("1002/0", 0x909090, 0x505050, 0),
    ("126/0", 0xb0c0e0, 0xb0c0e0, 0),
    ("1000/0", 0xe0a000, 0xe0a000, 0),
    ("1001/0", 0xd00000, 0xd00000, 0),
]
for source, fill, frame, pattern in layers:
    node = pya.LayerPropertiesNode()
    node.source = source + "@%d" % (index + 1)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 2
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png_file, 800, 540)
print("image: %d spare clusters and %d clock gates marked in %s" % (len(clusters), len(gates), png_file))
