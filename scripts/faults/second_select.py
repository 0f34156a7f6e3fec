#!/usr/bin/env python3
# Deliberate test bug: puts a second select-driven cell on the functional leg
# of the first test mux, for the fault run of the MBIST path check.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"AO22x\d+_ASAP7_75t_\w+ (\\\S*u_collar\.\S*u_mux\S*)\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit("no test mux in %s" % source)
body = match.group(2)
function = re.search(r"\.A1\(([^()]*)\)", body).group(1).strip()
select_n = re.search(r"\.A2\(([^()]*)\)", body).group(1).strip()
patched = body.replace(".A1(%s)" % function, ".A1(fault_second_select)", 1)
gate = ("wire fault_second_select;\n  AND2x2_ASAP7_75t_L fault_second_select_gate (.A(%s), .B(%s), .Y(fault_second_select));\n  "
        % (function, select_n))
text = text[:match.start()] + gate + text[match.start():match.start(2)] + patched + text[match.end(2):]
open(target, "w").write(text)
print("second select-driven cell before %s" % match.group(1))
