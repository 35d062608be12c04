import math
import os
import re
import sys

lef_path, which = sys.argv[1], sys.argv[2]
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef_path).read())
fold_width, fold_height = float(size.group(1)), float(size.group(2))

# x on the M5 track and site grid, y on the M4, M6 track and row grid
x_grid = 0.432
y_grid = 8.64
inset = 1.08
channel = math.floor(float(os.environ.get("TOP_CHANNEL_UM", "12")) / x_grid) * x_grid
strip = float(os.environ.get("TOP_STRIP_UM", "64"))


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


die_width = up(5 * channel + 4 * fold_width, x_grid)

# the strip is the taller of what routing needs and what the outline's
# aspect ratio asks for, with the partitions' lower edge on the row grid
aspect = float(os.environ.get("TOP_ASPECT", "1.6"))
aspect_strip = die_width / aspect - fold_height - 2 * inset
fold_y = round(max(inset + strip, inset + aspect_strip) / y_grid) * y_grid
fold_y = max(fold_y, up(inset + strip, y_grid))
die_height = up(fold_y + fold_height + inset, 0.27)

if which == "die":
    print(f"0 0 {die_width:.3f} {die_height:.3f}")
else:
    print(f"{inset:.3f} {inset:.3f} {die_width - inset:.3f} {die_height - inset:.3f}")
