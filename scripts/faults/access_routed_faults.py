#!/usr/bin/env python3
# Deliberate faults for the pin-access check: copies a clean trial folder and
# spoils its routed DEF so that each kind of net fault occurs once, and drops
# the detailed router's report.
#   pix_valid    routing removed (not routed)
#   pix_data[1]  wire stops 1 um short of the block pin (not reached)
#   pix_data[3]  wire moved from M4 to M2 (not on the pin's layer)
#   pix_data[5]  die pin moved one track along the edge (not facing)
#   rgb_valid    wire runs 0.5 um on into the block (crossing)
#   pix_data[7]  a via up to M5 on the pin (crossing on V4 and M5)
#   pix_data[9]  a via that no LEF defines (unread routing)
# The block is marked placed instead of fixed, and the route status gains a
# line that the check does not know.
import os
import re
import shutil
import sys

source, target = sys.argv[1:3]
os.makedirs(target, exist_ok=True)
for name in ("route_status.txt", "routed.def", "demosaic_access.def", "demosaic_access.v"):
    shutil.copy(os.path.join(source, name), target)
routed_path = os.path.join(target, "routed.def")
text = open(routed_path).read()


def edit(pattern, replacement, what):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{what}: pattern not found in {routed_path}")


edit(r"^(    - pix_valid \( PIN pix_valid \) \( u_block pix_valid \) \+ USE SIGNAL)\n      \+ ROUTED [^;]*;", r"\1 ;", "pix_valid")
edit(r"^(    - pix_data\[1\] .*\n      \+ ROUTED M4 \( \d+ \d+ \) \( )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) - 1000}", "pix_data[1]")
edit(r"^(    - pix_data\[3\] .*\n      \+ ROUTED )M4", r"\1M2", "pix_data[3]")
edit(r"^(    - pix_data\[5\] .*\n(?:.*\n){2}        \+ FIXED \( \d+ )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 48}", "pix_data[5] die pin")
edit(r"^(    - rgb_valid .*\n      \+ ROUTED M4 \( )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) - 500}", "rgb_valid")
edit(r"^(    - pix_data\[7\] .*\n      \+ ROUTED M4 \( \d+ \d+ \) \( \d+ \* \)) ;", r"\1 VIA45 ;", "pix_data[7]")
edit(r"^(    - pix_data\[9\] .*\n      \+ ROUTED M4 \( \d+ \d+ \) \( \d+ \* \)) ;", r"\1 VIA45_SPARE ;", "pix_data[9]")
edit(r"^(    - u_block demosaic \+ )FIXED", r"\1PLACED", "u_block")
open(routed_path, "w").write(text)
with open(os.path.join(target, "route_status.txt"), "a") as status:
    status.write("overflow 0\n")
print(f"spoiled {routed_path}; no drc.rpt in {target}")
