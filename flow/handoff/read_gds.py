import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="read a hand-off GDS back against its LEF")
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--block", default="")
parser.add_argument("--copies", type=int, default=0)
parser.add_argument("--block-lef", default="")
arguments = parser.parse_args()
failures = 0


def check(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failures += not passed


def lef_macro(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not macro or not size:
        sys.exit(f"FAIL: {path} gives no MACRO or SIZE")
    return macro.group(1), float(size.group(1)), float(size.group(2))


name, width, height = lef_macro(arguments.lef)
layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
check("gds/top", tops == [name], f"top cells {' '.join(tops)}")
top = layout.cell(name)
if top is None:
    sys.exit(f"FAIL: {arguments.gds} has no cell {name}")

box = top.dbbox()
check("gds/size", abs(box.width() - width) < 0.001 and abs(box.height() - height) < 0.001 and box.left == 0 and box.bottom == 0,
      f"GDS {box}, LEF {width} x {height} um")

# the partition's layout must be merged in, not left as an empty reference
if arguments.block:
    block, block_width, block_height = lef_macro(arguments.block_lef)
    cell = layout.cell(block)
    copies = [instance for instance in top.each_inst() if instance.cell.name == block]
    check(f"gds/{block}/copies", len(copies) == arguments.copies, f"{len(copies)} placed, {arguments.copies} expected")
    shapes = 0
    if cell is not None:
        shapes = sum(cell.dbbox_per_layer(index).area() > 0 for index in layout.layer_indexes())
        inner = cell.dbbox()
        check(f"gds/{block}/size", abs(inner.width() - block_width) < 0.001 and abs(inner.height() - block_height) < 0.001,
              f"GDS {inner}, LEF {block_width} x {block_height} um")
    check(f"gds/{block}/layout", shapes > 0, f"{shapes} layers drawn in {block}")

print(f"GDS READ-BACK {'FAIL' if failures else 'PASS'} {name}")
sys.exit(1 if failures else 0)
