"""Layout picture of tsu for the README, from the final DEF."""

import os
import re
import struct
import sys
import zlib

import numpy
from numpy.lib.stride_tricks import sliding_window_view

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
build = os.environ.get("TSU_BUILD_DIR") or os.path.join(root, "build", "tsu")
definition = os.path.join(build, "final.def")
picture = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "runs", "tsu_layout.png")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Picture size
# We draw at four times the scale and average down, so that cells a fraction of a pixel wide still
# colour their pixel by the share of it they cover.
long_side = 760
oversample = 4
smoothing = 2

# Unit colours, as in picture_placed.py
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
background = (15, 15, 25)
macro_fill = (95, 110, 150)
macro_edge = (215, 225, 250)
metal_layers = ("M6", "M7")
metal_tint = 0.16
die_edge = (90, 90, 110)

# Cell sizes from the LEFs that the GDS uses
sizes = {}
lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs.append(os.path.join(platform, "lef", "fakeregfile_128x64.lef"))
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# DEF sections
text = open(definition).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
rows = re.findall(r"\nROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text)
del text

# Instances
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)")
instances = []
for name, master, x, y, orientation in pattern.findall(components):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    across, up = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        across, up = up, across
    instances.append((name.replace("\\", ""), master, float(x) / units_per_um, float(y) / units_per_um, across, up))
index = {instance[0]: number for number, instance in enumerate(instances)}
macros = [instance for instance in instances if instance[1].startswith("fakeregfile")]

# Units by name
label = numpy.full(len(instances), -1)
for number, instance in enumerate(instances):
    for unit, (prefix, _) in enumerate(units):
        if instance[0].startswith(prefix):
            label[number] = unit
            break
named = int((label >= 0).sum())

# Units by connection
# Synthesis leaves most logic cells unnamed, and the flow adds buffers with names of its own. Each round,
# a cell without a unit takes the unit that most of its neighbours on small nets already have. Nets over 40
# pins are clocks, resets and scan enables, which would pull everything into one unit.
pairs_net, pairs_cell = [], []
for number, block in enumerate(nets.split("\n    - ")[1:]):
    members = [index.get(name.replace("\\", ""), -1) for name, _ in
               re.findall(r"\( (\S+) (\S+) \)", block.split("+", 1)[0]) if name != "PIN"]
    members = [member for member in members if member >= 0]
    if 2 <= len(members) <= 40:
        pairs_net += [number] * len(members)
        pairs_cell += members
pairs_net = numpy.array(pairs_net)
pairs_cell = numpy.array(pairs_cell)
for _ in range(30):
    known = label[pairs_cell] >= 0
    net_votes = numpy.zeros((pairs_net.max() + 1, len(units)))
    numpy.add.at(net_votes, (pairs_net[known], label[pairs_cell[known]]), 1)
    cell_votes = numpy.zeros((len(instances), len(units)))
    numpy.add.at(cell_votes, pairs_cell, net_votes[pairs_net])
    taking = (label < 0) & (cell_votes.sum(axis=1) > 0)
    if not taking.any():
        break
    label[taking] = cell_votes[taking].argmax(axis=1)
print(f"picture: {len(instances)} cells, {named} named by unit, {int((label < 0).sum())} left without one")

# Canvas
scale = long_side / max(die[2] - die[0], die[3] - die[1])
fine = scale * oversample
width = int(round((die[2] - die[0]) * scale))
height = int(round((die[3] - die[1]) * scale))
canvas = numpy.zeros((height * oversample, width * oversample), dtype=numpy.uint8)


def box(left, bottom, right, top):
    """Fine pixel slice of a box in microns, y counted down from the top."""
    x0 = int(round((left - die[0]) * fine))
    x1 = max(x0 + 1, int(round((right - die[0]) * fine)))
    y0 = int(round((die[3] - top) * fine))
    y1 = max(y0 + 1, int(round((die[3] - bottom) * fine)))
    return slice(y0, y1), slice(x0, x1)


def shares(mask):
    """Share of each picture pixel that a fine mask covers."""
    return mask.reshape(height, oversample, width, oversample).mean(axis=(1, 3), dtype=numpy.float32)


def spread(values, radius):
    """Mean over a square of 2 radius + 1 pixels."""
    for axis in (-2, -1):
        pad = [(0, 0)] * values.ndim
        pad[axis] = (radius, radius)
        window = sliding_window_view(numpy.pad(values, pad, mode="edge"), 2 * radius + 1, axis=axis)
        values = window.mean(axis=-1)
    return values


# Rows, then cells
# Taps and fillers are left out and the rows of the 0.27 um site stand for them.
for site, x, y, count, step in rows:
    left, bottom = float(x) / units_per_um, float(y) / units_per_um
    right = left + int(count) * float(step) / units_per_um
    canvas[box(left, bottom, right, bottom + 0.27)] = 1
for number, (name, master, x, y, across, up) in enumerate(instances):
    if not master.startswith("fakeregfile"):
        canvas[box(x, y, x + across, y + up)] = 3 + label[number] if label[number] >= 0 else 2

# Unit areas
# Single cells are a fraction of a pixel, and drawn one by one they make a speckle that says nothing at
# this size and packs badly. We give each pixel the leading unit of the square around it instead, shaded
# in four steps by how much of the rows there the cells fill.
share = spread(numpy.stack([shares(canvas == value) for value in range(3 + len(units))]), smoothing)
del canvas
logic = share[2:].sum(axis=0)
fullness = numpy.ceil(4 * logic / numpy.maximum(share[1] + logic, 1e-6)) / 4
shade = (0.3 + 0.7 * fullness)[:, :, None]
leading = numpy.array([other, *[colour for _, colour in units]], dtype=numpy.float32)[share[2:].argmax(axis=0)]
image = numpy.array(physical) + (leading - numpy.array(physical)) * shade
image[share[0] > share[1] + logic] = background

# Upper metals of the signal routing
# A lone track tints its whole pixel, so we keep the tint faint and in white, apart from the unit colours.
wire = re.compile(r"(?:NEW|ROUTED) (?:" + "|".join(metal_layers) + r") \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)")
coverage = numpy.zeros((height * oversample, width * oversample), dtype=bool)
for x0, y0, x1, y1 in wire.findall(nets):
    x0, y0 = float(x0) / units_per_um, float(y0) / units_per_um
    x1 = x0 if x1 == "*" else float(x1) / units_per_um
    y1 = y0 if y1 == "*" else float(y1) / units_per_um
    coverage[box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))] = True
del nets
tint = metal_tint * (shares(coverage) > 0)[:, :, None]
image = image * (1 - tint) + 255 * tint

# Macros, drawn at the picture's own scale so that their edges stay sharp
for name, master, x, y, across, up in macros:
    x0 = int(round((x - die[0]) * scale))
    x1 = int(round((x + across - die[0]) * scale))
    y0 = int(round((die[3] - y - up) * scale))
    y1 = int(round((die[3] - y) * scale))
    image[y0:y1, x0:x1] = macro_edge
    image[y0 + 1:y1 - 1, x0 + 1:x1 - 1] = macro_fill

# Die edge
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = die_edge

# PNG writer, since the tools' Python has no imaging package
pixels = numpy.clip(numpy.round(image), 0, 255).astype(numpy.uint8)
data = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(data, 9)) + chunk(b"IEND", b"")
open(picture, "wb").write(png)
print(f"picture: {picture}, {width} x {height} pixels, {len(macros)} macros")
