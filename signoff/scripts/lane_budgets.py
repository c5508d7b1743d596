#!/usr/bin/env python3
"""Minimum input delays of the bank against its decoder lane count.

    lane_budgets.py SDC CONFIG.toml [CONFIG.toml ...]
    lane_budgets.py SDC --written LANES WRITTEN.sdc

The bank's constraints (SDC) hold one table of minimum input delays for each
lane count that has a layout. In the first form, each sign-off configuration
whose modes read that SDC must give every mode the lane count of its design
description (DECODER_LANES), and its port rows must carry the same minimum
input delays as the table of that count. In the second form, an SDC that the
timer wrote from the bank's constraints must hold that table's delays on
every port of each group. Prints one line a configuration or file and exits
1 on any mismatch, 2 where a file cannot be read or parsed.
"""

import json
import os
import re
import sys
import tomllib

# Port groups of the table, in the order of its variables, and the names by
# which the configurations' port rows and the written SDC give them
GROUPS = [
    ("hold_min", ("hold_miss", "hold_stall")),
    ("lookup_min", ("lkp_",)),
    ("fill_min", ("fill_valid", "fill_plane", "fill_data")),
    ("reset_min", ("rst_n",)),
    ("scan_min", ("scan_en", "scan_in")),
]


def fail_to_run(message):
    print(f"lane_budgets: cannot run: {message}")
    sys.exit(2)


def read_table(sdc):
    """The table of minimum input delays, in ps, by lane count."""
    try:
        text = open(sdc).read()
    except OSError as error:
        fail_to_run(f"{sdc}: {error}")
    names = [name for name, _ in GROUPS]
    table = {}
    pattern = r"^\s*(\d+)\s*\{\s*lassign\s*\{([-\d\s]+)\}\s*([\w\s]+?)\s*\}\s*$"
    for match in re.finditer(pattern, text, re.M):
        if match.group(3).split() != names:
            fail_to_run(f"{sdc}: the table of {match.group(1)} lanes sets {match.group(3)}, not {' '.join(names)}")
        values = [int(value) for value in match.group(2).split()]
        if len(values) != len(names):
            fail_to_run(f"{sdc}: the table of {match.group(1)} lanes has {len(values)} figures")
        table[match.group(1)] = dict(zip(names, values))
    if not table:
        fail_to_run(f"{sdc}: no table of minimum input delays by lane count")
    return table


def group_of(port):
    """The table variable of a port or port pattern, or None."""
    port = port.rstrip("*")
    for name, prefixes in GROUPS:
        if any(port.startswith(prefix) for prefix in prefixes):
            return name
    return None


def design_lanes(root, design):
    """The lane count of a design description, else the RTL's default."""
    defines = json.load(open(os.path.join(root, design))).get("defines") or []
    for define in defines:
        if define.startswith("TXS_DECODER_LANES="):
            return define.split("=", 1)[1]
    header = open(os.path.join(root, "rtl", "txs_lanes.svh")).read()
    match = re.search(r"^`define TXS_DECODER_LANES (\d+)$", header, re.M)
    if not match:
        fail_to_run("rtl/txs_lanes.svh gives no lane count")
    return match.group(1)


def check_config(path, sdc, table):
    root = os.getcwd()
    try:
        config = tomllib.load(open(path, "rb"))
        lanes = design_lanes(root, config["design"])
    except (OSError, KeyError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        fail_to_run(f"{path}: {error!r}")
    faults = []
    modes = [mode for mode in config.get("mode", []) if os.path.basename(sdc) in
             [os.path.basename(name) for name in mode.get("sdc", [])]]
    if not modes:
        fail_to_run(f"{path}: no mode reads {os.path.basename(sdc)}")
    for mode in modes:
        given = mode.get("vars", {}).get("DECODER_LANES")
        if given != lanes:
            faults.append(f"mode {mode['name']} gives DECODER_LANES {given}, the design has {lanes}")
    if lanes not in table:
        faults.append(f"the constraints have no table for {lanes} lanes")
        expected = {}
    else:
        expected = table[lanes]
    seen = set()
    for row in config.get("timing", {}).get("port", []):
        if "input_ns" not in row:
            continue
        names = row["name"] if isinstance(row["name"], list) else [row["name"]]
        for name in names:
            group = group_of(name)
            if group is None:
                faults.append(f"port row {name} belongs to no group of the table")
                continue
            seen.add(group)
            figure = round(row["input_ns"][0] * 1000)
            if group in expected and figure != expected[group]:
                faults.append(f"port row {name} has a minimum input delay of {figure} ps, the table of {lanes} lanes {expected[group]}")
    for name, _ in GROUPS:
        if name not in seen:
            faults.append(f"no port row for {name}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{os.path.basename(path):24s} {lanes} lanes {verdict}" + "".join(f"\n  {fault}" for fault in faults))
    return not faults


def check_written(path, lanes, table):
    if lanes not in table:
        fail_to_run(f"the constraints have no table for {lanes} lanes")
    expected = table[lanes]
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_run(f"{path}: {error}")
    faults = []
    seen = set()
    for line in text.splitlines():
        if not line.startswith("set_input_delay") or " -min" not in line:
            continue
        value = re.match(r"set_input_delay\s+(-?[\d.]+)\s", line)
        ports = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
        if not value or not ports:
            fail_to_run(f"{path}: unparsed line: {line[:120]}")
        figure = round(float(value.group(1)))
        for port in ports.group(1).split():
            group = group_of(port)
            if group is None:
                continue
            seen.add(group)
            if figure != expected[group]:
                faults.append(f"{port} has a minimum input delay of {figure} ps, the table of {lanes} lanes {expected[group]}")
    for name, _ in GROUPS:
        if name not in seen:
            faults.append(f"no minimum input delay for {name}")
    verdict = "FAIL" if faults else "PASS"
    shown = faults[:10] + ([f"... {len(faults) - 10} more"] if len(faults) > 10 else [])
    print(f"{os.path.basename(path):24s} {lanes} lanes {verdict}" + "".join(f"\n  {fault}" for fault in shown))
    return not faults


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    table = read_table(argv[1])
    if argv[2] == "--written":
        if len(argv) != 5:
            print(__doc__)
            return 2
        return 0 if check_written(argv[4], argv[3], table) else 1
    results = [check_config(path, argv[1], table) for path in argv[2:]]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
