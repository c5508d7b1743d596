"""Readers for the DEF and LEF files that the sign-off scripts measure."""

import re


class LayoutError(Exception):
    pass


def read_lefs(paths):
    """Master name to (width, height, class) for every MACRO in the files."""
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([\w ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise LayoutError("%s: MACRO %s has no SIZE or CLASS" % (path, name))
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if not masters:
        raise LayoutError("no MACRO in %s" % " ".join(paths))
    return masters


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise LayoutError("%s: no %s section" % (path, name))
    return int(match.group(1)), match.group(2)


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets=False):
    """Design name, units, rows' extent, components and, if asked, nets of a DEF.

    Components map to (master, x, y, orientation) in microns. Nets map to
    lists of (instance, pin), with PIN as the instance of a port.
    """
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not design or not units:
        raise LayoutError("%s: no DESIGN or UNITS line" % path)
    scale = float(units.group(1))

    # The core is the rows' extent. Rows abut, so their pitch is the row height.
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    heights = sorted({int(row[1]) for row in rows})
    if len(heights) < 2:
        raise LayoutError("%s: fewer than two rows" % path)
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(int(row[0]) for row in rows) / scale, heights[0] / scale,
            max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / scale,
            (heights[-1] + pitch) / scale)

    count, body = section(text, "COMPONENTS", path)
    components = {}
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         entry, re.S)
        if not match:
            raise LayoutError("%s: unplaced or unread component: %s" % (path, entry[:80]))
        name, master, x, y, orientation = match.groups()
        components[unescape(name)] = (master, int(x) / scale, int(y) / scale, orientation)
    if len(components) != count:
        raise LayoutError("%s: %d components read of %d" % (path, len(components), count))

    result = {"design": design.group(1), "core": core, "components": components}
    if nets:
        count, body = section(text, "NETS", path)
        result["nets"] = {}
        for entry in body.split(";"):
            entry = entry.strip()
            if not entry:
                continue
            match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise LayoutError("%s: unread net: %s" % (path, entry[:80]))
            wiring = match.group(2).split("+", 1)[0]
            result["nets"][unescape(match.group(1))] = [
                (unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", wiring)]
        if len(result["nets"]) != count:
            raise LayoutError("%s: %d nets read of %d" % (path, len(result["nets"]), count))
    return result


def box(component, masters):
    """A placed master's outline in microns. Quarter turns swap its sides."""
    master, x, y, orientation = component
    width, height = masters[master][:2]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)
