"""Layout picture with the clock gates and spare cells marked, from the routed GDS and DEF."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, def_path, image = sys.argv[1:4]

# PLACES FROM THE DEF
units = 1000
gates = []
spares = []
with open(def_path) as lines:
    in_components = False
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if master.startswith("ICG"):
                gates.append((x / units, y / units))
            elif name.startswith("spare_"):
                spares.append((x / units, y / units))
if not gates:
    sys.exit("picture_marks: no clock gate found in " + def_path)

# MARKS
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
gate_layer = layout.layer(1001, 0)
spare_layer = layout.layer(1002, 0)
for x, y in spares:
    top.shapes(spare_layer).insert(db.DBox(x - 0.6, y - 0.6, x + 1.2, y + 0.9))
for x, y in gates:
    top.shapes(gate_layer).insert(db.DBox(x - 2.5, y - 2.5, x + 3.0, y + 3.0))
top_name = top.name
marked = "/tmp/picture_marks_" + str(abs(hash(image))) + ".gds"
layout.write(marked)

# VIEW
view = lay.LayoutView()
view.load_layout(marked, True)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    source = node.source_layer, node.source_datatype
    if source == (1001, 0):
        node.fill_color = 0xff2020
        node.frame_color = 0xff2020
        node.dither_pattern = 0
        node.width = 2
    elif source == (1002, 0):
        node.fill_color = 0x20a0ff
        node.frame_color = 0x20a0ff
        node.dither_pattern = 0
    elif source in ((235, 0),):
        node.visible = True
    else:
        node.fill_color = 0x808080
        node.frame_color = 0x808080
        node.visible = source[0] in (19, 20)
    view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(image, 1600, 1000)
print(f"picture_marks: {len(gates)} clock gates and {len(spares)} spare cells marked in {image}")
