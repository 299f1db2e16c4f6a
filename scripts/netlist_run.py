import os
import re
import shlex
import shutil
import subprocess

from cell_models import ModelError, write_models

MACRO_MODELS = ("tb/macros/fakeram_256x64.v", "tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_128x64.v")


class RunError(Exception):
    pass


def platform_dir():
    return os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def lef_files():
    lefs = os.environ.get("FLOW_LEFS", "").split()
    if not lefs:
        raise RunError("FLOW_LEFS is not set (the Makefile exports it)")
    return lefs


def snapshot(work, *paths):
    """Copy the inputs into the work folder, so that a layout run in progress cannot mix two versions."""
    folder = os.path.join(work, "inputs")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in paths:
        if not os.path.isfile(path):
            raise RunError(f"missing {path}")
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
    return copies


def def_instances(path):
    """Masters of the instances in the COMPONENTS section of a DEF file, by unescaped name."""
    names = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    names[re.sub(r"\\(.)", r"\1", match.group(1))] = match.group(2)
    raise RunError(f"{path}: no COMPONENTS section")


def same_design(netlist, def_path):
    """Fail unless the DEF holds the netlist's instances, with the same masters, and physical cells besides."""
    placed = def_instances(def_path)
    for name, (master, _) in netlist.instances.items():
        if placed.get(name) != master:
            raise RunError(f"{def_path} and {netlist.path} differ at {name}")
    extra = [name for name, master in placed.items()
             if name not in netlist.instances and not re.match(r"(TAPCELL|FILLER|DECAP)", master)]
    if extra:
        raise RunError(f"{def_path} has {len(extra)} cells that {netlist.path} lacks, such as {extra[0]}")


def core_period_ns(design):
    """The bench's core clock period from a design description: clk_core's period_ns."""
    import json
    with open(design) as handle:
        clocks = [clock for clock in json.load(handle).get("clocks", []) if clock.get("port") == "clk_core"]
    if len(clocks) != 1 or "period_ns" not in clocks[0]:
        raise RunError(f"{design} gives no single period_ns for clk_core")
    return f"{float(clocks[0]['period_ns']):.4f}".rstrip("0")


def simulate(simulator, work, name, netlist, sources, tops, plusargs=(), activity=None, timeout=900):
    """Run the simulator on the netlist with the macro models and the given benches; return the log's lines."""
    if not simulator:
        raise RunError("no simulator command given")
    for path in (netlist, *MACRO_MODELS, *sources):
        if not os.path.isfile(path):
            raise RunError(f"missing {path}")
    try:
        cells = write_models(platform_dir(), os.path.join(work, "cells"), [netlist])
    except ModelError as error:
        raise RunError(f"cell models: {error}")
    listing = os.path.join(work, f"{name}.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in (netlist, *MACRO_MODELS, *sources)) + "\n")

    log = os.path.join(work, f"{name}.log")
    command = shlex.split(simulator) + ["--files", cells, "--files", listing, "--log", log]
    for top in tops:
        command += ["--top", top]
    if activity:
        path, scope, start_ns = activity
        command += ["--activity", path, "--activity-scope", scope, "--activity-from-ns", f"{start_ns:.3f}"]
    command += ["--timeout", str(timeout), "--"] + list(plusargs)
    result = subprocess.run(command)
    if not os.path.isfile(log):
        raise RunError(f"{name}: the simulator wrote no log")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        tail = "\n".join(lines[-15:])
        raise RunError(f"{name}: simulation ended with exit code {result.returncode}, see {log}\n{tail}")
    return lines
