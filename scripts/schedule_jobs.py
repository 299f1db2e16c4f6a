#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time

GIB = 1 << 30
POLL_SECONDS = 0.2
KEYS = ("name", "memory", "threads", "after", "command")
VERDICT = r"^(SIGNOFF |PASS |FAIL |OPEN |ERROR)"


class Job:
    def __init__(self, name, memory, threads, after, command):
        self.name = name
        self.memory = memory
        self.threads = threads
        self.after = after
        self.command = command
        self.process = None
        self.code = None
        self.started = None
        self.ended = None
        self.clock_start = None
        self.clock_end = None
        self.peak = 0


# JOB LIST
def parse_job(text):
    """The command takes the rest of a --job value, semicolons included."""
    fields = {}
    rest = text
    while rest:
        if rest.lstrip().startswith("command="):
            fields["command"] = rest.lstrip()[len("command="):]
            break
        field, _, rest = rest.partition(";")
        key, equals, value = field.partition("=")
        key = key.strip()
        if not equals or key not in KEYS:
            raise ValueError(f"malformed field {field!r} in --job {text!r}")
        if key in fields:
            raise ValueError(f"key {key} given twice in --job {text!r}")
        fields[key] = value.strip()

    missing = [key for key in KEYS if key != "after" and not fields.get(key)]
    if missing:
        raise ValueError(f"--job {text!r} has no {', '.join(missing)}")
    name = fields["name"]
    if "/" in name or name in (".", ".."):
        raise ValueError(f"job name {name!r} cannot name a log file")
    try:
        memory = float(fields["memory"])
        threads = int(fields["threads"])
    except ValueError:
        raise ValueError(f"memory or threads of --job {text!r} is not a number") from None
    if memory < 0 or threads < 1:
        raise ValueError(f"memory or threads of --job {text!r} is out of range")
    after = [item.strip() for item in fields.get("after", "").split(",") if item.strip()]
    return Job(name, memory, threads, after, fields["command"])


def check_graph(jobs):
    names = [job.name for job in jobs]
    for name in names:
        if names.count(name) > 1:
            raise ValueError(f"job {name} is given twice")
    for job in jobs:
        for other in job.after:
            if other not in names:
                raise ValueError(f"job {job.name} waits for unknown job {other}")

    # Cycles by topological sort
    waiting = {job.name: set(job.after) for job in jobs}
    while True:
        free = [name for name, needs in waiting.items() if not needs]
        if not free:
            break
        for name in free:
            del waiting[name]
        for needs in waiting.values():
            needs.difference_update(free)
    if waiting:
        raise ValueError(f"dependency cycle among jobs {', '.join(sorted(waiting))}")


