import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="A SPEF without the nets that a change reroutes")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--plan", required=True, help="report of the change's plan")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    dropped = set(plan["rerouted_nets"]) | set(plan["removed_nets"])

    names = {}
    found = set()
    section = ""
    keep = True
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = names.get(key, key)
                keep = name not in dropped
                if not keep:
                    found.add(name)
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
            if keep:
                target.write(line)
            elif line.startswith("*END"):
                keep = True
    # New nets are not in the 1.2 layout; every other rerouted or removed net must have been found.
    missing = sorted(dropped - found - set(plan["new_nets"]))
    if missing:
        sys.exit("spef_without: %s not in %s" % (", ".join(missing), args.spef))
    print("spef_without: %d nets left out" % len(found))


if __name__ == "__main__":
    main()
