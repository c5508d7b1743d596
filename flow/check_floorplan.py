#!/usr/bin/env python3
"""Holds a placed DEF and its flow settings to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL CONFIG_MK DEF LEF [LEF ..]

Exits 1 and names each target that is missed, 2 if the inputs can't be read.
"""

import os
import re
import sys
from collections import defaultdict

# Targets by level
TARGETS = {
    "txs_bank": {
        "utilization": (50.0, 2.0),
        "top_layer": "M5",
        "pin_layers": {"M4", "M5"},
        "macros": {
            # master: orientation, core edges it must touch, pins facing
            "fakeram_256x128": ("MY", {"west"}, "east"),
            "fakeram7_64x256": ("R0", {"east", "south"}, "west"),
            "fakeram7_128x64": (None, {"north"}, None),
            "fakeram_32x46": (None, {"north"}, None),
        },
        "deep_keepout": ("fakeram7_64x256", "wd_in"),
        "pins": [("*", "east")],
        "pins_above": "fakeram7_64x256",
        "chains": {"clk": 4},
        "density_region": True,
        "spares": {"compare": ("luma", "chroma")},
    },
    "txs_filter": {
        "utilization": (58.0, 2.0),
        "top_layer": "M5",
        "pin_layers": {"M4", "M5"},
        "macros": {},
        "pins": [("tex_luma*", "west"), ("tex_chroma*", "west"), ("smp_*", "north"),
                 ("mat_*", "north"), ("hold_*", "north"), ("res_*", "east"),
                 ("scan_*", "south")],
        "chains": {"clk": 4},
        "spares": {},
    },
    "txs_top": {
        "utilization": None,
        "top_layer": "M7",
        "pin_layers": None,
        "instances": {
            "u_bank0": "MX", "u_bank1": "R0", "u_bank2": "R180", "u_bank3": "MY",
            "u_filter": "R0",
        },
        "west_to_east": [("u_bank0", "u_bank1"), ("u_bank2", "u_bank3"), ("u_filter",)],
        "max_channel": 12.0,
        "pins": [("req_*", "west"), ("fill_*", "west"), ("res_*", "east"),
                 ("ring_*", "north"), ("scan_*", "south")],
        "chains": {"clk": 4, "ring_clk": 4},
        "spares": {"ring": "ring_clk"},
    },
}

# Spare cells, as the specification's section on them gives: a cluster holds
# one of each general type (two inverters and two scan flops) and a tie cell.
# The compare region holds the late change's types twice over, a cluster's
# general types and six flops, two on each plane's data stage clock.
SPARE_CLUSTER = {"INVx1": 2, "BUFx4f": 1, "HB1xp67": 1, "NAND2x1": 1, "NOR2x1": 1, "AND2x2": 1,
                 "AOI21x1": 1, "OAI21x1": 1, "AO21x1": 1, "OA21x2": 1, "AO22x1": 1, "XOR2x1": 1,
                 "XNOR2x1": 1, "SDFHx1": 2}
SPARE_LATE_CHANGE = {"AND2x2": 8, "AO21x1": 7, "XOR2x1": 4, "XNOR2x1": 4, "AND5x1": 4, "INVx1": 3,
                     "AND3x1": 3, "AND4x1": 3, "OA21x2": 2, "NOR2x1": 2, "AOI21x1": 2, "AO33x2": 2,
                     "AO32x1": 2, "AO21x2": 2, "BUFx4f": 1}
SPARE_COMPARE = defaultdict(int)
for kind, count in SPARE_LATE_CHANGE.items():
    SPARE_COMPARE[kind] += 2 * count
for kind, count in SPARE_CLUSTER.items():
    if kind != "SDFHx1":
        SPARE_COMPARE[kind] += 1
SPARE_COMPARE["SDFHx1"] = 6
SPARE_PLANE_FLOPS = 2
SPARE_SHARE = (0.5, 2.0)

MAX_CHAIN = 1000
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def decoder_lanes():
    """The lane count of the build, or the RTL's own, as the flow takes it."""
    if os.environ.get("DECODER_LANES"):
        return os.environ["DECODER_LANES"]
    header = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "txs_lanes.svh")
    match = re.search(r"^`define TXS_DECODER_LANES (\d+)$", open(header).read(), re.M)
    return match.group(1) if match else ""


