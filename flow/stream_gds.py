import os
import re
import sys

import pya

def fail(message):
    print("gds: " + message)
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# paths in the .lyt count from the DEF's folder, so every LEF and the map are given in full
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.read_lef_with_def = False

# cells come from their GDS, never from LEF abstracts
cell_layouts = []
for path in cells.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

# every cell must have a layout, except those named as empty. Cells that both SRAMs hold are read twice and
# the second copy gets a suffix.
empty_pattern = re.compile(allow_empty) if allow_empty else None
empty = []
for cell in layout.each_cell():
    name = re.sub(r"\$\d+$", "", cell.name)
    if cell.is_empty() and not (empty_pattern and empty_pattern.fullmatch(name)):
        empty.append(cell.name)
if empty:
    fail("%d cells have no layout, first %s" % (len(empty), empty[0]))

top = layout.top_cells()
if len(top) != 1:
    fail("%d top cells" % len(top))

# the kit's map puts the DEF's pins on the pin datatype (2) of each metal and their names on its text
# datatype (25), where the decks look for them
pins = {}
labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 2:
        pins[info.layer] = top[0].shapes(index).size()
    elif info.datatype == 25:
        labels[info.layer] = top[0].shapes(index).size()
unlabelled = [layer for layer, count in pins.items() if count and not labels.get(layer)]
if not any(pins.values()) or unlabelled:
    fail("pin shapes on layers %s, labels on layers %s" % (sorted(pins), sorted(labels)))

layout.write(gds_file)
print("gds: wrote %s, top cell %s, %d cells, %d pin shapes, %d labels" % (gds_file, top[0].name, layout.cells(),
                                                                      sum(pins.values()), sum(labels.values())))
