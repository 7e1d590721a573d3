import csv
import os
import sys

import numpy
import klayout.lay as lay

folder = sys.argv[1]
scale = float(sys.argv[2]) if len(sys.argv) > 2 else 4.0

# INPUTS
with open(os.path.join(folder, "density.csv")) as handle:
    bins = list(csv.DictReader(handle))
with open(os.path.join(folder, "outline.csv")) as handle:
    shapes = list(csv.DictReader(handle))
if not bins or not shapes:
    sys.exit(f"density_map: no bins or no outline in {folder}")
die = next(shape for shape in shapes if shape["kind"] == "die")
die_width = float(die["x2"])
die_height = float(die["y2"])

# Colours run from blue through yellow at 60% to red at 100%.
stops = numpy.array([0.0, 0.3, 0.6, 0.8, 1.0])
colours = numpy.array([[40, 60, 160], [60, 170, 200], [240, 220, 60], [240, 130, 40], [200, 30, 30]])


def colour(density):
    value = min(max(density, 0.0), 1.0)
    red, green, blue = (int(numpy.interp(value, stops, colours[:, channel])) for channel in range(3))
    return 0xFF000000 | red << 16 | green << 8 | blue


# CANVAS
legend = 60
width = int(round(die_width * scale)) + legend
height = int(round(die_height * scale))
image = numpy.full((height, width), 0xFFFFFFFF, dtype=numpy.uint32)


def pixels(x1, y1, x2, y2):
    left = int(round(float(x1) * scale))
    right = int(round(float(x2) * scale))
    top = height - int(round(float(y2) * scale))
    bottom = height - int(round(float(y1) * scale))
    return max(left, 0), max(top, 0), min(right, width - legend), min(bottom, height)


def outline(x1, y1, x2, y2, value, thickness=1):
    left, top, right, bottom = pixels(x1, y1, x2, y2)
    image[top:top + thickness, left:right] = value
    image[bottom - thickness:bottom, left:right] = value
    image[top:bottom, left:left + thickness] = value
    image[top:bottom, right - thickness:right] = value


# BINS
# A bin without free area is drawn grey.
for entry in bins:
    left, top, right, bottom = pixels(entry["x1"], entry["y1"], entry["x2"], entry["y2"])
    value = 0xFFC8C8C8 if entry["density"] == "" else colour(float(entry["density"]))
    image[top:bottom, left:right] = value

# OUTLINES
for shape in shapes:
    corners = (shape["x1"], shape["y1"], shape["x2"], shape["y2"])
    if shape["kind"] == "macro":
        outline(*corners, 0xFF000000, 2)
    elif shape["kind"] == "notch":
        left, top, right, bottom = pixels(*corners)
        image[top:bottom, left:right] = 0xFFFFFFFF
        outline(*corners, 0xFFD000D0, 3)
    elif shape["kind"] == "die":
        outline(*corners, 0xFF000000, 1)

# LEGEND
# The bar spans 0 to 100% from bottom to top, with ticks every 20% and a long tick at 60%.
bar_left = width - legend + 20
bar_right = bar_left + 20
for row in range(height):
    image[row, bar_left:bar_right] = colour(1.0 - row / (height - 1))
for percent in range(0, 101, 20):
    row = min(int(round((1.0 - percent / 100.0) * (height - 1))), height - 2)
    length = 14 if percent == 60 else 6
    image[row:row + 2, bar_right:bar_right + length] = 0xFF000000

# PNG
buffer = lay.PixelBuffer(width, height)
for row in range(height):
    for column in range(width):
        buffer.set_pixel(column, row, int(image[row, column]))
png_file = os.path.join(folder, "density.png")
buffer.write_png(png_file)
print(f"density_map: {len(bins)} bins drawn in {png_file} ({width} x {height} pixels)")
