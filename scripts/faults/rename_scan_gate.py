#!/usr/bin/env python3
# Deliberate test bug: renames the first scan output gate (scan_out_gate_0)
# of a stitched netlist, for the fault run of the shift constraints' check
# that every scan output has its gate.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"\bscan_out_gate_0\b", "scan_out_cell_0", text)
if count == 0:
    sys.exit("no scan_out_gate_0 in %s" % source)
open(target, "w").write(text)
print("scan_out_gate_0 renamed in %s (%d places)" % (target, count))
