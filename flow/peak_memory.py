#!/usr/bin/env python3
"""Peak resident memory of one command and every process it starts.

Usage: peak_memory.py --out FILE [--interval S] [--linger S] -- COMMAND [ARG ..]

Exits with the command's status (128 + N if signal N ended it), or 3 if
the command passed but its memory could not be sampled.
"""

import argparse
import ctypes
import os
import signal
import subprocess
import sys
import time

# GB here are 2^30 bytes, as /proc/meminfo and free count them
GB = 1 << 30
PAGE = os.sysconf("SC_PAGE_SIZE")
PR_SET_CHILD_SUBREAPER = 36


def fail(message):
    print("peak_memory: " + message, file=sys.stderr)
    sys.exit(2)


def oom_kills():
    try:
        with open("/proc/vmstat") as vmstat:
            for line in vmstat:
                key, value = line.split()
                if key == "oom_kill":
                    return int(value)
    except OSError:
        pass
    return None


def processes():
    """Parent, resident bytes and name of every process, by pid."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                text = stat.read()
        except OSError:
            continue
        name = text[text.index("(") + 1:text.rindex(")")]
        fields = text[text.rindex(")") + 2:].split()
        table[int(entry)] = (int(fields[1]), int(fields[21]) * PAGE, name)
    return table


def tree_sample(root):
    """Summed resident bytes below root, and its largest process."""
    table = processes()
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total, largest, count = 0, (0, ""), 0
    stack = list(children.get(root, []))
    while stack:
        pid = stack.pop()
        _, resident, name = table[pid]
        total += resident
        count += 1
        largest = max(largest, (resident, name))
        stack.extend(children.get(pid, []))
    return total, largest, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=1.0)
    parser.add_argument("--linger", type=float, default=60.0)
    parser.add_argument("command", nargs="+")
    args = parser.parse_args()

    # Processes that the command leaves behind are re-parented here, not to
    # init, so they stay in the tree and in the sum.
    libc = ctypes.CDLL(None, use_errno=True)
    if libc.prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0) != 0:
        fail("cannot follow orphaned processes: prctl errno %d" % ctypes.get_errno())

    kills_before = oom_kills()
    start = time.monotonic()
    try:
        child = subprocess.Popen(args.command)
    except OSError as error:
        status, child = 127, None
        print(f"peak_memory: {args.command[0]}: {error.strerror}", file=sys.stderr)

    # Ctrl-C reaches the whole process group already, so the sampler only
    # keeps going to write its record. A terminate meant for the run is passed on.
    signal.signal(signal.SIGINT, signal.SIG_IGN)
    for number in (signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, lambda number, frame: child and child.send_signal(number))

    peak, peak_at, largest, samples, sampling_error = 0, 0.0, (0, ""), 0, None
    next_sample, ended, left = start, None, 0
    while child is not None:
        # Reap orphans as they end, and the command itself
        try:
            pid, wait_status = os.waitpid(-1, os.WNOHANG)
        except ChildProcessError:
            pid = 0
        if pid == child.pid:
            status = os.waitstatus_to_exitcode(wait_status)
            child.returncode = status
            ended = time.monotonic()
        if pid:
            continue

        now = time.monotonic()
        if now >= next_sample or ended is not None:
            try:
                total, biggest, left = tree_sample(os.getpid())
            except (OSError, ValueError, IndexError) as error:
                sampling_error = sampling_error or str(error)
                left = 0
            else:
                samples += 1
                largest = max(largest, biggest)
                if total > peak:
                    peak, peak_at = total, now - start
            next_sample += args.interval

        # What the command left running still holds memory, so it is
        # waited for, but not for longer than --linger
        if ended is not None and (left == 0 or now - ended > args.linger):
            break
        time.sleep(min(0.2, args.interval))

    wall = (ended or time.monotonic()) - start
    kills_after = oom_kills()
    kills = "unknown" if kills_before is None or kills_after is None else kills_after - kills_before
    if status < 0:
        status = 128 - status
    if sampling_error is None and samples == 0 and child is not None and wall >= args.interval:
        sampling_error = "no sample taken"

    summary = f"peak {peak / GB:.2f} GB resident"
    if largest[0]:
        summary += f" ({largest[1]} {largest[0] / GB:.2f} GB at most)"
    summary += f", {wall:.0f} s, exit {status}"
    if status == 128 + signal.SIGKILL:
        summary += " (SIGKILL, as the kernel's OOM killer sends)"
    summary += f", OOM kills on the machine meanwhile: {kills}"
    if left:
        summary += f", {left} processes still running after {args.linger:.0f} s"
    if sampling_error:
        summary += f", sampling failed: {sampling_error}"
    lines = [
        summary,
        f"peak_gb {peak / GB:.3f}",
        f"peak_at_s {peak_at:.0f}",
        f"wall_s {wall:.0f}",
        f"exit {status}",
        f"largest_process {largest[1] or '-'} {largest[0] / GB:.3f}",
        f"oom_kills_machine {kills}",
        f"samples {samples}",
        f"left_running {left}",
        f"linger_s {time.monotonic() - ended if ended else 0:.0f}",
        f"sampling_error {sampling_error or '-'}",
        "command " + " ".join(args.command),
    ]
    temporary = args.out + ".new"
    with open(temporary, "w") as record:
        record.write("\n".join(lines) + "\n")
    os.replace(temporary, args.out)

    if status == 0 and sampling_error:
        sys.exit(3)
    sys.exit(status)


if __name__ == "__main__":
    main()
