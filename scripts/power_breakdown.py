#!/usr/bin/env python3
"""Power of one sign-off run by group and by unit.

Reads what the sign-off command's power check left in its output folder:
report.json (the check's figures), power/instances.tsv (each instance's power
on the workload), power/clocks.log (the instances that it counts as clock or
sequential) and layout/final.v (the netlist it timed). Writes a text table:

  groups  clock tree (upper levels and leaf buffers, each by cell), clock
          gates, registers, memories, logic, and hardened partitions
  units   every group again by unit, the first level of the hierarchy. Flat
          logic and clock buffers carry no unit in their names: each is given
          the unit that most of the registers and memories it drives belong
          to, found by following its outputs forward. Registers outside every
          unit are the input registers; logic that reaches no register drives
          output ports.

The groups must add up to the check's power_mw within 0.01 mW, or the script
fails, as it does on a missing file or an unread line.

At the top the hardened partitions carry no power of their own in the
instance table: the check counts each at its own run's power_mw. Give that
run's folder as --partition-run, and the partitions are counted from it.

usage: power_breakdown.py SIGNOFF_RUN_FOLDER [OUT.txt] [--partition-run FOLDER]
"""
import collections
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_groups(path):
    clock, sequential = set(), set()
    for line in open(path):
        words = line.split()
        if not words or words[0] in ("CLOCK", "SCRIPT"):
            continue
        if words[0] != "GROUP" or len(words) != 3:
            fail(f"unread line in {path}: {line.strip()}")
        (clock if words[1] == "clock" else sequential).add(words[2])
    if not sequential:
        fail(f"no sequential instance in {path}")
    return clock, sequential


def read_netlist(path):
    """Instance -> (cell, {pin: net}) from the flat netlist."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        instances[name.strip().replace("\\", "")] = (cell, {p: n.strip() for p, n in pins.items()})
    if not instances:
        fail(f"no instance read from {path}")
    return instances


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "CO", "S", "COUT", "SUM"}


def unit_of(name):
    return name.split("/")[0] if "/" in name else None


def main():
    args = sys.argv[1:]
    partition_run = None
    if "--partition-run" in args:
        at = args.index("--partition-run")
        if at + 1 >= len(args):
            fail(__doc__.strip().splitlines()[-1])
        partition_run = args[at + 1]
        del args[at:at + 2]
    if len(args) not in (1, 2):
        fail(__doc__.strip().splitlines()[-1])
    run = args[0]
    out_path = args[1] if len(args) == 2 else None
    report = json.load(open(os.path.join(run, "report.json")))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power_mw in {run}/report.json")
    clock, sequential = read_groups(os.path.join(run, "power", "clocks.log"))
    netlist = read_netlist(os.path.join(run, "layout", "final.v"))

    # Drivers and loads of every net
    loads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith("RM_") and re.match(r"[AB]_DOUT", pin)):
                drives[name].append(net)
            else:
                loads[net].append(name)

    # Units of registers and memories by name; of the rest by what they drive
    known = {}
    for name in sequential:
        if netlist.get(name, ("", {}))[0] == "gate_partition":
            known[name] = name
        else:
            known[name] = unit_of(name) or "(input registers)"
    unit_cache = {}

    def forward_unit(start):
        if start in unit_cache:
            return unit_cache[start]
        votes = collections.Counter()
        seen = {start}
        frontier = [start]
        while frontier and len(seen) < 4000:
            following = []
            for inst in frontier:
                for net in drives.get(inst, ()):
                    for load in loads.get(net, ()):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in known:
                            votes[known[load]] += 1
                        elif netlist.get(load, ("", {}))[0] == "gate_partition":
                            votes["(partitions)"] += 1
                        else:
                            following.append(load)
            if votes:
                break
            frontier = following
        unit = votes.most_common(1)[0][0] if votes else "(to output ports)"
        unit_cache[start] = unit
        return unit

    groups = collections.defaultdict(float)
    counts = collections.Counter()
    tree_cells = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    total = 0.0
    rows = 0
    with open(os.path.join(run, "power", "instances.tsv")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail("unexpected header in instances.tsv")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unread line in instances.tsv: {line.strip()}")
            name, cell = fields[0], fields[1]
            watts = float(fields[-1])
            milliwatts = watts * 1e3
            rows += 1
            total += milliwatts
            if cell == "gate_partition":
                group = "partitions"
            elif name in clock:
                if "lgcp" in cell or "slgcp" in cell:
                    group = "clock gates"
                else:
                    level = "leaf" if "_leaf_" in name else "upper"
                    group = f"clock tree, {level} levels" if level == "upper" else "clock tree, leaf buffers"
                    tree_cells[(level, cell)][0] += 1
                    tree_cells[(level, cell)][1] += milliwatts
            elif name in sequential:
                group = "memories" if cell.startswith("RM_") else "registers"
            elif cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                group = "fill and diodes"
            else:
                group = "logic"
            groups[group] += milliwatts
            counts[group] += 1
            if group == "partitions":
                unit = name
            else:
                unit = known.get(name) if group in ("registers", "memories") else unit_of(name)
                if unit is None and group != "fill and diodes":
                    unit = forward_unit(name)
            if unit is not None:
                units[unit][group] += milliwatts
    if rows == 0:
        fail("instances.tsv is empty")
    if counts["partitions"]:
        if partition_run is None:
            fail("the design holds partitions: give their run with --partition-run")
        each = json.load(open(os.path.join(partition_run, "report.json")))["figures"]["power_mw"]
        for unit in [u for u in units if units[u]["partitions"] == 0 and u.startswith("u_partition")]:
            units[unit]["partitions"] = each
        groups["partitions"] += counts["partitions"] * each
        total += counts["partitions"] * each
    elif partition_run is not None:
        fail("--partition-run given, but the design holds no partition")
    if abs(total - figures["power_mw"]) > 0.01:
        fail(f"instances add up to {total:.3f} mW, the check reports {figures['power_mw']:.3f} mW")

    order = ["clock tree, upper levels", "clock tree, leaf buffers", "clock gates", "registers",
             "memories", "logic", "partitions", "fill and diodes"]
    out = []
    out.append(f"Power by group and by unit of sign-off run {report.get('name', '?')} "
               f"(sign-off power check, typical corner, workload window)")
    out.append(f"written by scripts/power_breakdown.py from {run}")
    out.append("")
    out.append(f"{'group':28s} {'cells':>7s} {'mW':>9s}")
    for group in order:
        if counts[group]:
            out.append(f"{group:28s} {counts[group]:7d} {groups[group]:9.3f}")
    out.append(f"{'total':28s} {rows:7d} {total:9.3f}")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key in figures:
            out.append(f"  check's {key}: {figures[key]:.3f}")
    out.append("")
    out.append("clock tree buffers by level and cell")
    for (level, cell), (count, milliwatts) in sorted(tree_cells.items()):
        out.append(f"  {level:6s} {cell:16s} {count:5d} {milliwatts:9.3f} mW")
    out.append("")
    shown = [g for g in order if any(units[u][g] for u in units)]
    short = {"clock tree, upper levels": "tree upper", "clock tree, leaf buffers": "tree leaf",
             "clock gates": "gates", "fill and diodes": "fill"}
    out.append(f"{'unit':28s} " + " ".join(f"{short.get(g, g):>10s}" for g in shown) + f" {'total':>9s}")
    for unit, values in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        out.append(f"{unit:28s} " + " ".join(f"{values[g]:10.3f}" for g in shown)
                   + f" {sum(values.values()):9.3f}")
    text = "\n".join(out) + "\n"
    if out_path:
        open(out_path, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