def read_config(path):
    """Make variables of a config.mk and the files that it includes.

    Branches on the decoder lane count follow the build's count. Other
    conditionals are read through, both branches alike.
    """
    settings = {}
    folder = path.rsplit("/", 1)[0] if "/" in path else "."
    active = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        condition = re.match(r"(ifeq|ifneq)\s*\(\$\(DECODER_LANES\),\s*(\d+)\)$", line)
        if condition:
            equal = decoder_lanes() == condition.group(2)
            active.append(equal if condition.group(1) == "ifeq" else not equal)
            continue
        if re.match(r"if(n?eq|n?def)\b", line):
            active.append(None)
            continue
        if line == "else" and active:
            active[-1] = None if active[-1] is None else not active[-1]
            continue
        if line == "endif" and active:
            active.pop()
            continue
        if False in active:
            continue
        include = re.match(r"include\s+(.*)", line)
        if include:
            name = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", folder + "/")
            try:
                settings.update(read_config(name))
            except OSError:
                pass
            continue
        match = re.match(r"(?:override\s+)?(?:export\s+)?(\w+)\s*(\+?=|\?=|:=)\s*(.*)", line)
        if match:
            name, operator, value = match.groups()
            if operator == "+=" and name in settings:
                settings[name] += " " + value
            else:
                settings[name] = value
    return settings


