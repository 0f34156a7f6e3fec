#!/usr/bin/env python3
# Deliberate test bug: swaps the flops at two neighbouring positions of one
# chain in a scan order (chain 3, positions 10 and 11 unless given), for the
# fault run of the scan map read-back. The complement column is left as it is.
import sys

source, target = sys.argv[1:3]
chain = sys.argv[3] if len(sys.argv) > 3 else "3"
first = int(sys.argv[4]) if len(sys.argv) > 4 else 10
lines = open(source).read().splitlines(keepends=True)
places = {}
for number, line in enumerate(lines):
    words = line.split()
    if len(words) == 4 and words[0] == chain and words[1] in (str(first), str(first + 1)):
        places[int(words[1])] = number
if len(places) != 2:
    sys.exit("chain %s has no positions %d and %d in %s" % (chain, first, first + 1, source))
upper, lower = places[first], places[first + 1]
upper_flop, lower_flop = lines[upper].split()[3], lines[lower].split()[3]
lines[upper] = lines[upper].replace(upper_flop, lower_flop)
lines[lower] = lines[lower].replace(lower_flop, upper_flop)
open(target, "w").write("".join(lines))
print("chain %s: %s and %s swapped at positions %d and %d in %s" % (chain, upper_flop, lower_flop, first, first + 1, target))
