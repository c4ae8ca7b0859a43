# Layout readback

import os
import sys

import klayout.db


def fail(message):
    print(f"check_gds: FAIL {message}")
    sys.exit(1)


path, top_name = sys.argv[1], sys.argv[2]
print(f"check_gds: reading {path}", flush=True)
if not os.path.isfile(path):
    fail(f"{path} is missing")
if os.path.getsize(path) == 0:
    fail(f"{path} is empty")

# Read the stream
layout = klayout.db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"{path} does not read: {error}")

# Check the top cell and its contents
top_names = [cell.name for cell in layout.top_cells()]
if top_names != [top_name]:
    fail(f"{path} has top cells {top_names}, expected {top_name} alone")
top = layout.cell(top_name)
placements = top.child_instances()
if layout.cells() < 2 or placements == 0:
    fail(f"{path} has no cells under {top_name}")
box = top.dbbox()
print(f"check_gds: {path}, top cell {top_name} of {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {placements} placements in the top, {layout.layers()} layers")
