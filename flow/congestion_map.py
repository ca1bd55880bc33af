"""Global route congestion map from the router's guides and the routing tracks of each layer."""
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

guides_path, tracks_path, image = sys.argv[1:4]

# BINS
# Upper bounds of demand over tracks, with each bin's colour and label. A gcell exactly full is in the 90-100% bin.
BINS = [
    (0.5, 0x203c78, "below 50%"),
    (0.7, 0x2e9e50, "50-70%"),
    (0.9, 0xe0c020, "70-90%"),
    (1.0, 0xff8000, "90-100%"),
    (float("inf"), 0xff2020, "above 100%"),
]


def fail(message):
    sys.exit("congestion_map: FAIL " + message)


# DIE, TRACKS AND MACROS
if not os.path.isfile(tracks_path):
    fail("no track file " + tracks_path)
units = 1000
die = None
layers = {}
macros = []
with open(tracks_path) as lines:
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "units":
            units = int(fields[1])
        elif fields[0] == "die":
            die = [int(value) for value in fields[1:5]]
        elif fields[0] == "layer":
            numbers = [int(value) for value in fields[3:]]
            tracks = []
            for start in range(0, len(numbers), 3):
                origin, count, step = numbers[start:start + 3]
                tracks.extend(origin + index * step for index in range(count))
            layers[fields[1]] = (fields[2], sorted(tracks))
        elif fields[0] == "macro":
            macros.append((fields[1], fields[2], [int(value) for value in fields[3:7]]))
if die is None or not layers:
    fail("no die area or routing layer in " + tracks_path)

# GUIDES
if not os.path.isfile(guides_path):
    fail("no guide file " + guides_path)
boxes = []
nets = 0
with open(guides_path) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 5:
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
        elif len(fields) == 1 and fields[0] not in "()":
            nets += 1
if not boxes:
    fail("no guide in " + guides_path)

# GCELL GRID
# The guides are whole gcells, and the last column and row reach to the die edge.
size = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes)
columns = (die[2] - die[0]) // size
rows = (die[3] - die[1]) // size
misaligned = sum(1 for x1, y1, _, _, _ in boxes if (x1 - die[0]) % size or (y1 - die[1]) % size)
if size <= 0 or misaligned:
    fail(f"{misaligned} guides are off a {size} unit gcell grid")
column_edges = [die[0] + index * size for index in range(columns)] + [die[2]]
row_edges = [die[1] + index * size for index in range(rows)] + [die[3]]