# MEMORY SAMPLING
def process_table():
    """(parent, resident bytes) of every process that can still be read."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/status") as handle:
                text = handle.read()
        except OSError:
            continue
        parent = re.search(r"^PPid:\s+(\d+)", text, re.M)
        resident = re.search(r"^VmRSS:\s+(\d+) kB", text, re.M)
        if parent and not re.search(r"^State:\s+Z", text, re.M):
            table[int(entry)] = (int(parent.group(1)), int(resident.group(1)) * 1024 if resident else 0)
    return table


def descendants(root, table):
    """The root and every process below it, walked by parent pid."""
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    found, pending = set(), [root]
    while pending:
        pid = pending.pop()
        if pid in found or pid not in table:
            continue
        found.add(pid)
        pending += children.get(pid, [])
    return found


def memory_available():
    try:
        with open("/proc/meminfo") as handle:
            found = re.search(r"^MemAvailable:\s+(\d+) kB", handle.read(), re.M)
    except OSError:
        return None
    return int(found.group(1)) * 1024 if found else None


# RUNNER
class Runner:
    def __init__(self, jobs, options):
        self.jobs = jobs
        self.options = options
        self.stop_signal = None
        self.peak_total = 0
        self.lowest_available = None
        self.holding = False

    def note_available(self):
        available = memory_available()
        if available is not None and (self.lowest_available is None or available < self.lowest_available):
            self.lowest_available = available
        return available

    def running(self):
        return [job for job in self.jobs if job.process and job.code is None]

    def ready(self, job):
        ended = {other.name for other in self.jobs if other.code is not None}
        return job.process is None and all(name in ended for name in job.after)

    def fits(self, job, running):
        memory = sum(other.memory for other in running) + job.memory
        threads = sum(other.threads for other in running) + job.threads
        # An oversized job gets the machine to itself, since it could never fit beside another.
        return not running or (memory <= self.options.memory_gb and threads <= self.options.cores)

    def start(self, job):
        log = open(os.path.join(self.options.log_dir, f"{job.name}.log"), "w")
        job.process = subprocess.Popen(["bash", "-c", job.command], stdin=subprocess.DEVNULL,
                                       stdout=log, stderr=subprocess.STDOUT, process_group=0)
        log.close()
        job.started = time.monotonic()
        job.clock_start = time.localtime()
        print(f"schedule: started {job.name} (pid {job.process.pid}): {job.command}", flush=True)

    def start_ready(self):
        waiting = [job for job in self.jobs if self.ready(job)]
        if not waiting:
            return
        available = self.note_available()
        guard = self.options.min_available_gb * GIB
        if available is not None and available < guard:
            if not self.holding:
                print(f"schedule: MemAvailable {available / GIB:.1f} GB is below "
                      f"{self.options.min_available_gb:g} GB, holding new jobs", flush=True)
            self.holding = True
            return
        if self.holding:
            print("schedule: MemAvailable recovered, starting jobs again", flush=True)
        self.holding = False
        for job in waiting:
            running = self.running()
            if self.fits(job, running):
                self.start(job)

    def reap(self):
        for job in self.running():
            code = job.process.poll()
            if code is None:
                continue
            job.code = 128 - code if code < 0 else code
            job.ended = time.monotonic()
            job.clock_end = time.localtime()
            print(f"schedule: {job.name} ended with exit code {job.code}", flush=True)

    def sample(self):
        running = self.running()
        if not running:
            return
        table = process_table()
        total = 0
        for job in running:
            resident = sum(table[pid][1] for pid in descendants(job.process.pid, table))
            job.peak = max(job.peak, resident)
            total += resident
        self.peak_total = max(self.peak_total, total)
        self.note_available()

    def kill_all(self):
        running = self.running()

        # Make's children can leave the job's process group, so every descendant is signalled too.
        table = process_table()
        targets = set().union(*(descendants(job.process.pid, table) for job in running))
        for sig in (signal.SIGTERM, signal.SIGKILL):
            for job in running:
                try:
                    os.killpg(job.process.pid, sig)
                except OSError:
                    pass
            for pid in targets & set(process_table()):
                try:
                    os.kill(pid, sig)
                except OSError:
                    pass
            deadline = time.monotonic() + 5
            while targets & set(process_table()) and time.monotonic() < deadline:
                time.sleep(POLL_SECONDS)
        for job in running:
            job.process.wait()

    def run(self):
        began = time.monotonic()
        next_sample = began
        while any(job.code is None for job in self.jobs):
            if self.stop_signal:
                break
            self.reap()
            self.start_ready()
            now = time.monotonic()
            if now >= next_sample:
                self.sample()
                next_sample = now + self.options.interval
            time.sleep(POLL_SECONDS)
        return time.monotonic() - began


# REPORT
def report_text(runner, wall):
    rows = [("job", "exit", "start", "end", "minutes", "peak GB", "estimate GB")]
    for job in runner.jobs:
        rows.append((job.name, str(job.code), time.strftime("%H:%M:%S", job.clock_start),
                     time.strftime("%H:%M:%S", job.clock_end), f"{(job.ended - job.started) / 60:.1f}",
                     f"{job.peak / GIB:.2f}", f"{job.memory:g}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))) for row in rows]
    lowest = "unknown" if runner.lowest_available is None else f"{runner.lowest_available / GIB:.1f} GB"
    lines += ["",
              f"Total wall time: {wall / 60:.1f} min",
              f"Peak sum over all jobs: {runner.peak_total / GIB:.2f} GB",
              f"Lowest MemAvailable: {lowest}"]
    return "\n".join(lines) + "\n"


def verdict_text(job, log_dir, pattern):
    path = os.path.join(log_dir, f"{job.name}.log")
    lines = [f"== {job.name} ({path})"]
    with open(path, errors="replace") as handle:
        found = [line.rstrip("\n") for line in handle if pattern.search(line)]
    return "\n".join(lines + (found or ["no verdict line found"])) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Run jobs in dependency order within memory and core limits.")
    parser.add_argument("--memory-gb", type=float, required=True, help="sum of running estimates allowed")
    parser.add_argument("--cores", type=int, required=True, help="sum of running threads allowed")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--job", action="append", default=[],
                        help="name=N;memory=GB;threads=T[;after=A,B];command=C (command last)")
    parser.add_argument("--min-available-gb", type=float, default=3,
                        help="no job starts while MemAvailable is below this")
    parser.add_argument("--verdict-pattern", default=VERDICT)
    parser.add_argument("--interval", type=float, default=2, help="seconds between memory samples")
    options = parser.parse_args()

    # CHECKS BEFORE ANY START
    if not options.job:
        parser.error("no --job given")
    try:
        jobs = [parse_job(text) for text in options.job]
        check_graph(jobs)
    except ValueError as error:
        parser.error(str(error))
    try:
        pattern = re.compile(options.verdict_pattern, re.M)
    except re.error as error:
        parser.error(f"bad --verdict-pattern: {error}")

    os.makedirs(options.log_dir, exist_ok=True)
    runner = Runner(jobs, options)

    def stop(signum, _):
        runner.stop_signal = signum

    signal.signal(signal.SIGINT, stop)
    signal.signal(signal.SIGTERM, stop)

    wall = runner.run()
    if runner.stop_signal:
        name = signal.Signals(runner.stop_signal).name
        print(f"schedule: {name} received, stopping {len(runner.running())} running jobs", flush=True)
        runner.kill_all()
        return 128 + runner.stop_signal

    # RESULTS
    report = report_text(runner, wall)
    folder = os.path.dirname(options.report)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(report)
    print(report)
    for job in jobs:
        print(verdict_text(job, options.log_dir, pattern))
    return 0 if all(job.code == 0 for job in jobs) else 1


if __name__ == "__main__":
    sys.exit(main())
