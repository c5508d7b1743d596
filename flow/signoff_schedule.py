#!/usr/bin/env python3
"""Sign-off runs side by side within the memory of the machine.

Usage: signoff_schedule.py --table CSV --stage NAME .. [--stage NAME ..]
           [--parallel N] [--reserve FRACTION] [--available-gb GB]
           [--dry-run] [--command TEMPLATE]
       signoff_schedule.py --table CSV --record RUN MEMORY_FILE ..

A stage starts once the stage before it has ended. Within a stage the runs
start in the order given, each as soon as fewer than N runs are going and
their peaks from the table plus its own fit in the budget: MemAvailable at
the start less the reserve. A run that fits nowhere runs alone. A name that
the table lacks takes its largest peak. TEMPLATE is the command of one run,
with {} for its name. --dry-run prints the plan, taking runs to end in the
order they started. --record writes the peaks of a sign-off run's memory
records into the table. Exits 1 if a run failed or a record was refused, 2
on a bad table or argument.
"""

import argparse
import math
import os
import shlex
import signal
import subprocess
import sys
import time

HEADER = ["configuration", "peak_gb", "run"]
GB = 1 << 30


def fail(message):
    print("signoff_schedule: " + message, file=sys.stderr)
    sys.exit(2)


def read_table(path):
    comments, rows, header_seen = [], {}, False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("#"):
            comments.append(line)
            continue
        if not text:
            continue
        cells = [cell.strip() for cell in text.split(",")]
        if not header_seen:
            if cells != HEADER:
                fail(f"{path}:{number}: the header must be {','.join(HEADER)}")
            header_seen = True
            continue
        if len(cells) != len(HEADER) or not all(cells):
            fail(f"{path}:{number}: expected {len(HEADER)} fields, none empty: {text}")
        name, peak, run = cells
        try:
            value = float(peak)
        except ValueError:
            fail(f"{path}:{number}: peak '{peak}' of {name} is not a number")
        if not math.isfinite(value) or value <= 0:
            fail(f"{path}:{number}: peak {peak} of {name} is not a positive size")
        if name in rows:
            fail(f"{path}:{number}: {name} is listed twice")
        rows[name] = (value, run)
    if not rows:
        fail(f"{path}: no configuration listed")
    return comments, rows


def available_gb():
    try:
        with open("/proc/meminfo") as meminfo:
            for line in meminfo:
                if line.startswith("MemAvailable:"):
                    return int(line.split()[1]) * 1024 / GB
    except OSError:
        pass
    fail("MemAvailable not found in /proc/meminfo")


def peak_note(name, rows, largest):
    if name not in rows:
        return largest, "not in the table, so its largest figure"
    peak, run = rows[name]
    return peak, "estimate" if run == "estimate" else f"measured in {run}"


def schedule(stages, rows, budget, parallel, launch, wait_any, say):
    """Starts every run of every stage in order; launch and wait_any do the work."""
    largest = max(peak for peak, _ in rows.values())
    for index, stage in enumerate(stages, 1):
        say(f"stage {index} of {len(stages)}: {' '.join(stage) or 'no runs'}")
        queue, running = list(stage), {}
        while queue or running:
            if queue:
                name = queue[0]
                peak, note = peak_note(name, rows, largest)
                load = sum(running.values())
                if not running or (len(running) < parallel and load + peak <= budget):
                    alone = ", alone as it exceeds the budget" if peak > budget else ""
                    queue.pop(0)
                    running[name] = peak
                    say(f"  start {name:<16} {peak:5.1f} GB, running {load + peak:.1f} of {budget:.1f} GB{alone} ({note})")
                    launch(name)
                    continue
            ended = wait_any(running)
            del running[ended]


def plan(stages, rows, budget, parallel, say):
    def wait_oldest(running):
        name = next(iter(running))
        say(f"  wait for {name}")
        return name

    schedule(stages, rows, budget, parallel, lambda name: None, wait_oldest, say)


