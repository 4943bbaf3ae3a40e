#!/usr/bin/env python3
"""Scan chain order after the ECO: the new registers ahead of their sibling."""
import argparse
import re
import sys


def db_name(name):
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="release 2.2's chain order")
    parser.add_argument("--insert", required=True, help="the ECO stage's chain_insert.txt")
    parser.add_argument("--netlist", required=True, help="the ECO's netlist, for the new registers' instance names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # New registers by their netlist instance names
    instances = {}
    for line in open(args.netlist):
        found = re.match(r"\s*sg13g2_\w+\s+\\(\S+)\s", line)
        if found:
            instances[found.group(1).split("$")[0]] = found.group(1)

    inserts = {}
    for line in open(args.insert):
        words = line.split()
        if not words:
            continue
        sibling = words[1]
        names = [word.strip("{}") for word in words[2:]]
        inserts[sibling] = [db_name(instances[name]) for name in names]

    chains = []
    for line in open(args.chains):
        line = line.rstrip("\n")
        if line.startswith("chain "):
            chains.append([line, []])
        elif line:
            chains[-1][1].append(line)

    placed = set()
    with open(args.out, "w") as out:
        for header, members in chains:
            order = []
            for member in members:
                if member in inserts:
                    order.extend(inserts[member])
                    placed.add(member)
                order.append(member)
            header = re.sub(r"length \d+$", f"length {len(order)}", header)
            out.write(header + "\n")
            out.write("".join(member + "\n" for member in order))
            print(f"{header.split()[0]} {header.split()[1]}: {len(members)} to {len(order)}")
    missing = set(inserts) - placed
    if missing:
        sys.exit(f"error: siblings not found in any chain: {sorted(missing)}")


if __name__ == "__main__":
    main()
