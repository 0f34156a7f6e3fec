#!/usr/bin/env python3
# Deliberate test bug: copies a hand-off folder (links to its files) with one
# bad func slow view, for the fault run of the timing read-back. KIND is
# fast-at-slow (the func fast view stands in for it) or edited-arc (one setup
# table of pix_data[0] is 5 ps larger). Then
# make GRADE=LEVEL READBACK_FROM=TARGET TARGET/readback/timing_func_slow.txt
import os
import re
import sys

kind, source, target = sys.argv[1:4]
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    path = os.path.join(source, name)
    if os.path.isfile(path) and not os.path.exists(os.path.join(target, name)):
        os.symlink(os.path.abspath(path), os.path.join(target, name))

bad = os.path.join(target, "demosaic_func_slow.lib")
os.remove(bad)
if kind == "fast-at-slow":
    with open(os.path.join(source, "demosaic_func_fast.lib")) as view:
        text = view.read()
elif kind == "edited-arc":
    with open(os.path.join(source, "demosaic_func_slow.lib")) as view:
        text = view.read()
    pin = text.index('pin("pix_data[0]")')
    setup = text.index("timing_type : setup_rising;", pin)
    start = text.index("values(", setup)
    end = text.index(");", start)
    table = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + 5.0:.2f}", text[start + 7:end])
    text = text[:start + 7] + table + text[end:]
else:
    sys.exit(f"kind is '{kind}', not fast-at-slow or edited-arc")
with open(bad, "w") as view:
    view.write(text)
print(f"{target}: {kind} in demosaic_func_slow.lib")
