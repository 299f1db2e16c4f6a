#!/usr/bin/env python3
import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", action="append", required=True, help="file list, one source a line")
    parser.add_argument("--top", action="append", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--activity", help="SAIF file of the scope's nets")
    parser.add_argument("--activity-scope")
    parser.add_argument("--activity-from-ns", type=float, default=0.0)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    # Zero-delay cells: the specify blocks are off and the models start from X.
    command = ["poppy", "sim", "-nospecify", "--threads", "3", "--timescale", "1ns/1ps"]
    for files in args.files:
        command += ["-f", files]
    for top in args.top:
        command += ["--top", top]

    # poppy takes the start as ticks of the finest precision, which the benches set to 1 ps.
    if args.activity:
        command += ["--activity", args.activity, "--activity-scope", args.activity_scope,
                    "--activity-from", str(round(args.activity_from_ns * 1000.0))]
    command += [word if word.startswith("+") else "+" + word for word in args.plusargs]

    with open(args.log, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            log.write(f"netlist_sim: stopped after {args.timeout} s\n")
            return 3
        except FileNotFoundError:
            log.write("netlist_sim: poppy is not installed\n")
            return 4
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
