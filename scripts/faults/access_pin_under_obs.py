#!/usr/bin/env python3
# Deliberate fault for the pin-access trial: writes a copy of a block LEF with
# one signal pin moved from its edge into the outline, under the obstruction
# that covers every layer.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", default="pix_data[0]")
parser.add_argument("--depth", type=float, default=2.0)
args = parser.parse_args()

text = open(args.source).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
width, height = float(size.group(1)), float(size.group(2))
pin = re.search(r"^\s*PIN\s+%s\s*$.*?^\s*END\s+%s\s*$" % (re.escape(args.pin), re.escape(args.pin)), text, re.M | re.S)
if not pin:
    sys.exit(f"no pin {args.pin} in {args.source}")
rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())

# Inward from whichever edge the pin touches
if x1 == 0:
    x1, x2 = x1 + args.depth, x2 + args.depth
elif x2 == width:
    x1, x2 = x1 - args.depth, x2 - args.depth
elif y1 == 0:
    y1, y2 = y1 + args.depth, y2 + args.depth
elif y2 == height:
    y1, y2 = y1 - args.depth, y2 - args.depth
else:
    sys.exit(f"pin {args.pin} is on no edge")

moved = pin.group(0)[:rect.start()] + f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" + pin.group(0)[rect.end():]
open(args.target, "w").write(text[:pin.start()] + moved + text[pin.end():])
print(f"pin {args.pin} moved {args.depth:g} um inside the outline in {args.target}: {x1:g} {y1:g} {x2:g} {y2:g}")
