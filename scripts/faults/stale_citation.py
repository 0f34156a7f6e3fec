#!/usr/bin/env python3
# Deliberate test bug: points the first citation of the specification's
# section on the 1.25 GHz grade back at the Floorplan note, which no longer
# has that section, for the fault run of the citation check.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"Specification,(\s+)section(\s+)The(\s+)1\.25 GHz grade", r"Floorplan note,\1section\2The\g<3>1.25 GHz grade", text, count=1)
if count == 0:
    sys.exit("no citation of the 1.25 GHz grade's section in %s" % source)
open(target, "w").write(text)
print("stale citation written to %s" % target)
