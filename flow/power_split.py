#!/usr/bin/env python3
"""Power of the whole sampler by part, from the sign-off runs of its levels.

Usage: power_split.py SIGNOFF_DIR [TOP BANK FILTER]

TOP, BANK and FILTER name the sign-off runs under SIGNOFF_DIR (default
txs_top txs_bank txs_filter; txs_top_eco txs_bank_eco txs_filter for the
revision with the late change). Prints a reStructuredText table in mW.
"""

import json
import sys
import tomllib

BANKS = 4
LIMITS = "signoff/txs_bank.limits.toml"
MACRO_PREFIX = "fakeram"

# Mixing a top with partitions of another run would split the wrong total,
# so the top's hardened blocks must add up to the partitions' own figures.
TOLERANCE_MW = 0.01


def fail(message):
    print("power_split: " + message, file=sys.stderr)
    sys.exit(1)


def figures(signoff_dir, name):
    path = f"{signoff_dir}/{name}/report.json"
    try:
        with open(path) as report:
            data = json.load(report)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if data.get("verdict") != "PASS":
        fail(f"{path} says {data.get('verdict')}, not PASS")
    power = data.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"{path}: power check is {power.get('status')}")
    wanted = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "leakage_power_mw"]
    values = {}
    for key in wanted:
        value = data.get("figures", {}).get(key)
        if not isinstance(value, (int, float)):
            fail(f"{path}: no figure {key}")
        values[key] = float(value)
    values["run"] = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    return values


def sram_liberty(signoff_dir, name):
    path = f"{signoff_dir}/{name}/power/instances.tsv"
    total = 0.0
    leakage = 0.0
    count = 0
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "leakage_w" not in header or "total_w" not in header:
                fail(f"{path}: unexpected header {header}")
            leakage_column = header.index("leakage_w")
            total_column = header.index("total_w")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"{path}: cannot parse {line.strip()!r}")
                if fields[1].startswith(MACRO_PREFIX):
                    total += float(fields[total_column]) * 1e3
                    leakage += float(fields[leakage_column]) * 1e3
                    count += 1
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if count == 0:
        fail(f"{path}: no SRAM instance")
    return total, leakage, count


def main():
    if len(sys.argv) not in (2, 5):
        fail("usage: power_split.py SIGNOFF_DIR [TOP BANK FILTER]")
    signoff_dir = sys.argv[1]
    top_name, bank_name, filter_name = sys.argv[2:5] if len(sys.argv) == 5 else ("txs_top", "txs_bank", "txs_filter")

    top = figures(signoff_dir, top_name)
    bank = figures(signoff_dir, bank_name)
    filt = figures(signoff_dir, filter_name)
    liberty, liberty_leakage, srams = sram_liberty(signoff_dir, bank_name)
    with open(LIMITS, "rb") as limits:
        specified = sum(tomllib.load(limits)["power"]["macro_mw"].values())

    partitions = BANKS * bank["power_mw"] + filt["power_mw"]
    if abs(top["macro_power_mw"] - partitions) > TOLERANCE_MW:
        fail(f"{top_name} counts {top['macro_power_mw']:.3f} mW of hardened blocks, "
             f"but {BANKS} x {bank_name} + {filter_name} give {partitions:.3f} mW")
    if filt["macro_power_mw"] > TOLERANCE_MW:
        fail(f"{filter_name} has {filt['macro_power_mw']:.3f} mW of macros, none expected")

    def logic(level):
        return level["sequential_power_mw"] + level["combinational_power_mw"]

    rows = [
        ("SRAMs, Liberty (assumed)", None, liberty, None),
        ("SRAMs, added (assumed)", None, specified, None),
        ("Logic", logic(top), logic(bank), logic(filt)),
        ("Clock tree", top["clock_power_mw"], bank["clock_power_mw"], filt["clock_power_mw"]),
        ("Total", top["power_mw"] - top["macro_power_mw"], bank["power_mw"], filt["power_mw"]),
        ("Leakage, in the above", top["leakage_power_mw"], bank["leakage_power_mw"], filt["leakage_power_mw"]),
        ("Leakage of the SRAMs", None, liberty_leakage, None),
    ]

    def cell(value):
        return "-" if value is None else f"{value:.2f}"

    widths = (26, 10, 10, 10, 12)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in
                    zip(("Part, mW", "Top's own", "Each bank", "Filter", "Whole block"), widths)).rstrip())
    print(rule)
    for label, own, each_bank, filter_part in rows:
        whole = sum(value * copies for value, copies in ((own, 1), (each_bank, BANKS), (filter_part, 1))
                    if value is not None)
        print("  ".join(text.ljust(width) for text, width in
                        zip((label, cell(own), cell(each_bank), cell(filter_part), cell(whole)), widths)).rstrip())
    print(rule)
    print(f"{top_name}: {top['run']}; {top['power_mw']:.2f} mW; {BANKS} banks of {srams} SRAMs")


if __name__ == "__main__":
    main()
