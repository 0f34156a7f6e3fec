#!/usr/bin/env python3
"""Print the grade's clk period in the functional mode, in ns, from its
locked limits, and whether it differs from the design description's.

Usage: grade_period.py LIMITS.toml design.json
Prints 'PERIOD same' or 'PERIOD differs'; exits 1 if either file lacks it.
"""
import json
import sys
import tomllib


def main():
    limits_file, design_file = sys.argv[1:3]
    limits = tomllib.load(open(limits_file, "rb"))
    periods = []
    for clock in limits.get("timing", {}).get("clock", []):
        names = clock["name"] if isinstance(clock["name"], list) else [clock["name"]]
        if "clk" in names and "func" in clock.get("modes", []):
            periods.append(float(clock["period_ns"]))
    if len(periods) != 1:
        sys.exit("grade_period: %s gives %d functional periods for clk" % (limits_file, len(periods)))
    described = [c["period_ns"] for c in json.load(open(design_file))["clocks"] if c["port"] == "clk"]
    if len(described) != 1:
        sys.exit("grade_period: %s gives no single clk period" % design_file)
    print("%g %s" % (periods[0], "same" if abs(periods[0] - described[0]) < 1e-9 else "differs"))


if __name__ == "__main__":
    main()
