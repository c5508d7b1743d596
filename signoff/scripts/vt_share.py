#!/usr/bin/env python3
"""Share of SLVT cells in each level and in the whole sampler.

Usage: vt_share.py DEF[:COPIES] [DEF[:COPIES] ..]
COPIES is how often the level is placed in the sampler, 1 if left out.
"""

import re
import sys
from collections import Counter

from layout_files import LayoutError, read_def

LIMIT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Cells count by number. Taps, fill and decap have no part in timing and
# are left out, as are macros and partitions, which have no flavour.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    overall = Counter()
    failed = 0
    print("%-12s %6s %8s %8s %8s %7s" % ("level", "copies", "RVT", "LVT", "SLVT", "SLVT %"))
    for argument in sys.argv[1:]:
        path, _, copies = argument.partition(":")
        try:
            layout = read_def(path)
            copies = int(copies or 1)
        except (OSError, LayoutError, ValueError) as error:
            print("vt_share: cannot run: %s" % error)
            return 2
        counts = Counter()
        for master, _, _, _ in layout["components"].values():
            flavour = FLAVOUR.search(master)
            if flavour and not PHYSICAL.match(master):
                counts[flavour.group(1)] += 1
        if not counts:
            print("vt_share: cannot run: no standard cell in %s" % path)
            return 2
        level_share = share(counts)
        failed += level_share > LIMIT
        for flavour, count in counts.items():
            overall[flavour] += copies * count
        print("%-12s %6d %8d %8d %8d %6.1f%%  %s" % (
            layout["design"], copies, counts["R"], counts["L"], counts["SL"], level_share,
            "pass" if level_share <= LIMIT else "FAIL"))

    total_share = share(overall)
    failed += total_share > LIMIT
    print("%-12s %6s %8d %8d %8d %6.1f%%  %s" % (
        "sampler", "", overall["R"], overall["L"], overall["SL"], total_share,
        "pass" if total_share <= LIMIT else "FAIL"))
    print("SLVT share at most %.0f%% of cells in each level and overall: %s" % (LIMIT, "FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
