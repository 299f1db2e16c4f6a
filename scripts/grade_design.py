#!/usr/bin/env python3
"""Write a speed grade's design description from the release it implements again.

The grade keeps the sources, bench and cases of that release. Only the core clock changes: the
timing target becomes the grade's period, and the bench clock may be set a little faster than it,
so that the bench's fixed ring clock walks across the core cycle.
"""
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True, help="design description of the release (JSON)")
parser.add_argument("--clock", default="clk_core", help="clock port whose period changes")
parser.add_argument("--period-ns", type=float, required=True, help="the bench's clock period")
parser.add_argument("--target-ns", type=float, required=True, help="the timing target")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
if len(clocks) != 1:
    sys.exit("grade_design: %s names %d clocks on port %s, one expected" % (args.design, len(clocks), args.clock))
if not 0 < args.period_ns <= args.target_ns:
    sys.exit("grade_design: the bench period %.4f ns must lie above 0 and at most the target %.4f ns"
             % (args.period_ns, args.target_ns))
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.target_ns

output = pathlib.Path(args.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(json.dumps(design, indent=2) + "\n")
print("grade_design: %s: %s at %.3f ns in the bench, %.3f ns as the timing target"
      % (output, args.clock, args.period_ns, args.target_ns))
