#!/usr/bin/env python3
# Deliberate test bug: swaps the bit numbers of two rows of an MBIST status
# map (bits 16 and 17 unless given, the two macros of one collar), for the
# fault run of the MBIST map read-back.
import re
import sys

source, target = sys.argv[1:3]
bits = sys.argv[3:5] if len(sys.argv) > 4 else ["16", "17"]
lines = open(source).read().splitlines(keepends=True)
rows = {}
for number, line in enumerate(lines):
    words = line.split()
    if len(words) == 7 and words[0] in bits:
        rows[words[0]] = number
if len(rows) != 2:
    sys.exit("bits %s not both in %s" % (" and ".join(bits), source))
for bit, other in (bits, bits[::-1]):
    number = rows[bit]
    lines[number] = re.sub(r"^%s(\s+)" % bit, lambda match: other.ljust(len(bit) + len(match.group(1))), lines[number])
open(target, "w").write("".join(lines))
print("bits %s and %s swapped in %s" % (bits[0], bits[1], target))
