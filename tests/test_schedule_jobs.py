import os
import shlex
import signal
import subprocess
import sys
import tempfile
import time
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "schedule_jobs.py")
HOLD_200_MB = "python3 -c 'import time; block = \"x\" * (200 << 20); time.sleep(1.5)'"


class ScheduleTest(unittest.TestCase):
    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.work = folder.name

    # RUNNER CALLS
    def command(self, jobs, memory=40, cores=15, extra=()):
        # The memory guard is set to zero to avoid a loaded machine stalling the tests.
        line = [sys.executable, SCRIPT, "--memory-gb", str(memory), "--cores", str(cores),
                "--log-dir", os.path.join(self.work, "logs"), "--report", os.path.join(self.work, "report.txt"),
                "--interval", "0.3", "--min-available-gb", "0", *extra]
        for job in jobs:
            line += ["--job", job]
        return line

    def schedule(self, *jobs, timeout=60, **limits):
        return subprocess.run(self.command(jobs, **limits), capture_output=True, text=True, timeout=timeout)

    def job(self, name, memory=1, threads=1, after="", body="sleep 0.6"):
        stamps = shlex.quote(os.path.join(self.work, name))
        command = f"date +%s.%N > {stamps}; {body}; status=$?; date +%s.%N >> {stamps}; exit $status"
        return f"name={name};memory={memory};threads={threads};after={after};command={command}"

    def span(self, name):
        with open(os.path.join(self.work, name)) as handle:
            start, end = (float(word) for word in handle.read().split())
        return start, end

    def overlap(self, first, second):
        first, second = self.span(first), self.span(second)
        return first[0] < second[1] and second[0] < first[1]

    def rows(self):
        with open(os.path.join(self.work, "report.txt")) as handle:
            lines = handle.read().split("\n\n")[0].splitlines()[1:]
        return {words[0]: words for words in (line.split() for line in lines)}

    # ORDER AND LIMITS
    def test_dependencies_order_jobs(self):
        result = self.schedule(self.job("first"), self.job("second", after="first"), self.job("apart"))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertGreaterEqual(self.span("second")[0], self.span("first")[1])
        self.assertTrue(self.overlap("first", "apart"))

    def test_memory_limit_keeps_jobs_apart(self):
        result = self.schedule(self.job("big", memory=6), self.job("other", memory=6),
                               self.job("small", memory=4), memory=10)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertFalse(self.overlap("big", "other"))
        self.assertTrue(self.overlap("big", "small"))

    def test_thread_limit_keeps_jobs_apart(self):
        result = self.schedule(self.job("wide", threads=3), self.job("other", threads=3),
                               self.job("narrow", threads=1), cores=4)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertFalse(self.overlap("wide", "other"))
        self.assertTrue(self.overlap("wide", "narrow"))

    def test_oversized_job_runs_alone(self):
        result = self.schedule(self.job("small"), self.job("huge", memory=20), self.job("late"), memory=10)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertFalse(self.overlap("huge", "small"))
        self.assertFalse(self.overlap("huge", "late"))

    def test_failure_still_runs_dependants(self):
        result = self.schedule(self.job("broken", body="sleep 0.3; false"), self.job("next", after="broken"))
        self.assertEqual(result.returncode, 1, result.stderr)
        rows = self.rows()
        self.assertEqual(rows["broken"][1], "1")
        self.assertEqual(rows["next"][1], "0")
        self.assertGreaterEqual(self.span("next")[0], self.span("broken")[1])

    # MEMORY
    def test_peak_resident_memory_of_tree(self):
        result = self.schedule(self.job("hold", body=HOLD_200_MB))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertGreaterEqual(float(self.rows()["hold"][5]), 0.15)
        self.assertIn("Peak sum over all jobs", result.stdout)

    def test_low_memory_guard_holds_jobs(self):
        marker = os.path.join(self.work, "started")
        runner = subprocess.Popen(self.command([f"name=held;memory=1;threads=1;command=touch {shlex.quote(marker)}"],
                                               extra=["--min-available-gb", "1000000"]),
                                  stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        time.sleep(1.5)
        self.assertIsNone(runner.poll())
        self.assertFalse(os.path.exists(marker))
        runner.send_signal(signal.SIGTERM)
        self.assertNotEqual(runner.wait(timeout=10), 0)

    # VERDICTS AND SIGNALS
    def test_verdict_lines_printed_in_order(self):
        result = self.schedule(self.job("quiet", body="echo routing done"),
                               self.job("loud", body="echo noise; echo SIGNOFF PASS; echo FAIL density"))
        self.assertEqual(result.returncode, 0, result.stderr)
        text = result.stdout[result.stdout.index("== quiet"):]
        self.assertRegex(text, r"== quiet \(.*quiet\.log\)\nno verdict line found\n")
        self.assertRegex(text, r"== loud \(.*loud\.log\)\nSIGNOFF PASS\nFAIL density\n")
        self.assertLess(text.index("== quiet"), text.index("== loud"))
        self.assertNotIn("noise", text)

    def test_signal_kills_job_trees(self):
        pid_file = os.path.join(self.work, "pid")
        body = f"setsid sleep 60 & echo $! > {shlex.quote(pid_file)}; sleep 60"
        runner = subprocess.Popen(self.command([self.job("long", body=body)]),
                                  stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        deadline = time.monotonic() + 10
        while not (os.path.exists(pid_file) and os.path.getsize(pid_file)):
            self.assertLess(time.monotonic(), deadline)
            time.sleep(0.1)
        runner.send_signal(signal.SIGTERM)
        self.assertNotEqual(runner.wait(timeout=20), 0)

        # A killed orphan can stay a zombie until init reaps it.
        with open(pid_file) as handle:
            pid = handle.read().strip()
        state = subprocess.run(["ps", "-o", "stat=", "-p", pid], capture_output=True, text=True).stdout.strip()
        self.assertIn(state[:1], ("", "Z"))

    # BAD INPUT
    def test_bad_jobs_exit_before_running(self):
        base = self.work
        cases = {
            "unknown after": (lambda: [self.job("good"), self.job("next", after="missing")], "missing"),
            "duplicate name": (lambda: [self.job("good"), self.job("good")], "twice"),
            "cycle": (lambda: [self.job("one", after="two"), self.job("two", after="one")], "cycle"),
            "self cycle": (lambda: [self.job("one", after="one")], "cycle"),
            "malformed field": (lambda: [self.job("good"), "name=bad;memory;threads=1;command=true"], "malformed"),
            "unknown key": (lambda: [self.job("good"), "name=bad;memory=1;threads=1;colour=red;command=true"],
                            "colour"),
            "missing memory": (lambda: [self.job("good"), "name=bad;threads=1;command=true"], "no memory"),
            "missing command": (lambda: [self.job("good"), "name=bad;memory=1;threads=1"], "no command"),
            "memory not a number": (lambda: [self.job("good"), "name=bad;memory=lots;threads=1;command=true"],
                                    "not a number"),
        }
        for number, (case, (jobs, message)) in enumerate(cases.items()):
            with self.subTest(case):
                self.work = os.path.join(base, str(number))
                os.mkdir(self.work)
                result = self.schedule(*jobs(), timeout=10)
                self.assertEqual(result.returncode, 2, result.stdout)
                self.assertIn(message, result.stderr)
                self.assertEqual(os.listdir(self.work), [])


if __name__ == "__main__":
    unittest.main()
