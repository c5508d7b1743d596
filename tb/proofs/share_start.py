#!/usr/bin/env python3
"""Starts the mutant copy of the reset miter from the original's registers.

Each flop of u_mutant whose twin in u_original has the same name and width
drives a new wire instead of its own, and a mux gives the mutant's readers
the twin's value while 'first' is high, then the flop's own. Both copies
then start from one state, which the prover sees as one set of variables.
alloc_count of bank 0 keeps its own start value, since the mutant may hold it
apart during a reset."""
import re
import sys

KEPT_APART = {"u_bank0.alloc_count"}

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

if sum(line.startswith("module ") for line in lines) != 1:
    sys.exit("share_start: expected the flattened miter alone")

widths = {}
for line in lines:
    words = line.split()
    if len(words) >= 2 and words[0] == "wire" and words[-1].startswith("\\"):
        width = int(words[words.index("width") + 1]) if "width" in words else 1
        widths[words[-1][1:]] = width

if "first" not in widths:
    sys.exit("share_start: no wire named first")

q_line = re.compile(r"(\s*)connect \\Q \\u_mutant\.(\S+)((?: \[\d+(?::\d+)?\])?)$")
out = []
wires = []
added = []
shared = 0
in_ff = False
for line in lines:
    if re.match(r"\s*cell \$(?:s?dffe?|dff|sdffce|aldffe?|adffe?|ff) ", line):
        in_ff = True
    elif re.match(r"\s*end$", line):
        in_ff = False
    m = q_line.match(line) if in_ff else None
    if m and m.group(2) not in KEPT_APART and "u_original." + m.group(2) in widths:
        indent, name, part = m.groups()
        if widths["u_original." + name] != widths["u_mutant." + name]:
            sys.exit(f"share_start: {name} differs in width between the copies")
        if part:
            bits = [int(b) for b in part.strip(" []").split(":")]
            width = abs(bits[0] - bits[-1]) + 1
        else:
            width = widths["u_mutant." + name]
        own = f"\\share_start_{shared}"
        shared += 1
        out.append(f"{indent}connect \\Q {own}")
        wires.append(f"  wire width {width} {own}")
        added += [
            f"  cell $mux {own}_mux",
            f"    parameter \\WIDTH {width}",
            f"    connect \\A {own}",
            f"    connect \\B \\u_original.{name}{part}",
            f"    connect \\S \\first",
            f"    connect \\Y \\u_mutant.{name}{part}",
            f"  end",
        ]
        continue
    out.append(line)

if shared < 100:
    sys.exit(f"share_start: only {shared} flops of the mutant found a twin")

# RTLIL declares a wire before its first use, so the new wires go right
# after the module line and the muxes at the end of the module
end = max(i for i, line in enumerate(out) if line == "end")
out[end:end] = added
start = next(i for i, line in enumerate(out) if line.startswith("module "))
out[start + 1:start + 1] = wires
open(target, "w").write("\n".join(out))
print(f"share_start: {shared} flops of the mutant start from the original's")
