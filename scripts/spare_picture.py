import argparse
import re
import struct
import zlib

from check_floorplan import read_spare_use

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--used")
options = parser.parse_args()

# LAYOUT
# Die, macros, flops and spares from the DEF, cell origins only.
text = open(options.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
cells = re.findall(r"^\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \)", components, re.M)
if not cells:
    raise SystemExit("no placed cells in %s" % options.def_file)

scale = options.width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = [bytearray(3 * options.width) for _ in range(height)]


def paint(x, y, size, color):
    column = int((x - die[0]) * scale)
    row = height - 1 - int((y - die[1]) * scale)
    for r in range(max(0, row - size + 1), min(height, row + 1)):
        for c in range(max(0, column), min(options.width, column + size)):
            image[r][3 * c:3 * c + 3] = bytes(color)


# Macro outlines from the LEF sizes in the DEF are not at hand, so a macro
# is drawn as the area its origin and the platform's sizes give.
MACRO_SIZES = {"fakeram7_256x32": (8.36, 42.0), "fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0)}
for name, master, x, y in cells:
    if master in MACRO_SIZES:
        width, tall = MACRO_SIZES[master]
        for dy in range(0, int(tall * units), max(1, int(1 / scale))):
            for dx in range(0, int(width * units), max(1, int(1 / scale))):
                paint(int(x) + dx, int(y) + dy, 1, (70, 70, 70))
for name, master, x, y in cells:
    if master.startswith("SDF") and not name.startswith("spare_"):
        paint(int(x), int(y), 1, (40, 90, 160))
used = {}
if options.used:
    used, problems = read_spare_use(options.used)
    spares = {name for name, _, _, _ in cells if name.startswith("spare_")}
    problems += ["%s of %s is no spare of the layout" % (name, options.used) for name in sorted(set(used) - spares)]
    if problems:
        raise SystemExit("\n".join(problems))
for name, master, x, y in cells:
    if name.startswith("spare_") and name not in used:
        paint(int(x), int(y), 3, (255, 200, 0) if "flop" in name else (230, 40, 40))
# Spares in use are drawn last and larger, so that a free neighbour does not
# hide them.
for name, master, x, y in cells:
    if name in used:
        paint(int(x), int(y), 5, (40, 200, 60))

# PNG
rows = b"".join(b"\x00" + bytes(row) for row in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(options.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", options.width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print("%s: %d spares of %d cells drawn" % (options.out, sum(name.startswith("spare_") for name, _, _, _ in cells), len(cells)))
if options.used:
    print("legend: macros grey, flops blue, free spare gates red, free spare flops yellow, %d spares in use green" % len(used))
