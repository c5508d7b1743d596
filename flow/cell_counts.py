#!/usr/bin/env python3
"""Cells of the whole sampler as placed, from each level's DEF.

Usage: cell_counts.py BANK_DEF FILTER_DEF TOP_DEF

Fill and decap cells are left out. Taps, clock tree buffers (clkbuf*, and
the buffers that clock the SRAMs early) and hold buffers (holdN) are counted
apart, and the bank counts four times.
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|.*_macro_clock\d*$)")
MACRO = re.compile(r"^fakeram")
COPIES = {"txs_bank": 4, "txs_filter": 1, "txs_top": 1}


def count(path):
    counts = {"macros": 0, "taps": 0, "clock tree": 0, "hold buffers": 0, "logic": 0, "hardened blocks": 0}
    design = None
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master = match.groups()
                if master.startswith(("FILLER", "DECAP")):
                    continue
                if master in COPIES:
                    counts["hardened blocks"] += 1
                elif MACRO.match(master):
                    counts["macros"] += 1
                elif master.startswith("TAPCELL"):
                    counts["taps"] += 1
                elif HOLD_BUFFER.match(name):
                    counts["hold buffers"] += 1
                elif CLOCK_BUFFER.match(name):
                    counts["clock tree"] += 1
                else:
                    counts["logic"] += 1
    if design not in COPIES:
        raise ValueError("%s: design %s is not a level of the sampler" % (path, design))
    return design, counts


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    rows = []
    try:
        for path in sys.argv[1:]:
            rows.append(count(path))
    except (OSError, ValueError) as error:
        print("cell_counts: cannot run: %s" % error)
        return 2
    if sorted(design for design, _ in rows) != sorted(COPIES):
        print("cell_counts: cannot run: the three DEFs must be the bank, the filter and the top")
        return 2

    kinds = ["logic", "hold buffers", "clock tree", "taps"]
    print("%-11s %6s %8s %8s %8s %8s %8s %8s" % ("level", "copies", *[k.split()[0] for k in kinds],
                                                  "cells", "macros"))
    total = {kind: 0 for kind in kinds + ["macros"]}
    for design, counts in rows:
        copies = COPIES[design]
        cells = sum(counts[kind] for kind in kinds)
        print("%-11s %6d %8d %8d %8d %8d %8d %8d" % (design, copies, *[counts[k] for k in kinds], cells,
                                                      counts["macros"]))
        for kind in kinds + ["macros"]:
            total[kind] += copies * counts[kind]
    cells = sum(total[kind] for kind in kinds)
    print("%-11s %6s %8d %8d %8d %8d %8d %8d" % ("sampler", "", *[total[k] for k in kinds], cells,
                                                  total["macros"]))
    print("sampler as placed: %d cells with taps, tree and hold buffers; %d without them; %d SRAM macros"
          % (cells, total["logic"], total["macros"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
