#!/usr/bin/env python3
"""Fan-in cones of the changed registers in the patched netlist, as an ECO patch.

Reads release 2.2's routed netlist and the patched RTL's netlist, and writes
the combinational cells that feed the new and changed registers, with the
points where each cone meets the released design.
"""
import argparse
import json
import re
import sys
from collections import defaultdict, deque

# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;\s*$", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\\\S+\s|\w+)\s*;")


def clean(name):
    return name.strip().lstrip("\\") if name else None


def statements(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    statement = []
    for line in body.splitlines(keepends=True):
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(statement)
            statement = []


class Netlist:
    def __init__(self, path, liberty):
        self.cells = {}          # instance -> (cell type, {pin: net})
        self.driver = {}         # net -> (instance, pin) or ("port", name) or ("const", value)
        self.loads = defaultdict(list)
        self.inputs = set()
        alias = {}
        for statement in statements(path):
            port = PORT.match(statement)
            if port:
                direction, _, high, low, name = port.groups()
                name = clean(name)
                bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
                for bit in bits:
                    if direction == "input":
                        self.inputs.add(bit)
                        self.driver[bit] = ("port", bit)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                alias[clean(assign.group(1))] = clean(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance.group(1) in ("wire", "input", "output", "module"):
                continue
            cell, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
            pins = {pin: clean(net) for pin, net in PIN.findall(connections)}
            self.cells[name] = (cell, pins)
        self.alias = alias
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                pins[pin] = net
                if liberty.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            self.driver[net] = ("const", net)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


class Liberty:
    """Pin directions and the sequential cells of the kit's Liberty."""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.sequential = set()
        for path in paths:
            cell = pin = None
            for line in open(path):
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*direction\s*:\s*\"?output", line) and cell and pin:
                    self.outputs[cell].add(pin)
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) and cell:
                    self.sequential.add(cell)
                if re.match(r"\s*(memory|is_macro_cell)", line) and cell:
                    self.sequential.add(cell)

    def is_output(self, cell, pin):
        if cell in self.outputs:
            return pin in self.outputs[cell]
        return pin in ("Q", "Q_N", "X", "Y", "Z", "L_HI", "L_LO", "GCLK")

    def is_register(self, cell):
        return cell in self.sequential

    def known(self, cell):
        return cell in self.outputs


def register_name(instance):
    return instance.split("$")[0]


# CONES
def cones(new, old, liberty, targets, cut_at_loads, changed_pins=None):
    changed_pins = changed_pins or {}
    old_registers = {register_name(name): name for name, (cell, _) in old.cells.items() if liberty.is_register(cell)}
    new_registers = {register_name(name): name for name, (cell, _) in new.cells.items() if liberty.is_register(cell)}
    changed = set(targets)

    # Unchanged registers' input pins mark nets that exist in the released design.
    anchors = {}
    if cut_at_loads:
        for net, loads in new.loads.items():
            for instance, pin in loads:
                cell = new.cells[instance][0]
                base = register_name(instance)
                if liberty.is_register(cell) and base in old_registers and base not in changed and pin in ("D", "RESET_B"):
                    anchors.setdefault(net, []).append({"name": base, "pin": pin})

    copied = {}
    boundary = {}
    queue = deque()
    for base in sorted(changed):
        instance = new_registers[base]
        cell, pins = new.cells[instance]
        for pin, net in pins.items():
            if pin == "CLK" or liberty.is_output(cell, pin):
                continue
            if base in old_registers and pin not in changed_pins.get(base, ("D",)):
                continue
            queue.append(net)
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"error: net {net} of the patched netlist has no driver")
        if driver[0] == "port":
            boundary[net] = {"kind": "port", "name": driver[1]}
            continue
        if driver[0] == "const":
            boundary[net] = {"kind": "const", "value": driver[1][-1]}
            continue
        instance, pin = driver
        cell = new.cells[instance][0]
        if liberty.is_register(cell) or not liberty.known(cell):
            base = register_name(instance)
            if liberty.is_register(cell) and base in changed:
                boundary[net] = {"kind": "new_register", "name": base, "pin": pin}
            elif liberty.is_register(cell) and base in old_registers:
                boundary[net] = {"kind": "register", "name": base, "pin": pin}
            elif not liberty.known(cell) and instance in old.cells:
                boundary[net] = {"kind": "macro", "name": instance, "pin": pin}
            else:
                raise SystemExit(f"error: {instance} ({cell}) drives the cone and is neither new nor in the released design")
            continue
        if net in anchors:
            boundary[net] = {"kind": "register_input", "candidates": anchors[net]}
            continue
        if instance in copied:
            continue
        cell, pins = new.cells[instance]
        copied[instance] = {"cell": cell, "pins": dict(pins)}
        for input_pin, input_net in pins.items():
            if not liberty.is_output(cell, input_pin):
                queue.append(input_net)
    return copied, boundary, new_registers, old_registers


