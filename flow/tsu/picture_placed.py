"""Picture of a placed tsu DEF for the run records: each cell drawn in the colour of its unit."""

import glob
import os
import re
import struct
import sys
import zlib

import numpy

definition, picture = sys.argv[1], sys.argv[2]
scale = 4.0
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Cell sizes from the platform LEFs
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

units = [
    ("banks", (250, 250, 250)),
    ("issue_queue", (230, 60, 60)),
    ("rename", (240, 160, 40)),
    ("scoreboard", (240, 220, 60)),
    ("intake", (170, 110, 230)),
    ("completion", (200, 80, 200)),
    ("operand_stage", (60, 200, 90)),
    ("load_buffer", (60, 160, 240)),
    ("store_buffer", (40, 220, 220)),
    ("pmc_port", (255, 120, 160)),
]
other = (110, 110, 110)
physical = (45, 45, 60)

text = open(definition).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
width = int((die[2] - die[0]) * scale) + 1
height = int((die[3] - die[1]) * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = (15, 15, 25)

section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)")
for name, master, x, y, orientation in pattern.findall(section):
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    name = name.replace("\\", "")
    colour = other
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        colour = physical
    for unit, unit_colour in units:
        if name.startswith(unit):
            colour = unit_colour
            break
    left = int((float(x) / units_per_um - die[0]) * scale)
    bottom = int((float(y) / units_per_um - die[1]) * scale)
    right = max(left + 1, int((float(x) / units_per_um + w - die[0]) * scale))
    top = max(bottom + 1, int((float(y) / units_per_um + h - die[1]) * scale))
    image[height - top:height - bottom, left:right] = colour

# PNG writer, since the tools' Python has no imaging package
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
open(picture, "wb").write(png)
print(f"picture: {picture}, {width} x {height} pixels")
