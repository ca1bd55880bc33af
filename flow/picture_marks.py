"""Layout picture with the clock gates, spare cells and macros marked, from the routed GDS and DEF."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, def_path, image = sys.argv[1:4]
if len(sys.argv) > 4:
    lef_dir = sys.argv[4]
elif "PLATFORM_DIR" in os.environ:
    lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
else:
    sys.exit("picture_marks: give the macros' LEF folder as the fourth argument or set PLATFORM_DIR")

# PLACES FROM THE DEF
units = 1000
gates = []
spares = {"grid": [], "register": [], "loop": []}
macros = []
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
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if master.startswith("ICG"):
                gates.append((x / units, y / units))
            elif master.startswith("fakeram"):
                macros.append((name, master, x / units, y / units, match.group(5)))
            elif name.startswith("spare_loop_"):
                spares["loop"].append((x / units, y / units))
            elif name.startswith("spare_register"):
                spares["register"].append((x / units, y / units))
            elif name.startswith("spare_"):
                spares["grid"].append((x / units, y / units))
if not gates:
    sys.exit("picture_marks: no clock gate found in " + def_path)

# MACRO SIZES FROM THEIR LEF
# The GDS holds no layout for the SRAMs, so their outlines come from each master's SIZE, turned with the
# component's orientation.
sizes = {}
for master in sorted({macro[1] for macro in macros}):
    lef = os.path.join(lef_dir, master + ".lef")
    if not os.path.isfile(lef):
        sys.exit(f"picture_marks: no LEF for {master} in {lef_dir}")
    with open(lef) as text:
        found = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read())
    if not found:
        sys.exit("picture_marks: no SIZE in " + lef)
    sizes[master] = float(found.group(1)), float(found.group(2))

# MARKS
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
gate_layer = layout.layer(1001, 0)
spare_layers = {"grid": layout.layer(1002, 0), "register": layout.layer(1003, 0), "loop": layout.layer(1004, 0)}
macro_layer = layout.layer(1005, 0)
for cluster, places in spares.items():
    for x, y in places:
        top.shapes(spare_layers[cluster]).insert(db.DBox(x - 0.6, y - 0.6, x + 1.2, y + 0.9))
for x, y in gates:
    top.shapes(gate_layer).insert(db.DBox(x - 2.5, y - 2.5, x + 3.0, y + 3.0))
for _, master, x, y, orientation in macros:
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
top_name = top.name
marked = "/tmp/picture_marks_" + str(abs(hash(image))) + ".gds"
layout.write(marked)

# VIEW
view = lay.LayoutView()
view.load_layout(marked, True)
view.max_hier()
# Grid spares blue, the register cluster magenta and the loop's clusters green.
spare_colours = {(1002, 0): 0x20a0ff, (1003, 0): 0xe040e0, (1004, 0): 0x30e030}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    source = node.source_layer, node.source_datatype
    if source == (1001, 0):
        node.fill_color = 0xff2020
        node.frame_color = 0xff2020
        node.dither_pattern = 0
        node.width = 2
    elif source in spare_colours:
        node.fill_color = spare_colours[source]
        node.frame_color = spare_colours[source]
        node.dither_pattern = 0
    elif source == (1005, 0):
        node.frame_color = 0xffd000
        node.dither_pattern = 1
        node.width = 2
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
print(f"picture_marks: {len(gates)} clock gates, {len(spares['grid'])} grid spares, {len(spares['register'])} register "
      f"cluster spares, {len(spares['loop'])} loop spares and {len(macros)} macros marked in {image}")