def tcl(value):
    """A Tcl dict or list literal of a JSON-like value."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        raise SystemExit(f"error: {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 2.2's routed netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[],
                        help="registers of both netlists whose next state changed, as NAME (its D input) or NAME:PIN,PIN")
    parser.add_argument("--trial", nargs="*", default=[], help="registers whose whole cone is only counted")
    parser.add_argument("--no-anchors", action="store_true", help="copy cones back to registers only")
    parser.add_argument("--out", help="the patch, as JSON")
    args = parser.parse_args()

    changed_pins = {}
    for item in args.changed:
        name, _, pins = item.partition(":")
        if pins:
            changed_pins[name] = tuple(pins.split(","))
    args.changed = [item.partition(":")[0] for item in args.changed]

    liberty = Liberty(args.liberty)
    old = Netlist(args.old, liberty)
    new = Netlist(args.new, liberty)
    old_registers = {register_name(name) for name, (cell, _) in old.cells.items() if liberty.is_register(cell)}
    new_registers = {register_name(name) for name, (cell, _) in new.cells.items() if liberty.is_register(cell)}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    missing = [name for name in args.changed if name not in old_registers or name not in new_registers]
    if removed or missing:
        raise SystemExit(f"error: registers removed {removed}, changed but not in both netlists {missing}")
    targets = added + sorted(args.changed)

    copied, boundary, _, _ = cones(new, old, liberty, targets, not args.no_anchors, changed_pins)
    print(f"registers added: {len(added)}")
    for name in added:
        print(f"  {name}")
    print(f"registers changed: {len(args.changed)}")
    for name in args.changed:
        print(f"  {name}" + (f" ({', '.join(changed_pins[name])})" if name in changed_pins else ""))
    print(f"cone cells: {len(copied)}")
    kinds = defaultdict(int)
    for entry in boundary.values():
        kinds[entry["kind"]] += 1
    print("cone inputs: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    usage = defaultdict(int)
    for entry in copied.values():
        usage[entry["cell"]] += 1
    print("cone cells by type: " + ", ".join(f"{cell} {count}" for cell, count in sorted(usage.items())))
    print(f"cells added with the registers: {len(copied) + len(added)}")

    for name in args.trial:
        matches = sorted(register for register in new_registers if re.fullmatch(name, register))
        if not matches:
            raise SystemExit(f"error: trial pattern {name} matches no register")
        trial, _, _, _ = cones(new, old, liberty, matches, False)
        print(f"trial: whole cone of {name} ({len(matches)} registers): {len(trial)} cells")

    if args.out:
        registers = {}
        for base in targets:
            instance = [name for name in new.cells if register_name(name) == base and liberty.is_register(new.cells[name][0])][0]
            cell, pins = new.cells[instance]
            registers[base] = {"instance": instance, "cell": cell, "pins": dict(pins), "added": base in added}
            if base in changed_pins:
                registers[base]["pins_changed"] = list(changed_pins[base])
        patch = {"registers": registers, "cells": copied, "boundary": boundary}
        if args.out.endswith(".tcl"):
            open(args.out, "w").write(tcl(patch) + "\n")
        else:
            json.dump(patch, open(args.out, "w"), indent=1, sort_keys=True)


if __name__ == "__main__":
    sys.exit(main())
