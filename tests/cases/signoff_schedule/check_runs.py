#!/usr/bin/env python3
"""Checks the runs of the scheduler's test against the memory budget.

Usage: check_runs.py TABLE LOG BUDGET_GB PARALLEL "STAGE 1 NAMES" ["STAGE 2 NAMES" ..] [--starts OUTPUT]

LOG holds the start and end lines that the stand-in runs wrote. A run logs
its start a little after it was started, so runs started together can log
out of order, and the order is taken from the scheduler's OUTPUT instead.
"""

import re
import sys

arguments = sys.argv[1:]
starts_path = None
if "--starts" in arguments:
    index = arguments.index("--starts")
    starts_path = arguments[index + 1]
    del arguments[index:index + 2]
table_path, log_path, budget, parallel = arguments[0], arguments[1], float(arguments[2]), int(arguments[3])
stages = [names.split() for names in arguments[4:]]

peaks = {}
for line in open(table_path):
    cells = line.strip().split(",")
    if line.startswith("#") or cells[0] == "configuration" or len(cells) != 3:
        continue
    peaks[cells[0]] = float(cells[1])
largest = max(peaks.values())

faults = []
running, started, ended = [], [], set()
for line in open(log_path):
    event, name = line.split()
    if event == "end":
        if name not in running:
            faults.append(f"{name} ended without running")
            continue
        running.remove(name)
        ended.add(name)
        continue

    stage = next(index for index, names in enumerate(stages) if name in names)
    earlier = [other for names in stages[:stage] for other in names]
    if any(other not in ended for other in earlier):
        faults.append(f"{name} started before stage {stage} had ended")
    if name in started:
        faults.append(f"{name} started twice")
    started.append(name)
    running.append(name)
    load = sum(peaks.get(other, largest) for other in running)
    if len(running) > 1 and (load > budget or len(running) > parallel):
        faults.append(f"{name} started beside {' '.join(running[:-1])}: {len(running)} runs, {load:g} GB")

if running:
    faults.append(f"never ended: {' '.join(running)}")
order = [name for names in stages for name in names]
if sorted(started) != sorted(order):
    faults.append(f"the runs were {' '.join(started)}")
if starts_path:
    said = re.findall(r"\] start (\S+)", open(starts_path).read())
    if said != order:
        faults.append(f"the scheduler started {' '.join(said)}")
for fault in faults:
    print("fault: " + fault)
if faults:
    sys.exit(1)
print(f"{len(started)} runs, each within {budget:g} GB and {parallel} side by side"
      + (", started in order" if starts_path else ""))
