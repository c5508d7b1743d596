#!/usr/bin/env python3
"""Width of every channel between the partitions of the top.

Usage: channels.py DEF LEF [LEF ..]
"""

import sys

from layout_files import LayoutError, box, read_def, read_lefs

LIMIT = 12.0


# Two partitions face each other across a channel when their sides overlap
# along it and no third one stands in the space between them. Partitions
# that overlap count as a channel of negative width.
def channel(first, second, others):
    """Width and direction of the channel between two outlines, or None."""
    gaps = [max(first[axis], second[axis]) - min(first[axis + 2], second[axis + 2]) for axis in (0, 1)]
    if gaps[0] < 0 and gaps[1] < 0:
        return max(gaps), "overlapping"
    if gaps[0] >= 0 and gaps[1] >= 0:
        return None
    across = 0 if gaps[1] < 0 else 1
    along = 1 - across
    space = [0.0] * 4
    space[across] = min(first[across + 2], second[across + 2])
    space[across + 2] = max(first[across], second[across])
    space[along] = max(first[along], second[along])
    space[along + 2] = min(first[along + 2], second[along + 2])
    for outline in others:
        if all(outline[axis] < space[axis + 2] and outline[axis + 2] > space[axis] for axis in (0, 1)):
            return None
    return gaps[across], "east-west" if across == 0 else "north-south"


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip())
        return 2
    try:
        masters = read_lefs(sys.argv[2:])
        layout = read_def(sys.argv[1])
    except (OSError, LayoutError) as error:
        print("channels: cannot run: %s" % error)
        return 2

    outlines = {}
    for name, component in layout["components"].items():
        if component[0] not in masters:
            print("channels: cannot run: no LEF for %s" % component[0])
            return 2
        if masters[component[0]][2].startswith("BLOCK"):
            outlines[name] = box(component, masters)
    if len(outlines) < 2:
        print("channels: cannot run: %d partitions in %s" % (len(outlines), sys.argv[1]))
        return 2

    print("%s: %s, %d partitions" % (layout["design"], sys.argv[1], len(outlines)))
    names = sorted(outlines)
    failed = 0
    found = 0
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            others = [outlines[name] for name in names if name not in (first, second)]
            result = channel(outlines[first], outlines[second], others)
            if result is None:
                continue
            width, direction = result
            found += 1
            passed = 0.0 <= width <= LIMIT
            failed += not passed
            print("  %-9s %-9s %-11s %6.2f um  %s" % (first, second, direction, width, "pass" if passed else "FAIL"))
    if found == 0:
        print("channels: cannot run: no two partitions face each other")
        return 2
    print("%d channels, %d over %.0f um or overlapping: %s" % (found, failed, LIMIT, "FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
