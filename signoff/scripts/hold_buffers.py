#!/usr/bin/env python3
"""Hold buffers of a bank after repair, and how many stand in front of its SRAMs.

Usage: hold_buffers.py DEF
"""

import re
import sys
from collections import Counter

from layout_files import LayoutError, read_def

# The timing repair names each buffer that it inserts for hold holdN
HOLD_BUFFER = re.compile(r"^hold\d+$")
CLOCK_PINS = ("CLK", "clk")


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    try:
        layout = read_def(sys.argv[1], nets=True)
    except (OSError, LayoutError) as error:
        print("hold_buffers: cannot run: %s" % error)
        return 2
    components = layout["components"]
    nets = layout["nets"]

    buffers = [name for name in components if HOLD_BUFFER.match(name)]
    clock_nets = [name for name, pins in nets.items() if ("PIN", "clk") in pins]
    if len(clock_nets) != 1:
        print("hold_buffers: cannot run: no net on the clock port in %s" % sys.argv[1])
        return 2
    # Hold is repaired against the tree's arrivals, so without a tree there
    # is no figure yet
    direct = [instance for instance, pin in nets[clock_nets[0]] if instance != "PIN" and pin in CLOCK_PINS]
    if direct:
        print("hold_buffers: cannot run: %s has no clock tree (%d registers on the clock port's net), "
              "so hold is not repaired yet; %d hold buffers so far" % (layout["design"], len(direct), len(buffers)))
        return 2

    # Hold buffers in front of the SRAMs: those that drive an SRAM input
    # directly or through other hold buffers
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[(instance, pin)] = net
    driver = {}
    for buffer in buffers:
        if (buffer, "Y") not in pins_of or (buffer, "A") not in pins_of:
            print("hold_buffers: cannot run: hold buffer %s is not connected" % buffer)
            return 2
        driver[pins_of[(buffer, "Y")]] = buffer
    in_front = {}
    for net, pins in nets.items():
        macros = {components[instance][0] for instance, _ in pins
                  if instance in components and components[instance][0].startswith("fakeram")}
        if not macros:
            continue
        while net in driver:
            buffer = driver[net]
            in_front.setdefault(buffer, set()).update(macros)
            net = pins_of[(buffer, "A")]
    driven = Counter(macro for macros in in_front.values() for macro in macros)

    print("%s: %s" % (layout["design"], sys.argv[1]))
    print("hold buffers %d, of which %d in front of an SRAM input" % (len(buffers), len(in_front)))
    for macro, count in sorted(driven.items()):
        print("  %-18s %5d" % (macro, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
