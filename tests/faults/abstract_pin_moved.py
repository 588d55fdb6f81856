#!/usr/bin/env python3
# =============================================================================
# abstract_pin_moved.py : abstract LEF with one pin off its track
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy an abstract LEF with one M5 signal pin moved by one M5 track.")
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--pin", default="refill_ready")
args = parser.parse_args()

# M5 track pitch
tech = open(args.tech_lef).read()
layer = re.search(r"^LAYER M5\s*\n(.*?)^END M5", tech, re.S | re.M)
pitch = re.search(r"^\s*PITCH\s+([0-9.]+)", layer.group(1), re.M) if layer else None
if not pitch:
    sys.exit(f"no M5 pitch in {args.tech_lef}")
pitch = float(pitch.group(1))

# The pin's one M5 rectangle, moved across the vertical M5 tracks
lines = open(args.lef).read().split("\n")
if f"  PIN {args.pin}" not in lines:
    sys.exit(f"no pin {args.pin} in {args.lef}")
start = lines.index(f"  PIN {args.pin}")
end = lines.index(f"  END {args.pin}", start)
rects = [number for number in range(start, end) if lines[number].strip().startswith("RECT")]
layers = [lines[number].split()[1] for number in range(start, end) if lines[number].strip().startswith("LAYER")]
if len(rects) != 1 or layers != ["M5"]:
    sys.exit(f"pin {args.pin} is not one M5 rectangle: layers {layers}, {len(rects)} rectangles")

line = lines[rects[0]]
x_low, y_low, x_high, y_high = (float(value) for value in line.split()[1:5])
moved = f"{x_low + pitch:.4f} {y_low:.4f} {x_high + pitch:.4f} {y_high:.4f}"
lines[rects[0]] = line[: line.index("RECT")] + f"RECT  {moved} ;"

with open(args.out, "w") as file:
    file.write("\n".join(lines))
print(f"fault {args.pin}: {line.strip()} -> {lines[rects[0]].strip()} (M5 pitch {pitch} um)")