def run(stages, rows, budget, parallel, template, say):
    started = time.monotonic()
    children, failed = {}, []

    def stamp():
        seconds = int(time.monotonic() - started)
        return f"[{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}]"

    def launch(name):
        command = [word.replace("{}", name) for word in template]
        # Each run gets a process group of its own, which stop() signals as a
        # whole. The sub-makes keep the jobserver's descriptors.
        try:
            children[name] = subprocess.Popen(command, close_fds=False, process_group=0)
        except OSError as error:
            say(f"{stamp()} {name} can't start: {command[0]}: {error.strerror}")
            children[name] = None

    def wait_any(running):
        while True:
            for name in running:
                status = children[name].poll() if children[name] else 127
                if status is not None:
                    verdict = "ended" if status == 0 else f"failed with status {status}"
                    say(f"{stamp()} {name} {verdict}")
                    if status != 0:
                        failed.append(name)
                    return name
            time.sleep(0.5)

    def stop(number, frame):
        alive = [child for child in children.values() if child and child.poll() is None]
        for child in alive:
            os.killpg(child.pid, number)
        for child in alive:
            child.wait()
        sys.exit(128 + number)

    # Ctrl-C reaches only the scheduler's own process group, so it is passed on
    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, stop)
    schedule(stages, rows, budget, parallel, launch, wait_any, lambda text: say(f"{stamp()} {text.strip()}"))
    if failed:
        say(f"failed: {' '.join(failed)}")
        return 1
    return 0


def record(path, run_name, memory_files):
    comments, rows = read_table(path)
    refused = []
    for memory_file in memory_files:
        name = os.path.basename(memory_file).removesuffix(".memory")
        fields = {}
        try:
            for line in open(memory_file).read().splitlines()[1:]:
                key, _, value = line.partition(" ")
                fields[key] = value
            peak, status = float(fields["peak_gb"]), int(fields["exit"])
        except (OSError, KeyError, ValueError) as error:
            refused.append(f"{name}: {memory_file} can't be read ({error})")
            continue
        # A run cut short, by a signal, an OOM kill beside it or --only, may
        # have peaked lower than a whole run would, and so let too much run at once
        words = fields.get("command", "").split()
        if "--only" in words or "--early" in words:
            refused.append(f"{name}: not a whole run ({fields['command']})")
            continue
        if status >= 128 or fields.get("oom_kills_machine") != "0" or fields.get("sampling_error") != "-":
            refused.append(f"{name}: exit {status}, OOM kills {fields.get('oom_kills_machine')}, "
                           f"sampling error {fields.get('sampling_error')}")
            continue
        rows[name] = (math.ceil(peak * 10) / 10, run_name)
        print(f"{name}: {rows[name][0]:.1f} GB from {run_name}")
    if refused:
        for line in refused:
            print("signoff_schedule: refused " + line, file=sys.stderr)
        return 1
    with open(path + ".new", "w") as table:
        for line in comments:
            table.write(line + "\n")
        table.write(",".join(HEADER) + "\n")
        for name, (peak, run) in rows.items():
            table.write(f"{name},{peak:g},{run}\n")
    os.replace(path + ".new", path)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--stage", action="append", nargs="*", default=[])
    parser.add_argument("--parallel", type=int, default=1)
    parser.add_argument("--reserve", type=float, default=0.10)
    parser.add_argument("--available-gb", type=float)
    parser.add_argument("--dry-run", action="store_true")
    parser.add_argument("--command")
    parser.add_argument("--record", nargs="+", metavar=("RUN", "MEMORY_FILE"))
    args = parser.parse_args()
    say = lambda text: print(text, flush=True)

    if args.record:
        if len(args.record) < 2:
            fail("--record takes the run's name and at least one memory record")
        return record(args.table, args.record[0], args.record[1:])

    _, rows = read_table(args.table)
    if args.parallel < 1:
        fail(f"--parallel {args.parallel}: at least one run must go")
    if not 0 <= args.reserve < 1:
        fail(f"--reserve {args.reserve}: a fraction from 0 up to 1 is needed")
    if not args.stage:
        fail("no --stage given")
    template = shlex.split(args.command or "")
    if not args.dry_run and not any("{}" in word for word in template):
        fail("--command must name the run with {}")

    available = args.available_gb if args.available_gb is not None else available_gb()
    budget = available * (1 - args.reserve)
    say(f"memory at the start: {available:.1f} GB available, a budget of {budget:.1f} GB after the "
        f"{args.reserve:.0%} reserve; at most {args.parallel} runs side by side")
    if args.dry_run:
        if template:
            say(f"each run: {' '.join(template)}")
        say("plan, taking runs to end in the order they started:")
        plan(args.stage, rows, budget, args.parallel, say)
        return 0
    return run(args.stage, rows, budget, args.parallel, template, say)


if __name__ == "__main__":
    sys.exit(main())
