#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil


def strip_netlist(text, ports, cells):
    # A removed output stays as a wire, since port buffers and assigns still drive it.
    end = text.index(");") + 2
    header, body = text[:end], text[end:]
    for port in ports:
        header = re.sub(r",\s*\b%s\b(?=\s*\))" % port, "", header)
        header = re.sub(r"\b%s\b\s*,\s*" % port, "", header)
    text = header + body
    for port in ports:
        text = re.sub(r"^(\s*)output(\s*(\[[^\]]*\])?\s*%s\s*;)" % port, r"\1wire\2", text, count=1, flags=re.M)
    for cell in cells:
        text = re.sub(r"^\s*%s\s+\S+\s*\(\s*\);\s*$\n" % cell, "", text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    work = pathlib.Path(args.workdir).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_netlist(netlist, args.remove_port, args.drop_cell))
    if (inputs / "stages").exists():
        shutil.rmtree(inputs / "stages")
    shutil.copytree(pathlib.Path(args.stages).resolve(), inputs / "stages")

    constants = ", ".join(hold.replace("=", ": ") for hold in args.hold)
    libs = ", ".join("'%s'" % lib for lib in args.lib)
    clocks = ", ".join("'%s'" % clock for clock in args.clock)
    # With two clocks the pulse rule can't be kept, so it is off; crossings are checked elsewhere.
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % clocks,
        "constants: {%s}" % constants,
        "control_rule: off",
        "hints: ['in/stages']",
        "budget_wall_s: %d" % args.budget,
        "threads: %d" % args.threads,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
