#!/usr/bin/env python3
"""Picture of a level's spare cells.

Usage: spare_map.py DEF PNG LEF [LEF ..] [--used ECO_DEF]

The picture shows the die, the macros and the cell density in grey, the
spare gates in green, the spare flops in magenta and the ties in yellow.
With --used, the spares whose inputs left their tie net in ECO_DEF (the
revision with the late change) are drawn in red. Exits 2 if an input can't
be read.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "scripts"))
from layout_files import LayoutError, read_def, read_lefs  # noqa: E402
from violation_map import write_png  # noqa: E402

PIXELS_PER_UM = 5


def used_spares(path):
    """Spares of a DEF with no input on a tie net, which the late change took."""
    text = open(path).read()
    tied = set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise LayoutError("%s has no NETS section" % path)
    for entry in nets.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name and name.group(1).endswith("_tie_lo"):
            tied.update(inst for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
                        if pin != "L")
    spares = set(re.findall(r"^\s*-\s+(spare_\S+)\s", text, re.M))
    return {name for name in spares if name not in tied and not name.endswith("_tie")}


def main():
    args = sys.argv[1:]
    used_path = None
    if "--used" in args:
        at = args.index("--used")
        used_path = args[at + 1]
        del args[at:at + 2]
    if len(args) < 3:
        print(__doc__.strip())
        return 2
    def_path, png_path, lef_paths = args[0], args[1], args[2:]
    try:
        masters = read_lefs(lef_paths)
        layout = read_def(def_path)
        text = open(def_path).read()
        used = used_spares(used_path) if used_path else set()
    except (OSError, LayoutError) as error:
        print("spare_map: cannot run: %s" % error)
        return 2
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) / scale for v in
                re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

    width = int((die[2] - die[0]) * PIXELS_PER_UM) + 1
    height = int((die[3] - die[1]) * PIXELS_PER_UM) + 1
    pixels = bytearray(width * height * 3)

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * PIXELS_PER_UM))
        x1 = min(width, int((box[2] - die[0]) * PIXELS_PER_UM) + 1)
        y0 = max(0, int((die[3] - box[3]) * PIXELS_PER_UM))
        y1 = min(height, int((die[3] - box[1]) * PIXELS_PER_UM) + 1)
        for row in range(y0, y1):
            for column in range(x0, x1):
                at = (row * width + column) * 3
                pixels[at:at + 3] = bytes(colour)

    density = {}
    for name, (master, x, y, _) in layout["components"].items():
        cell_width, cell_height, kind = masters[master]
        if kind.startswith(("BLOCK", "CORE SPACER", "CORE WELLTAP")) or name.startswith("spare_"):
            continue
        key = (int(x), int(y))
        density[key] = density.get(key, 0.0) + cell_width * cell_height
    for (x, y), area in density.items():
        fill((x, y, x + 1, y + 1), (int(40 + 120 * min(1.0, area)),) * 3)
    counts = {"gates": 0, "flops": 0, "ties": 0, "used": 0}
    for name, (master, x, y, _) in layout["components"].items():
        cell_width, cell_height, kind = masters[master]
        if kind.startswith("BLOCK"):
            fill((x, y, x + cell_width, y + cell_height), (60, 110, 60))
            continue
        if not name.startswith("spare_"):
            continue
        if name in used:
            colour, key = (240, 40, 40), "used"
        elif master.startswith("TIE"):
            colour, key = (240, 220, 40), "ties"
        elif master.startswith("SDF"):
            colour, key = (230, 60, 230), "flops"
        else:
            colour, key = (60, 230, 90), "gates"
        counts[key] += 1
        grown = 0.25
        fill((x - grown, y - grown, x + cell_width + grown, y + cell_height + grown), colour)
    write_png(png_path, width, height, pixels)
    print("%s: %d spare gates, %d spare flops, %d ties%s; picture %s" % (
        layout["design"], counts["gates"], counts["flops"], counts["ties"],
        ", %d used by the late change" % counts["used"] if used_path else "", png_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
