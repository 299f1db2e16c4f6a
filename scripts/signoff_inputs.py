#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import sys
import tomllib


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)


def files_named(text):
    """Files that a path, glob or folder in a configuration stands for; nothing for other words."""
    if os.path.isfile(text):
        return [text]
    # Bare words such as port and register patterns are no paths, even where they match a file.
    if "/" not in text:
        return []
    found = []
    for match in glob.glob(text):
        if os.path.isfile(match):
            found.append(match)
        elif os.path.isdir(match):
            for folder, _, names in os.walk(match):
                found += [os.path.join(folder, name) for name in names]
    return found


def design_files(design):
    """Sources, benches and their data; the flow's own files, the specification and the model are not read."""
    bench = design.get("bench", {})
    texts = [design.get("files", []), design.get("inc", []), bench.get("files", []), bench.get("inc", []),
             bench.get("data", []), design.get("flow", {}).get("sdc", [])]
    return [path for text in strings(texts) for path in files_named(text)]


def configuration_files(config):
    found, pending, read = set(), [config], set()
    while pending:
        path = pending.pop()
        if path in read:
            continue
        read.add(path)
        found.add(path)
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        variables = data.get("vars", {})
        includes = data.get("include", [])
        pending += [includes] if isinstance(includes, str) else includes
        design = data.get("design")
        for name in sorted(variables, key=len, reverse=True):
            design = design.replace(f"${name}", variables[name]) if design else design
        if design:
            found.add(design)
            with open(design) as handle:
                found.update(design_files(json.load(handle)))
        for text in strings(data):
            for name in sorted(variables, key=len, reverse=True):
                text = text.replace(f"${name}", variables[name])
            found.update(files_named(os.path.expandvars(text)))
    return found


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--also", nargs="*", default=[], help="files of the own checks that the sign-off target runs")
    parser.add_argument("--setting", action="append", default=[], help="a line of settings to stamp as well")
    args = parser.parse_args()
    try:
        paths = configuration_files(args.config) | set(args.also)
        lines = [f"{digest(path)}  {path}" for path in sorted(os.path.normpath(path) for path in paths)]
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"signoff_inputs: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines + args.setting))
    return 0


if __name__ == "__main__":
    sys.exit(main())
