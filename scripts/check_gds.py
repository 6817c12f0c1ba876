# Holds the GDS's top cell and its size to the LEF abstract. Run in KLayout:
#   klayout -zz -rd gds=GDS -rd lef=LEF -rd top=TOP -r scripts/check_gds.py
import re
import sys

import pya

# Half a nanometre covers the rounding of either file.
TOLERANCE_UM = 0.0005

gds_path, lef_path, top_name = gds, lef, top  # noqa: F821, set by -rd


def fail(message):
    print(f"check_views: FAIL {message}")
    sys.exit(1)


# Size of the macro in the LEF
size = origin = None
in_macro = False
for line in open(lef_path):
    words = line.replace(";", " ").split()
    if words[:2] == ["MACRO", top_name]:
        in_macro = True
    elif in_macro and words[:1] == ["SIZE"]:
        size = (float(words[1]), float(words[3]))
    elif in_macro and words[:1] == ["ORIGIN"]:
        origin = (float(words[1]), float(words[2]))
    elif in_macro and words[:2] == ["END", top_name]:
        break
if size is None:
    fail(f"{lef_path} gives no SIZE for macro {top_name}")
origin = origin or (0.0, 0.0)

# Top cell of the GDS
layout = pya.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"{gds_path} has top cells {tops}, not {top_name} alone")
box = layout.top_cell().dbbox()
found = (box.left, box.bottom, box.right, box.top)
wanted = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
print(f"check_views: {re.sub(r'^.*/', '', gds_path)} top cell {top_name}, {box.width():g} x {box.height():g} um "
      f"from ({box.left:g}, {box.bottom:g})")
if max(abs(a - b) for a, b in zip(found, wanted)) > TOLERANCE_UM:
    fail(f"{gds_path} spans {found}, the LEF {size[0]:g} x {size[1]:g} um at origin {origin}")
