# Masks that differ between two revisions' GDS of one cell.
#
# klayout -b -r flow/mask_diff.py -rd base=BASE.gds -rd revised=ECO.gds
#   -rd layers=PLATFORM.lyp -rd report=OUT.txt
#
# The report gives every mask with its changed area and changed instances,
# and the run fails (exit 1) where a layer below the first metal differs,
# since the two revisions must share those masks. Exit 2 means the inputs
# could not be read.

import re
import sys

import klayout.db as db

FIRST_METAL = "M1"
ORDER = ["well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD",
         "V0", "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC", "BOUNDARY", "M1", "V1", "M2", "V2", "M3",
         "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]


def fail(message):
    print("mask_diff: cannot run: " + message)
    sys.exit(2)


def layer_names(path):
    """Layer name of each layer/datatype in a KLayout layer properties file."""
    try:
        text = open(path).read()
    except OSError:
        fail("no layer properties file " + path)
    names = {}
    for match in re.finditer(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)[^<]*</name>\s*<source>\s*(\d+)/(\d+)@\d+\s*</source>",
                             text):
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if not names:
        fail("no layers in " + path)
    return names


def top_of(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail("%s does not read: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def layers_under(layout, cell, memo):
    """Layer/datatype pairs with shapes anywhere in a cell's hierarchy."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= layers_under(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = found
    return found


def instances(layout, cell):
    result = {}
    for inst in cell.each_inst():
        key = (layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        result[key] = result.get(key, 0) + 1
    return result


def main():
    for key in ("base", "revised", "layers", "report"):
        if key not in globals():
            fail("missing -rd %s" % key)
    names = layer_names(layers)
    base_layout, base_top = top_of(base)
    revised_layout, revised_top = top_of(revised)
    if base_top.name != revised_top.name:
        fail("top cells %s and %s" % (base_top.name, revised_top.name))
    dbu = base_layout.dbu

    keys = set()
    for layout in (base_layout, revised_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed_area = dict.fromkeys(keys, 0.0)
    changed_instances = dict.fromkeys(keys, 0)
    memos = ({}, {})

    def cells_of(layout, top):
        return {layout.cell(index).name: layout.cell(index) for index in top.called_cells()} | {top.name: top}

    base_cells = cells_of(base_layout, base_top)
    revised_cells = cells_of(revised_layout, revised_top)
    for name in sorted(set(base_cells) | set(revised_cells)):
        pair = (base_cells.get(name), revised_cells.get(name))
        if None in pair:
            layout, memo = (base_layout, memos[0]) if pair[0] else (revised_layout, memos[1])
            for key in layers_under(layout, pair[0] or pair[1], memo):
                changed_instances[key] += 1
            continue
        for key in keys:
            regions = []
            for layout, cell in ((base_layout, pair[0]), (revised_layout, pair[1])):
                index = layout.find_layer(db.LayerInfo(*key))
                regions.append(db.Region(cell.shapes(index)) if index is not None else db.Region())
            changed_area[key] += (regions[0] ^ regions[1]).area() * dbu * dbu
        old, new = instances(base_layout, pair[0]), instances(revised_layout, pair[1])
        for side, (these, those, layout, memo) in enumerate(((old, new, base_layout, memos[0]),
                                                             (new, old, revised_layout, memos[1]))):
            for key, count in these.items():
                extra = count - those.get(key, 0)
                if extra > 0:
                    child = layout.cell(key[0])
                    for layer in layers_under(layout, child, memo):
                        changed_instances[layer] += extra

    def rank(key):
        name = names.get(key, "%d/%d" % key)
        return (ORDER.index(name) if name in ORDER else len(ORDER), key)

    first_metal = ORDER.index(FIRST_METAL)
    lines = ["%-10s %-8s %16s %18s" % ("mask", "gds", "changed um2", "changed instances")]
    differ = []
    below = []
    for key in sorted(keys, key=rank):
        name = names.get(key, "%d/%d" % key)
        lines.append("%-10s %-8s %16.4f %18d" % (name, "%d/%d" % key, changed_area[key], changed_instances[key]))
        if changed_area[key] > 0 or changed_instances[key] > 0:
            differ.append(name)
            if rank(key)[0] < first_metal or name not in ORDER:
                below.append(name)
    lines.append("masks that differ: " + (" ".join(dict.fromkeys(differ)) or "none"))
    if below:
        lines.append("FAIL  masks below %s differ: %s" % (FIRST_METAL, " ".join(dict.fromkeys(below))))
    else:
        lines.append("PASS  every mask below %s is the same" % FIRST_METAL)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if below else 0)


main()