def cell_range(low, high, origin, count):
    return min((low - origin) // size, count - 1), min((high - 1 - origin) // size, count - 1)


# TRACKS PER GCELL
# A horizontal layer's tracks in a gcell are those whose y lies in its row, and a vertical layer's those whose x
# lies in its column. Tracks under macros and power straps are counted too, so the totals exceed the router's
# resources, which leave them out.
capacity = {}
for name, (direction, tracks) in layers.items():
    edges = row_edges if direction == "HORIZONTAL" else column_edges
    counts = [0] * (len(edges) - 1)
    for track in tracks:
        if edges[0] <= track < edges[-1]:
            counts[min((track - edges[0]) // size, len(counts) - 1)] += 1
    capacity[name] = counts

# DEMAND PER GCELL
# Demand here is the guides', not the router's own usage figure. A guide that runs along its layer's direction
# across a gcell edge takes one track on that edge, shared half and half by the two gcells beside it, so a gcell's
# demand is the mean of its two edges and the totals are the edges crossed, as the router counts them. Guides of one
# gcell (vias and pin access) cross no edge and take none.
demand = {name: [0.0] * (columns * rows) for name in layers}
edges = {name: 0 for name in layers}
outside = {}
for x1, y1, x2, y2, name in boxes:
    if name not in demand:
        outside[name] = outside.get(name, 0) + 1
        continue
    first_column, last_column = cell_range(x1, x2, die[0], columns)
    first_row, last_row = cell_range(y1, y2, die[1], rows)
    counts = demand[name]
    if layers[name][0] == "HORIZONTAL":
        edges[name] += last_column - first_column
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column):
                counts[row * columns + column] += 0.5
                counts[row * columns + column + 1] += 0.5
    else:
        edges[name] += last_row - first_row
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row):
                counts[row * columns + column] += 0.5
                counts[(row + 1) * columns + column] += 0.5


def tracks_at(name, column, row):
    return capacity[name][row] if layers[name][0] == "HORIZONTAL" else capacity[name][column]


# WORST LAYER PER GCELL
worst = [0.0] * (columns * rows)
worst_layer = [""] * (columns * rows)
for name in layers:
    counts = demand[name]
    for row in range(rows):
        for column in range(columns):
            index = row * columns + column
            used = counts[index]
            if not used:
                continue
            tracks = tracks_at(name, column, row)
            ratio = used / tracks if tracks else float("inf")
            if ratio > worst[index]:
                worst[index] = ratio
                worst_layer[index] = name

# TOTALS
print(f"congestion_map: {nets} nets, {len(boxes)} guides, gcells of {size / units:g} um, {columns} x {rows}")
print("congestion_map: layer direction tracks demand usage_pct gcells_over_100pct edges_crossed")
for name, (direction, _) in layers.items():
    total_tracks = sum(capacity[name]) * (rows if direction == "VERTICAL" else columns)
    total_demand = sum(demand[name])
    over = sum(1 for row in range(rows) for column in range(columns)
               if demand[name][row * columns + column] > tracks_at(name, column, row))
    usage = 100 * total_demand / total_tracks if total_tracks else 0.0
    print(f"congestion_map: {name} {direction.lower()} {total_tracks} {total_demand:g} {usage:.2f} {over} {edges[name]}")
for name, count in sorted(outside.items()):
    print(f"congestion_map: {count} guides on {name}, outside the routing layers, not counted")

# TIGHTEST GCELLS
print("congestion_map: tightest gcells (x1 y1 x2 y2 um, layer, demand/tracks)")
for index in sorted(range(columns * rows), key=lambda index: -worst[index])[:5]:
    column, row = index % columns, index // columns
    name = worst_layer[index]
    box = [column_edges[column], row_edges[row], column_edges[column + 1], row_edges[row + 1]]
    print("congestion_map:  " + " ".join(f"{value / units:.2f}" for value in box)
          + f" {name} {demand[name][index]}/{tracks_at(name, column, row)} {100 * worst[index]:.0f}%")

# MAP
layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("congestion")
bin_layers = [layout.layer(100 + number, 0) for number in range(len(BINS))]
bin_counts = [0] * len(BINS)
regions = [db.Region() for _ in BINS]
for index, ratio in enumerate(worst):
    number = next(number for number, (bound, _, _) in enumerate(BINS) if ratio < bound or ratio == bound == 1.0)
    bin_counts[number] += 1
    column, row = index % columns, index // columns
    regions[number].insert(db.Box(column_edges[column], row_edges[row], column_edges[column + 1], row_edges[row + 1]))
for region, layer in zip(regions, bin_layers):
    top.shapes(layer).insert(region.merged())

macro_layer = layout.layer(200, 0)
for _, _, box in macros:
    top.shapes(macro_layer).insert(db.Box(*box))
die_layer = layout.layer(201, 0)
top.shapes(die_layer).insert(db.Box(*die))

# LEGEND
# Swatches and labels go below the die, one per bin.
legend_layer = layout.layer(202, 0)
swatch = (die[2] - die[0]) // 60
step = (die[2] - die[0]) // len(BINS)
for number, (_, _, label) in enumerate(BINS):
    x = die[0] + number * step
    y = die[1] - 3 * swatch
    top.shapes(bin_layers[number]).insert(db.Box(x, y, x + swatch, y + swatch))
    text = db.Text(f"{label}: {bin_counts[number]}", db.Trans(x + 2 * swatch, y))
    text.size = swatch
    top.shapes(legend_layer).insert(text)
for number, (_, _, label) in enumerate(BINS):
    print(f"congestion_map: {label}: {bin_counts[number]} gcells")

with tempfile.TemporaryDirectory() as folder:
    marked = os.path.join(folder, "congestion.gds")
    layout.write(marked)

    # VIEW
    view = lay.LayoutView()
    view.load_layout(marked, True)
    view.max_hier()
    colours = {(100 + number, 0): colour for number, (_, colour, _) in enumerate(BINS)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        source = node.source_layer, node.source_datatype
        if source in colours:
            node.fill_color = colours[source]
            node.frame_color = colours[source]
            node.dither_pattern = 0
        elif source == (200, 0):
            node.frame_color = 0xffffff
            node.dither_pattern = 1
            node.width = 2
        elif source == (201, 0):
            node.frame_color = 0xa0a0a0
            node.dither_pattern = 1
        else:
            node.frame_color = 0xffffff
            node.fill_color = 0xffffff
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", "#ffffff")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(swatch / units))
    view.commit_config()
    view.zoom_fit()
    view.save_image(image, 1600, 1100)
print(f"congestion_map: {image}")
