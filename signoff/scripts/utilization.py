#!/usr/bin/env python3
"""Utilization of a partition against its target.

Usage: utilization.py LEVEL DEF LEF [LEF ..]
"""

import sys

from layout_files import LayoutError, read_def, read_lefs

# Target and tolerance in points, from the specification's floorplan
TARGETS = {"txs_bank": 50.0, "txs_filter": 58.0}
TOLERANCE = 2.0


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in TARGETS:
        print(__doc__.strip())
        print("levels: %s" % " ".join(TARGETS))
        return 2
    level, def_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        masters = read_lefs(lef_paths)
        layout = read_def(def_path)
    except (OSError, LayoutError) as error:
        print("utilization: cannot run: %s" % error)
        return 2
    if layout["design"] != level:
        print("utilization: cannot run: %s holds %s, not %s" % (def_path, layout["design"], level))
        return 2

    # Fill and decap are CORE SPACER in the kit's LEF; taps stay in
    areas = {"cells": 0.0, "macros": 0.0, "fill": 0.0}
    for master, _, _, _ in layout["components"].values():
        if master not in masters:
            print("utilization: cannot run: no LEF for %s" % master)
            return 2
        width, height, kind = masters[master]
        if kind.startswith("BLOCK"):
            areas["macros"] += width * height
        elif kind == "CORE SPACER":
            areas["fill"] += width * height
        else:
            areas["cells"] += width * height

    x0, y0, x1, y1 = layout["core"]
    core = (x1 - x0) * (y1 - y0)
    utilization = 100.0 * (areas["cells"] + areas["macros"]) / core
    target = TARGETS[level]
    passed = abs(utilization - target) <= TOLERANCE
    print("%s: %s" % (level, def_path))
    print("  cells with taps %9.1f um2" % areas["cells"])
    print("  macros          %9.1f um2" % areas["macros"])
    print("  fill and decap  %9.1f um2 (left out)" % areas["fill"])
    print("  core            %9.1f um2 (%.2f x %.2f um)" % (core, x1 - x0, y1 - y0))
    print("utilization %.1f%%, target %.0f%% within %.0f points: %s"
          % (utilization, target, TOLERANCE, "pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
