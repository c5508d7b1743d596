#!/usr/bin/env python3
"""Writes the register comparisons of the reset miter from the lists of
registers and of register arrays of the flattened top, so that a register
added to the RTL is compared too."""
import re
import sys

# Registers that the mutant is allowed to hold differently, compared apart
EXCEPT = {"u_bank0.alloc_count"}

register_file, array_file, out_file = sys.argv[1:4]


def read_names(path):
    found = set()
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        module, _, name = line.partition("/")
        if module != "txs_top" or not name:
            sys.exit(f"state_pairs: unexpected line '{line}'")
        # Tables that proc_rom makes from case statements are never written
        if name.startswith("$auto$proc_rom"):
            continue
        if name.startswith("$"):
            sys.exit(f"state_pairs: register without a name: '{name}'")
        if not re.fullmatch(r"[A-Za-z_][\w.\[\]]*", name):
            sys.exit(f"state_pairs: name that is no hierarchical path: '{name}'")
        found.add(name)
    return found


# An array is compared whole, as SystemVerilog compares unpacked arrays
names = read_names(register_file) | read_names(array_file)

missing = EXCEPT - names
if missing:
    sys.exit(f"state_pairs: not among the registers: {', '.join(sorted(missing))}")
if len(names) < 100:
    sys.exit(f"state_pairs: only {len(names)} registers listed")

with open(out_file, "w") as out:
    out.write(f"// {len(names)} registers of txs_top, from state_pairs.py\n")
    out.write("assign same_but_alloc = 1'b1\n")
    for name in sorted(names - EXCEPT):
        out.write(f"  && u_mutant.{name} == u_original.{name}\n")
    out.write("  ;\n")
print(f"state_pairs: {len(names)} registers, {len(names - EXCEPT)} compared in same_but_alloc")
