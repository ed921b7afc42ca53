#!/usr/bin/env python3
"""Violation map of a router DRC report over the unit's die and tiles."""

import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

DIE = (244.08, 408.24)
TILE = 97.2
EAST_ORIGIN = 146.88
ROW_PITCH = 103.68
COLOURS = {"M1": "red", "M2": "blue", "M3": "green"}

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("picture")
parser.add_argument("--title", default="")
args = parser.parse_args()

# read the markers
with open(args.report) as stream:
    text = stream.read()
pattern = r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)"
markers = re.findall(pattern, text)
stated = len(re.findall(r"^violation type", text, re.M))
if stated != len(markers):
    sys.exit(f"drc_map: {stated} violations but {len(markers)} readable boxes in {args.report}")
print(f"drc_map: {len(markers)} violations in {args.report}")

# draw the die, the tiles and the markers by layer
figure, axes = plt.subplots(figsize=(4, 6.7), dpi=110)
axes.add_patch(Rectangle((0, 0), *DIE, fill=False, lw=1))
for tile in range(8):
    x = 0.0 if tile < 4 else EAST_ORIGIN
    y = (3 - tile % 4) * ROW_PITCH
    axes.add_patch(Rectangle((x, y), TILE, TILE, color="gray", alpha=0.15))
for layer in sorted({marker[4] for marker in markers}):
    points = [((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
              for x0, y0, x1, y1, name in markers if name == layer]
    axes.scatter([p[0] for p in points], [p[1] for p in points], s=4,
                 c=COLOURS.get(layer, "black"), label=f"{layer} ({len(points)})")
axes.set_xlim(0, DIE[0])
axes.set_ylim(0, DIE[1])
axes.set_aspect("equal")
axes.legend(fontsize=6, loc="upper right")
axes.set_title(args.title or f"{len(markers)} violations (um)", fontsize=8)
axes.tick_params(labelsize=6)
figure.tight_layout()
figure.savefig(args.picture)
print(f"drc_map: wrote {args.picture}")