def read_lefs(paths):
    """Size, class and pins (direction and shapes) of each master."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)]
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( ([-\d]+) ([-\d]+) \) \( ([-\d]+) ([-\d]+) \)", text).groups()]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( ([-\d]+) ([-\d]+) \) (\w+)", entry)
        if match and place:
            components[match.group(1).replace("\\", "")] = {
                "master": match.group(2), "status": place.group(1),
                "x": float(place.group(2)) / units, "y": float(place.group(3)) / units,
                "orient": DEF_ORIENT[place.group(4)],
            }

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( ([-\d]+) ([-\d]+) \)", entry)
        direction = re.search(r"DIRECTION (\w+)", entry)
        pins[match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "direction": direction.group(1) if direction else "INPUT",
        }

    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        connections = [(inst.replace("\\", ""), pin) for inst, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        nets[match.group(1).replace("\\", "")] = connections

    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        rect = re.search(r"RECT \( ([-\d]+) ([-\d]+) \) \( ([-\d]+) ([-\d]+) \)", entry)
        owner = re.search(r"COMPONENT (\S+)", entry)
        partial = re.search(r"PARTIAL ([\d.]+)", entry)
        blockages.append({
            "box": [float(v) / units for v in rect.groups()],
            "owner": owner.group(1).replace("\\", "") if owner else None,
            "soft": "SOFT" in entry,
            "partial": float(partial.group(1)) if partial else None,
        })

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ ([-\d]+) ([-\d]+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))

    special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD|NEW)?\s*(M\d)\b",
                                    section(text, "SPECIALNETS")))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)\b", section(text, "NETS")))
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "blockages": blockages, "rows": rows, "special_layers": special_layers,
            "signal_layers": signal_layers}


def transform(rect, comp, size):
    """A master's rectangle in die coordinates, for R0, MY, MX and R180."""
    x0, y0, x1, y1 = rect
    width, height = size
    orient = comp["orient"]
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return (comp["x"] + x0, comp["y"] + y0, comp["x"] + x1, comp["y"] + y1)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pending_keys():
    """Keys of the open items in signoff/pending, which are reported but do not fail."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
    if not os.path.exists(path):
        return set()
    with open(path) as rows:
        return {line.split()[0] for line in rows if line.strip() and not line.startswith("#")}


class Check:
    def __init__(self):
        self.failures = []
        self.pending = pending_keys()

    def expect(self, condition, message, pending_key=None):
        if not condition and pending_key in self.pending:
            print("  open  %s (listed in signoff/pending as %s)" % (message, pending_key))
            return condition
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            self.failures.append(message)
        return condition


def side_of(x, y, die, tolerance=0.5):
    x0, y0, x1, y1 = die
    distances = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else "inside"


def macro_pin_side(comp, master):
    """The side of a placed macro that its signal pins sit on."""
    size = master["size"]
    box = transform((0, 0) + size, comp, size)
    clock = master["pins"].get("clk") or master["pins"].get("CLK")
    if not clock or not clock["rects"]:
        return None
    px0, py0, px1, py1 = transform(clock["rects"][0], comp, size)
    distances = {"west": px0 - box[0], "east": box[2] - px1, "south": py0 - box[1], "north": box[3] - py1}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) < 5:
        print(__doc__)
        return 2
    level, config_path, def_path = sys.argv[1:4]
    if level not in TARGETS:
        print("unknown level %s" % level)
        return 2
    targets = TARGETS[level]
    try:
        config = read_config(config_path)
        masters = read_lefs(sys.argv[4:])
        design = read_def(def_path)
    except (OSError, AttributeError, KeyError) as error:
        print("cannot read the inputs: %s" % error)
        return 2

    check = Check()
    components = design["components"]
    die = design["die"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        print("masters without a LEF: %s" % " ".join(unknown[:5]))
        return 2

    core_area = config.get("CORE_AREA", "").split()
    if len(core_area) != 4:
        print("no CORE_AREA in %s" % config_path)
        return 2
    core = [float(v) for v in core_area]
    print("%s: %s" % (level, def_path))

    # Utilization: cells with taps, and macros, over the core
    print("Outline")
    cells = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                for c in components.values() if masters[c["master"]]["class"] != "BLOCK")
    macros = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                 for c in components.values() if masters[c["master"]]["class"] == "BLOCK")
    core_size = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + macros) / core_size
    spare_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for n, c in components.items() if n.startswith("spare_"))
    print("  info  spares %.1f um2, utilization without them %.1f%%"
          % (spare_area, 100.0 * (cells - spare_area + macros) / core_size))
    if targets["utilization"]:
        goal, tolerance = targets["utilization"]
        check.expect(abs(utilization - goal) <= tolerance,
                     "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %.0f"
                     % (utilization, cells, macros, core_size, goal, tolerance),
                     level.replace("txs_", "") + "_utilization")
    else:
        print("  info  utilization %.1f%% (cells %.0f um2, blocks %.0f um2, core %.0f um2)"
              % (utilization, cells, macros, core_size))

    # Routing layers
    print("Layers")
    top = config.get("MAX_ROUTING_LAYER")
    check.expect(top == targets["top_layer"],
                 "MAX_ROUTING_LAYER %s, target %s" % (top, targets["top_layer"]))
    highest = LAYER_ORDER.index(targets["top_layer"])
    above = sorted(layer for layer in design["signal_layers"] if LAYER_ORDER.index(layer) > highest)
    check.expect(not above, "no signal wire above %s%s" % (targets["top_layer"], (" (" + " ".join(above) + ")") if above else ""))
    if level != "txs_top":
        above = sorted(layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > highest)
        check.expect(not above, "no supply strap above %s%s" % (targets["top_layer"], (" (" + " ".join(above) + ")") if above else ""))
    pin_layers = {pin["layer"] for pin in design["pins"].values()}
    high_pins = sorted(layer for layer in pin_layers if layer and LAYER_ORDER.index(layer) > highest)
    check.expect(not high_pins, "no pin above %s" % targets["top_layer"])
    if targets.get("pin_layers"):
        check.expect(pin_layers <= targets["pin_layers"],
                     "pins on %s, allowed %s" % (" ".join(sorted(l or "-" for l in pin_layers)),
                                                " ".join(sorted(targets["pin_layers"]))))

    # Macros: orientation, edges, keep-outs
    if targets.get("macros"):
        print("Macros")
    by_master = defaultdict(list)
    for name, comp in components.items():
        by_master[comp["master"]].append(name)
    placed_macros = {}
    for master_name, (orient, edges, facing) in targets.get("macros", {}).items():
        names = by_master.get(master_name, [])
        if not check.expect(len(names) == 1, "one %s (found %d)" % (master_name, len(names))) and not names:
            continue
        name = names[0]
        comp = components[name]
        master = masters[master_name]
        box = transform((0, 0) + master["size"], comp, master["size"])
        placed_macros[master_name] = (name, comp, box)
        if orient:
            check.expect(comp["orient"] == orient, "%s in %s, target %s" % (name, comp["orient"], orient))
        for edge in edges:
            gap = {"west": box[0] - core[0], "east": core[2] - box[2],
                   "south": box[1] - core[1], "north": core[3] - box[3]}[edge]
            check.expect(abs(gap) <= 0.5, "%s on the %s edge of the core (gap %.2f um)" % (name, edge, gap))
        side = macro_pin_side(comp, master)
        if facing:
            check.expect(side == facing, "%s pins face %s, target %s" % (name, side, facing))
        front = [b for b in design["blockages"] if b["owner"] == name and not b["soft"]
                 and b["partial"] is None]
        touching = []
        for blockage in front:
            bx0, by0, bx1, by1 = blockage["box"]
            depth = {"west": box[0] - bx0, "east": bx1 - box[2], "south": box[1] - by0,
                     "north": by1 - box[3]}.get(side, 0)
            adjacent = {"west": abs(bx1 - box[0]) < 0.01, "east": abs(bx0 - box[2]) < 0.01,
                        "south": abs(by1 - box[1]) < 0.01, "north": abs(by0 - box[3]) < 0.01}.get(side)
            if adjacent and depth > 0:
                touching.append((depth, blockage))
        check.expect(bool(touching), "%s has a keep-out in front of its pin edge (%s)" % (
            name, ", ".join("%.1f um" % d for d, _ in touching) or "none"))
        halo = [b for b in design["blockages"] if b["owner"] == name]
        check.expect(len(halo) >= 1, "%s has a halo or keep-out" % name)

    if targets.get("deep_keepout"):
        master_name, pattern = targets["deep_keepout"]
        if master_name in placed_macros:
            name, comp, box = placed_macros[master_name]
            master = masters[master_name]
            band = [transform(r, comp, master["size"]) for pin, data in master["pins"].items()
                    if pin.startswith(pattern) for r in data["rects"]]
            middle = (min(r[1] for r in band) + max(r[3] for r in band)) / 2

            def depth_at(owner, y):
                deepest = 0.0
                other = masters[components[owner]["master"]]
                ox0, oy0, ox1, oy1 = transform((0, 0) + other["size"], components[owner], other["size"])
                for blockage in design["blockages"]:
                    bx0, by0, bx1, by1 = blockage["box"]
                    if blockage["owner"] == owner and not blockage["soft"] and \
                            (y is None or by0 <= y <= by1):
                        deepest = max(deepest, ox0 - bx0, bx1 - ox1)
                return deepest

            band_depth = depth_at(name, middle)
            edge_depth = depth_at(name, box[1] + 0.5)
            others = max([depth_at(n, None) for m, (n, c, b) in placed_macros.items()
                          if m != master_name] or [0.0])
            check.expect(band_depth > max(edge_depth, others),
                         "%s keep-out over its %s pins %.1f um, deeper than over its other pins "
                         "(%.1f um) and at the other macros (%.1f um)"
                         % (name, pattern, band_depth, edge_depth, others))

    if targets.get("density_region"):
        regions = [b for b in design["blockages"] if b["partial"] is not None]
        tags = [placed_macros[m][2] for m in ("fakeram7_128x64", "fakeram_32x46") if m in placed_macros]
        near = [r for r in regions if any(abs(r["box"][3] - t[3]) < 2.0 and
                                          (abs(r["box"][0] - t[2]) < 5 or abs(r["box"][2] - t[0]) < 5)
                                          for t in tags)]
        # The spares for the late change stand in the region by design, so
        # the logic's density is compared without them, and given with them
        spare_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                         for n, c in components.items() if n.startswith("spare_"))
        for region in near:
            x0, y0, x1, y1 = region["box"]
            inside = {False: 0.0, True: 0.0}
            for name, comp in components.items():
                master = masters[comp["master"]]
                if master["class"] == "BLOCK":
                    continue
                width, height = master["size"]
                overlap_x = min(comp["x"] + width, x1) - max(comp["x"], x0)
                overlap_y = min(comp["y"] + height, y1) - max(comp["y"], y0)
                if overlap_x > 0 and overlap_y > 0:
                    inside[name.startswith("spare_")] += overlap_x * overlap_y
            area = (x1 - x0) * (y1 - y0)
            density = 100.0 * inside[False] / area
            average = 100.0 * (cells - spare_area - inside[False]) / (core_size - macros - area)
            check.expect(density <= region["partial"] and density < average,
                         "region beside the tags at %.0f%% cell density without spares (%.0f%% with them), "
                         "limit %.0f%%, rest of the core %.0f%%"
                         % (density, 100.0 * (inside[False] + inside[True]) / area, region["partial"], average))
        check.expect(bool(near), "lower-density region beside the tag macros")

    # Partitions at the top
    if targets.get("instances"):
        print("Partitions")
        boxes = {}
        for name, orient in targets["instances"].items():
            comp = components.get(name)
            if not check.expect(comp is not None, "%s placed" % name):
                continue
            master = masters[comp["master"]]
            boxes[name] = transform((0, 0) + master["size"], comp, master["size"])
            check.expect(comp["orient"] == orient, "%s in %s, target %s" % (name, comp["orient"], orient))
        columns = [[boxes[n] for n in group if n in boxes] for group in targets["west_to_east"]]
        if all(columns):
            for west, east in zip(columns, columns[1:]):
                channel = min(b[0] for b in east) - max(b[2] for b in west)
                check.expect(0 <= channel <= targets["max_channel"],
                             "channel %.2f um between columns, at most %.0f" % (channel, targets["max_channel"]))
            for group in columns:
                if len(group) == 2:
                    north, south = sorted(group, key=lambda b: -b[1])
                    channel = north[1] - south[3]
                    check.expect(0 <= channel <= targets["max_channel"],
                                 "channel %.2f um inside a column, at most %.0f" % (channel, targets["max_channel"]))
            width, height = die[2] - die[0], die[3] - die[1]
            check.expect(2.3 <= width / height <= 2.7, "outline %.0f x %.0f um, %.2f:1, target about 2.5:1"
                         % (width, height, width / height))

    # Pin sides
    print("Pins")
    unplaced = [name for name, pin in design["pins"].items() if pin["x"] is None]
    check.expect(not unplaced, "every pin placed (%d not)" % len(unplaced))
    for pattern, side in targets["pins"]:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        names = [n for n in design["pins"] if regex.match(n) and design["pins"][n]["x"] is not None]
        wrong = [n for n in names if side_of(design["pins"][n]["x"], design["pins"][n]["y"], die) != side]
        check.expect(names and not wrong, "%d pins %s on the %s edge%s" % (
            len(names), pattern, side, (" (%d not, such as %s)" % (len(wrong), wrong[0])) if wrong else ""))
    if targets.get("pins_above") and targets["pins_above"] in placed_macros:
        box = placed_macros[targets["pins_above"]][2]
        low = [n for n, p in design["pins"].items() if p["y"] is not None and p["y"] < box[3]]
        check.expect(not low, "pins above %s (top at %.1f um)%s" % (
            targets["pins_above"], box[3], (" (%d below)" % len(low)) if low else ""))

    # Scan
    print("Scan")
    failures = check_scan(design, masters, config, targets, check)
    return 1 if check.failures or failures else 0


def spare_kind(master):
    return master.rsplit("_ASAP7", 1)[0]


def check_spares(design, masters, targets, check, net_of, drivers, clock_root):
    """Counts, types, ties and clocks of the spare cells in each region."""
    print("Spares")
    components = design["components"]
    spares = {n: c for n, c in components.items() if n.startswith("spare_")}
    groups = defaultdict(list)
    for name in spares:
        match = re.match(r"spare_(c\d+|ring|cmp)_", name)
        groups[match.group(1) if match else "unnamed"].append(name)
    check.expect("unnamed" not in groups, "every spare in a cluster or region (%d not)" % len(groups.get("unnamed", [])))
    grid = sorted(g for g in groups if re.match(r"c\d+$", g))
    wanted = {g: SPARE_CLUSTER for g in grid}
    if targets["spares"].get("ring"):
        wanted["ring"] = SPARE_CLUSTER
    if targets["spares"].get("compare"):
        wanted["cmp"] = SPARE_COMPARE
    check.expect(len(grid) > 0, "%d spare clusters on the grid" % len(grid))

    own = [n for n, c in components.items() if masters[c["master"]]["class"] == "CORE"
           and not n.startswith("spare_") and masters[c["master"]]["pins"]
           and any(p["use"] == "SIGNAL" for p in masters[c["master"]]["pins"].values())]
    spread = sum(len(groups[g]) for g in grid + (["ring"] if "ring" in wanted else []))
    share = 100.0 * spread / max(len(own), 1)
    low, high = SPARE_SHARE
    check.expect(low <= share <= high, "spares on the grid%s are %.2f%% of %d cells, target about 1%% (%.1f to %.1f)"
                 % (" and at the ring node" if "ring" in wanted else "", share, len(own), low, high))

    compare_box = None
    if "cmp" in wanted:
        tags = {c["master"]: (n, c) for n, c in components.items() if c["master"] in ("fakeram7_128x64", "fakeram_32x46")}
        if check.expect(len(tags) == 2, "both tag macros placed, for the compare region"):
            boxes = {}
            for master, (name, comp) in tags.items():
                width, height = masters[master]["size"]
                boxes[master] = transform((0, 0, width, height), comp, masters[master]["size"])
            west, east = sorted(boxes.values(), key=lambda b: b[0])
            x0, x1 = west[2], east[0]
            for blockage in design["blockages"]:
                owner = components.get(blockage["owner"] or "")
                if owner is None or owner["master"] not in boxes:
                    continue
                if boxes[owner["master"]] is west:
                    x0 = max(x0, blockage["box"][2])
                else:
                    x1 = min(x1, blockage["box"][0])
            compare_box = (x0, min(west[1], east[1]), x1, max(west[3], east[3]))

    for group in sorted(wanted):
        names = groups.get(group, [])
        counts = defaultdict(int)
        for name in names:
            counts[spare_kind(spares[name]["master"])] += 1
        missing = ["%s %d of %d" % (kind, counts.get(kind, 0), count)
                   for kind, count in sorted(wanted[group].items()) if counts.get(kind, 0) < count]
        ties = [n for n in names if spare_kind(spares[n]["master"]).startswith("TIE")]
        untied = []
        driven = []
        for name in names:
            kind = spare_kind(spares[name]["master"])
            if kind.startswith("TIE"):
                continue
            for pin, info in masters[spares[name]["master"]]["pins"].items():
                if info["use"] != "SIGNAL" and info["use"] != "CLOCK":
                    continue
                net = net_of.get((name, pin))
                if info["direction"] == "OUTPUT":
                    if kind != "SDFHx1" and net is not None:
                        driven.append("%s/%s" % (name, pin))
                    continue
                if kind == "SDFHx1" and pin != "D":
                    continue
                source = drivers.get(net)
                if source is None or source[0] not in ties:
                    untied.append("%s/%s" % (name, pin))
        outside = []
        if group == "cmp" and compare_box:
            x0, y0, x1, y1 = compare_box
            for name in names:
                comp = spares[name]
                width, height = masters[comp["master"]]["size"]
                if comp["x"] < x0 or comp["x"] + width > x1 or comp["y"] < y0 or comp["y"] + height > y1:
                    outside.append(name)
        loose = [n for n in names if spares[n]["status"] != "FIXED"]
        problems = []
        if missing:
            problems.append("missing " + ", ".join(missing))
        if not ties:
            problems.append("no tie cell")
        if untied:
            problems.append("%d inputs not tied, such as %s" % (len(untied), untied[0]))
        if driven:
            problems.append("%d outputs connected, such as %s" % (len(driven), driven[0]))
        if outside:
            problems.append("%d outside the region, such as %s" % (len(outside), outside[0]))
        if loose:
            problems.append("%d not fixed, such as %s" % (len(loose), loose[0]))
        label = {"cmp": "compare region", "ring": "ring node"}.get(group, "cluster " + group)
        check.expect(not problems, "%s: %d spares, %d ties%s" % (
            label, len(names) - len(ties), len(ties), ("; " + "; ".join(problems)) if problems else ""))

        flops = [n for n in names if spare_kind(spares[n]["master"]) == "SDFHx1"]
        clock = targets["spares"]["ring"] if group == "ring" else "clk"
        if group == "cmp":
            for plane in targets["spares"]["compare"]:
                ways = [n for n in components if n.startswith("u_%s.data_way" % plane)
                        and "CLK" in masters[components[n]["master"]]["pins"]]
                gated = {net_of.get((n, "CLK")) for n in ways}
                on_gate = [f for f in flops if net_of.get((f, "CLK")) in gated]
                check.expect(len(ways) == 1 and len(on_gate) >= SPARE_PLANE_FLOPS,
                             "compare region: %d spare flops on the clock of u_%s.data_way, target %d"
                             % (len(on_gate), plane, SPARE_PLANE_FLOPS))
                flops = [f for f in flops if f not in on_gate]
        wrong = [f for f in flops if clock_root(f) != clock]
        check.expect(flops and not wrong, "%s: %d spare flops on %s%s" % (
            label, len(flops) - len(wrong), clock, (" (%d not, such as %s)" % (len(wrong), wrong[0])) if wrong else ""))

    # Distance from the level's logic cells (buffers and inverters aside,
    # which repair strings along the top's channels) to the nearest spare of
    # each type, the farthest and the one that 99% of them are within
    cells = [(c["x"], c["y"]) for n, c in components.items()
             if n in own and not re.match(r"(BUF|INV|CKINV|HB)", c["master"])]
    by_kind = defaultdict(list)
    for name, comp in spares.items():
        by_kind[spare_kind(comp["master"])].append((comp["x"], comp["y"]))
    if cells:
        farthest = []
        for kind in sorted(SPARE_CLUSTER):
            places = by_kind.get(kind, [])
            if not places:
                continue
            distances = sorted(min(abs(px - x) + abs(py - y) for x, y in places) for px, py in cells)
            farthest.append("%s %.0f (%.0f)" % (kind, distances[-1], distances[int(0.99 * (len(distances) - 1))]))
        print("  info  distance from a logic cell to the nearest spare of each type, farthest (99% of cells within), "
              "um: " + ", ".join(farthest))


def check_scan(design, masters, config, targets, check):
    components = design["components"]
    nets = design["nets"]
    pins = design["pins"]
    net_of = {}
    loads = defaultdict(list)
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = masters[components[inst]["master"]] if inst in components else None
            direction = master["pins"].get(pin, {}).get("direction", "INPUT") if master else "INPUT"
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master_of(inst):
        return components[inst]["master"]

    def single_input(inst):
        master = masters[master_of(inst)]
        inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    clock_cache = {}

    def clock_root(inst):
        seen = 0
        pin = "CLK"
        while seen < 64:
            seen += 1
            net = net_of.get((inst, pin))
            if net is None or net not in drivers:
                return None
            source, source_pin = drivers[net]
            if source == "PIN":
                return source_pin
            if (source, "CLK") in net_of and masters[master_of(source)]["pins"].get("CLK"):
                inst, pin = source, "CLK"
                continue
            pin = single_input(source)
            inst = source
            if pin is None:
                return None
        return None

    flops = [n for n, c in components.items() if masters[c["master"]]["class"] == "CORE"
             and "SI" in masters[c["master"]]["pins"] and "SE" in masters[c["master"]]["pins"]]
    plain = [n for n, c in components.items() if re.match(r"DFF|DFFL", c["master"])]
    check.expect(not plain, "every flop is a scan flop (%d plain)" % len(plain))
    for flop in flops:
        clock_cache[flop] = clock_root(flop)

    enable = config.get("SCAN_ENABLE_PORT", "scan_en")
    enable_net = pins.get(enable, {}).get("net")

    def traces_to(net, port):
        for _ in range(64):
            if net is None or net not in drivers:
                return False
            source, pin = drivers[net]
            if source == "PIN":
                return pin == port
            pin = single_input(source)
            if pin is None:
                return False
            net = net_of.get((source, pin))
        return False

    bad_enable = [f for f in flops if not traces_to(net_of.get((f, "SE")), enable)]
    check.expect(enable_net is not None and not bad_enable,
                 "%s reaches every SE pin (%d do not)" % (enable, len(bad_enable)))
    tree_nets = []
    queue = [enable_net] if enable_net else []
    while queue:
        net = queue.pop()
        tree_nets.append(net)
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and single_input(inst) == pin and "CLK" not in masters[master_of(inst)]["pins"]:
                outputs = [p for p, d in masters[master_of(inst)]["pins"].items() if d["direction"] == "OUTPUT"]
                if outputs and net_of.get((inst, outputs[0])):
                    queue.append(net_of[(inst, outputs[0])])
    fanout = max([len(loads.get(net, [])) for net in tree_nets] or [0])
    check.expect(len(tree_nets) > 1 and fanout <= 64 or len(flops) <= 64,
                 "%s drives its SE pins through a buffer tree of %d nets, largest fanout %d"
                 % (enable, len(tree_nets), fanout))

    async_ports = set(config.get("SCAN_ASYNC_PORTS", "").split())
    cone_cache = {}

    def reaches_other(net, domain, depth=0):
        key = (net, domain)
        if key in cone_cache:
            return cone_cache[key]
        cone_cache[key] = False
        result = False
        if net in drivers and depth < 400:
            source, pin = drivers[net]
            if source == "PIN":
                result = pin in async_ports
            else:
                master = masters[master_of(source)]
                if "CLK" in master["pins"] or master["class"] == "BLOCK":
                    root = clock_cache.get(source) or (clock_root(source) if "CLK" in master["pins"] else None)
                    result = root is not None and root != domain
                else:
                    for input_pin, data in master["pins"].items():
                        if data["direction"] == "INPUT" and data["use"] == "SIGNAL":
                            if reaches_other(net_of.get((source, input_pin)), domain, depth + 1):
                                result = True
                                break
        cone_cache[key] = result
        return result

    sys.setrecursionlimit(10000)
    chains = []
    scan_inputs = sorted((p for p in pins if p.startswith("scan_in")),
                         key=lambda p: int(re.search(r"\d+", p).group()))
    for port in scan_inputs:
        net = pins[port]["net"]
        members = []
        end = None
        for _ in range(MAX_CHAIN * 4):
            following = None
            queue = [net]
            while queue and following is None:
                current = queue.pop()
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        end = pin
                    elif inst != "PIN" and pin == "SI":
                        following = inst
                    elif inst != "PIN" and single_input(inst) == pin and not masters[master_of(inst)]["pins"].get("CLK"):
                        outputs = [p for p, d in masters[master_of(inst)]["pins"].items() if d["direction"] == "OUTPUT"]
                        if outputs:
                            queue.append(net_of.get((inst, outputs[0])))
            if following is None or following in members:
                break
            members.append(following)
            net = net_of.get((following, "QN")) or net_of.get((following, "Q"))
        if members:
            chains.append((port, end, members))

    expected = targets["chains"]
    counted = defaultdict(int)
    in_chains = set()
    for port, end, members in chains:
        domains = {clock_cache.get(m) for m in members}
        domain = next(iter(domains)) if len(domains) == 1 else None
        counted[domain] += 1
        in_chains.update(members)
        last = members[-1]
        crossing = domain is not None and reaches_other(net_of.get((last, "D")), domain)
        check.expect(end is not None and len(members) <= MAX_CHAIN and domain is not None and not crossing,
                     "chain %s -> %s: %d flops, clock %s%s" % (
                         port, end or "no scan_out", len(members),
                         domain or "mixed (%s)" % " ".join(sorted(str(d) for d in domains)),
                         ", ends on a crossing endpoint %s" % last if crossing else ""))
    for domain, count in expected.items():
        check.expect(counted.get(domain, 0) == count,
                     "%d chains in clock %s, target %d" % (counted.get(domain, 0), domain, count))
    left = [f for f in flops if f not in in_chains]
    check.expect(not left, "every scan flop on a chain (%d not)" % len(left))

    if "spares" in targets:
        check_spares(design, masters, targets, check, net_of, drivers, clock_root)
    return check.failures


if __name__ == "__main__":
    result = main()
    print("check_floorplan: %s" % ("PASS" if result == 0 else "FAIL" if result == 1 else "ERROR"))
    sys.exit(result)
