#!/usr/bin/env python3
"""Start several sign-off runs side by side, each when the machine has room for it.

A sign-off run of one implementation needs most of its memory in its first half hour (the
timing, extraction and layout-versus-schematic work and the first DRC jobs beside them), and
then runs for about an hour and a half more on one or two long single-threaded DRC jobs of a few
gigabytes. Two runs started together fill 48 GB; started apart, several fit. This script starts
the jobs in the order given: each job after the first waits until at least --gap-min minutes
have passed since the previous start and the kernel's MemAvailable is at least --free-gb.

Each job is NAME=COMMAND; COMMAND is split as a shell would split it and runs with its output
in LOGS/NAME.log. The script waits for every job, prints each one's exit status and the last
lines of its log, and exits 1 if any job failed or could not start. It judges nothing itself:
the verdicts are the jobs' own. Every start and, every --sample-min minutes, the free memory
and the resident memory of each job's process tree go to LOGS/queue.log.
"""

import argparse
import os
import shlex
import subprocess
import sys
import time


def mem_available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1048576.0
    raise RuntimeError("/proc/meminfo has no MemAvailable line")


def children_map():
    """Parent pid -> list of child pids, from /proc."""
    kids = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        kids.setdefault(int(fields[1]), []).append(int(entry))
    return kids


def tree_rss_gb(pid, kids):
    total_kb = 0
    stack = [pid]
    while stack:
        current = stack.pop()
        stack.extend(kids.get(current, []))
        try:
            with open(f"/proc/{current}/status") as status:
                for line in status:
                    if line.startswith("VmRSS:"):
                        total_kb += int(line.split()[1])
                        break
        except OSError:
            continue
    return total_kb / 1048576.0


def stamp():
    return time.strftime("%H:%M:%S")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--logs", required=True, help="folder for each job's log and queue.log")
    parser.add_argument("--gap-min", type=float, default=12.0, help="least minutes between two starts")
    parser.add_argument("--free-gb", type=float, default=30.0, help="least MemAvailable (GB) to start a job")
    parser.add_argument("--sample-min", type=float, default=5.0, help="minutes between memory samples")
    parser.add_argument("--poll-s", type=float, default=20.0, help="seconds between looks at the machine")
    parser.add_argument("jobs", nargs="+", metavar="NAME=COMMAND")
    args = parser.parse_args()

    jobs = []
    for spec in args.jobs:
        name, sep, command = spec.partition("=")
        if not sep or not name or not command.strip():
            parser.error(f"a job is NAME=COMMAND: {spec!r}")
        if any(name == other for other, _ in jobs):
            parser.error(f"job name given twice: {name}")
        jobs.append((name, shlex.split(command)))

    os.makedirs(args.logs, exist_ok=True)
    queue_log = open(os.path.join(args.logs, "queue.log"), "w")

    def say(text):
        line = f"{stamp()} {text}"
        print(line, flush=True)
        queue_log.write(line + "\n")
        queue_log.flush()

    running = {}   # name -> (Popen, log file)
    status = {}    # name -> exit status (None: could not start)
    peak = {}      # name -> highest sampled resident GB
    last_start = None
    last_sample = 0.0

    def sample(force=False):
        nonlocal last_sample
        now = time.time()
        if not force and now - last_sample < args.sample_min * 60:
            return
        last_sample = now
        kids = children_map()
        parts = []
        for name, (proc, _) in running.items():
            if proc.poll() is None:
                rss = tree_rss_gb(proc.pid, kids)
                peak[name] = max(peak.get(name, 0.0), rss)
                parts.append(f"{name} {rss:.1f}")
        say(f"free {mem_available_gb():.1f} GB; resident GB: " + (", ".join(parts) if parts else "none"))

    def reap():
        for name, (proc, log) in list(running.items()):
            code = proc.poll()
            if code is not None:
                log.close()
                status[name] = code
                del running[name]
                say(f"{name} ended, exit {code}")

    for index, (name, command) in enumerate(jobs):
        if index:
            while True:
                reap()
                sample()
                waited = time.time() - last_start
                free = mem_available_gb()
                if waited >= args.gap_min * 60 and free >= args.free_gb:
                    break
                time.sleep(args.poll_s)
        log = open(os.path.join(args.logs, f"{name}.log"), "w")
        try:
            proc = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            log.close()
            status[name] = None
            say(f"{name} could not start: {error}")
            continue
        running[name] = (proc, log)
        last_start = time.time()
        say(f"{name} started (free {mem_available_gb():.1f} GB): {shlex.join(command)}")
        sample(force=True)

    while running:
        reap()
        sample()
        time.sleep(args.poll_s)
    reap()

    failed = 0
    for name, _ in jobs:
        code = status.get(name)
        if code != 0:
            failed += 1
        print(f"--- {name}: exit {code}, highest sampled resident memory {peak.get(name, 0.0):.1f} GB")
        path = os.path.join(args.logs, f"{name}.log")
        with open(path, errors="replace") as log:
            for line in log.readlines()[-4:]:
                print("    " + line.rstrip())
    say(f"{len(jobs) - failed} of {len(jobs)} jobs ended with exit 0")
    queue_log.close()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
