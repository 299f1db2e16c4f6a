#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--copy", nargs="+", default=["rtl", "tb", "tests", "model"])
parser.add_argument("patches", nargs="*")
args = parser.parse_args()

out = pathlib.Path(args.out)

# COPY OF THE FROZEN SOURCES
for folder in args.copy:
    shutil.rmtree(out / folder, ignore_errors=True)
    shutil.copytree(folder, out / folder, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))

# PATCHES
# A patch must apply exactly, so that an edit of the frozen sources that moves a hunk stops here.
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--forward", "-s",
                             "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("eco_sources: %s does not apply\n%s%s" % (patch, result.stdout, result.stderr))
    print("eco_sources: applied %s" % patch)


# PATHS OF THE COPY
def moved(path):
    first = path.split("/", 1)[0]
    return str(out / path) if first in args.copy else path


file_list = out / "rtl" / "files.f"
lines = []
for line in file_list.read_text().splitlines():
    body = line.split("//", 1)[0].split("#", 1)[0].strip()
    lines.append(moved(body) if body else line)
file_list.write_text("\n".join(lines) + "\n")

design = json.loads(pathlib.Path(args.design).read_text())
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print("eco_sources: %s" % (out / "design.json"))
