"""Congestion picture of the global route, from the usage map that route.tcl writes."""

import csv
import sys

import klayout.lay as lay

source, picture = sys.argv[1], sys.argv[2]
scale = 6

with open(source) as table:
    cells = [(int(row["x"]), int(row["y"]), float(row["usage"])) for row in csv.DictReader(table)]
width = max(x for x, _, _ in cells) + 1
height = max(y for _, y, _ in cells) + 1


# Blue for an idle gcell through green and yellow to red at full use; white past it
def colour(usage):
    if usage > 1.0:
        return 0xFFFFFFFF
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 170, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            rgb = [round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb)]
            return 0xFF000000 | (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0xFFDC1E1E


pixels = lay.PixelBuffer(width * scale, height * scale)
for x, y, usage in cells:
    value = colour(usage)
    for dx in range(scale):
        for dy in range(scale):
            pixels.set_pixel(x * scale + dx, (height - 1 - y) * scale + dy, value)
pixels.write_png(picture)
print(f"congestion picture: {picture}, {width} x {height} gcells, fullest {max(u for _, _, u in cells):.2f}")
