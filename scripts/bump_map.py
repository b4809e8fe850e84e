import argparse
import csv
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

PAD_UM = 16.0
CLEARANCE_UM = 25.0

parser = argparse.ArgumentParser(description="draw the top's bump map over its outline")
parser.add_argument("--bumps", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=2400)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# layout from the def

units = None
die = None
partitions = []
keepouts = []
with open(arguments.def_file) as lines:
    section = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("BLOCKAGES"):
            section = "blockages"
        elif line.startswith("END COMPONENTS") or line.startswith("END BLOCKAGES"):
            section = None
        elif line.startswith(("SPECIALNETS", "NETS")):
            break
        elif section == "components":
            match = re.match(r"\s*- (\S+) sfe_partition \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                partitions.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
        elif section == "blockages":
            match = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                keepouts.append([int(value) for value in match.groups()])

if units is None or die is None:
    fail(f"{arguments.def_file} has no units or die area")
if len(partitions) != 8:
    fail(f"{arguments.def_file} places {len(partitions)} partitions, not 8")
if len(keepouts) != 1:
    fail(f"{arguments.def_file} has {len(keepouts)} placement blockages, and the keep-out should be the only one")
keepout = [value / units for value in keepouts[0]]

size = None
with open(arguments.partition_lef) as lines:
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
if size is None:
    fail(f"{arguments.partition_lef} gives no SIZE")

bumps = []
with open(arguments.bumps) as table:
    rows = [line for line in table if not line.startswith("#")]
for row in csv.DictReader(rows):
    if row["net"] not in ("VDD", "VSS"):
        fail(f"bump on unknown net {row['net']}")
    bumps.append((row["net"], float(row["x"]), float(row["y"])))
if not bumps:
    fail(f"{arguments.bumps} lists no bumps")

# figures

def pad_gap(x, y):
    half = PAD_UM / 2
    gap_x = max(keepout[0] - (x + half), (x - half) - keepout[2], 0.0)
    gap_y = max(keepout[1] - (y + half), (y - half) - keepout[3], 0.0)
    return math.hypot(gap_x, gap_y)


nearest = min(bumps, key=lambda bump: pad_gap(bump[1], bump[2]))
xs = sorted({bump[1] for bump in bumps})
ys = sorted({bump[2] for bump in bumps})
print(f"outline {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um")
print(f"keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f} um")
print(f"bumps {len(bumps)}: VDD {sum(b[0] == 'VDD' for b in bumps)}, VSS {sum(b[0] == 'VSS' for b in bumps)}, "
      f"{len(xs)} columns by {len(ys)} rows")
print(f"pitch {min(b - a for a, b in zip(xs, xs[1:])):.3f} um across, {min(b - a for a, b in zip(ys, ys[1:])):.3f} um up")
print(f"nearest pad edge to the keep-out {pad_gap(nearest[1], nearest[2]):.3f} um ({nearest[0]} at {nearest[1]} {nearest[2]})")

# drawing

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bump_map")
styles = {}


def layer(name, fill, frame, pattern, width=1):
    index = layout.layer(db.LayerInfo(len(styles) + 1, 0, name))
    styles[index] = (fill, frame, pattern, width)
    return index


outline_layer = layer("outline", 0xffffff, 0x202020, 1, 3)
partition_layer = layer("partition", 0xd8dce8, 0x8088a0, 0)
clearance_layer = layer("clearance", 0xffe0b0, 0xd08000, 0)
keepout_layer = layer("keep-out", 0xff9020, 0x803000, 0)
vdd_layer = layer("VDD", 0xd02020, 0x801010, 0)
vss_layer = layer("VSS", 0x2040d0, 0x102070, 0)
text_layer = layer("text", 0x202020, 0x202020, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


def label(text, x, y, height, centred=True):
    region = db.TextGenerator.default_generator().text(text, layout.dbu, height)
    bounds = region.bbox()
    dx = round(x / layout.dbu) - (bounds.center().x if centred else bounds.left)
    dy = round(y / layout.dbu) - bounds.center().y
    top.shapes(text_layer).insert(region.moved(dx, dy))


die_um = [value / units for value in die]
top.shapes(outline_layer).insert(box(*die_um))

width, height = size
for name, x, y, orient in partitions:
    x0, y0 = x / units, y / units
    top.shapes(partition_layer).insert(box(x0, y0, x0 + width, y0 + height))
    label(name, x0 + width / 2, y0 + height / 2, 9)

# the clearance is every point within 25 um of the keep-out, a square with rounded corners
clearance = db.DPolygon(box(keepout[0] - CLEARANCE_UM, keepout[1] - CLEARANCE_UM,
                            keepout[2] + CLEARANCE_UM, keepout[3] + CLEARANCE_UM))
top.shapes(clearance_layer).insert(clearance.round_corners(0, CLEARANCE_UM, 64))
top.shapes(keepout_layer).insert(box(*keepout))

half = PAD_UM / 2
for net, x, y in bumps:
    top.shapes(vdd_layer if net == "VDD" else vss_layer).insert(box(x - half, y - half, x + half, y + half))

# legend below the outline

legend_y = die_um[1] - 22
entries = [(vdd_layer, "VDD bump, 16 um pad"), (vss_layer, "VSS bump, 16 um pad"), (keepout_layer, "thermal monitor keep-out, 35 x 35 um"),
           (clearance_layer, "25 um clearance, no pad inside"), (partition_layer, "sfe_partition")]
x = die_um[0]
for index, text in entries:
    top.shapes(index).insert(box(x, legend_y - 6, x + 12, legend_y + 6))
    label(text, x + 18, legend_y, 8, centred=False)
    x += 18 + len(text) * 5.4 + 24
label(f"sfe, {die_um[2] - die_um[0]:.1f} x {die_um[3] - die_um[1]:.1f} um, {len(bumps)} bumps at a 50 um pitch",
      (die_um[0] + die_um[2]) / 2, die_um[3] + 16, 10)

# picture

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for layer_index, (fill, frame, pattern, line_width) in styles.items():
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 12
frame = db.DBox(die_um[0] - margin, legend_y - 14, die_um[2] + margin, die_um[3] + 30)
view.zoom_box(frame)
picture_height = round(arguments.width * frame.height() / frame.width())
view.save_image(arguments.output, arguments.width, picture_height)
print(f"wrote {arguments.output}, {arguments.width} x {picture_height} pixels")
