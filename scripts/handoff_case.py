#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

# VIEWS OF THE HAND-OFF
# The case folder takes a link to every view and an edited copy of one. The
# rules are a folder, whose case copy links every file that is not dropped.
VIEWS = {
    "lef": "doppler_gapfill.lef",
    "gds": "doppler_gapfill.gds",
    "lib_slow": "doppler_gapfill_slow.lib",
    "lib_fast": "doppler_gapfill_fast.lib",
    "lib_typ": "doppler_gapfill_typ.lib",
    "rules": "rules",
}


def read_case(path):
    case = {"edit": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            key, _, value = line.partition(" ")
            value = value.strip()
            if key == "edit":
                case["edit"].append(value.split())
            elif key in ("check", "view", "expect"):
                case[key] = value
            else:
                sys.exit(f"{path}:{number}: unknown key {key}")
    for key in ("check", "view", "expect"):
        if key not in case:
            sys.exit(f"{path}: no {key}")
    if not case["edit"]:
        sys.exit(f"{path}: no edit")
    return case


def macro_size(text):
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not found:
        sys.exit("the abstract has no SIZE")
    return float(found.group(1)), float(found.group(2))


def obstruct_track(text, track):
    """A Metal5 obstruction one wire wide on reserved track number track."""
    width, height = macro_size(text)
    y = 0.84 + 1.68 * int(track)
    if y + 0.1 > height:
        sys.exit(f"track {track} is above the block")
    rect = f"    LAYER Metal5 ;\n     RECT  0 {y - 0.1:.2f} {width:g} {y + 0.1:.2f} ;\n"
    edited, count = re.subn(r"(^\s*OBS\s*\n)", lambda match: match.group(1) + rect, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("the abstract has no OBS block")
    return edited


def drop_obstruction(text, layer):
    """The obstruction rectangles of one layer taken out of the OBS block."""
    found = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not found:
        sys.exit("the abstract has no OBS block")
    kept = []
    dropping = False
    dropped = 0
    for line in found.group(1).splitlines(keepends=True):
        words = line.split()
        if words and words[0] == "LAYER":
            dropping = words[1] == layer
        if dropping:
            dropped += words[:1] == ["RECT"]
            continue
        kept.append(line)
    if dropped == 0:
        sys.exit(f"no obstruction on {layer}")
    return text[:found.start(1)] + "".join(kept) + text[found.end(1):]


def move_pin(text, pin):
    """The pin's shapes mirrored to the opposite edge of the block."""
    width, _ = macro_size(text)
    pattern = re.compile(r"(^\s*PIN\s+" + re.escape(pin) + r"\s*\n)(.*?)(^\s*END\s+" + re.escape(pin) + r"\s*$)",
                         re.M | re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"no pin {pin} in the abstract")

    def mirror(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {width - x2:g} {y1:g} {width - x1:g} {y2:g} ;"

    body, count = re.subn(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", mirror, found.group(2))
    if count == 0:
        sys.exit(f"pin {pin} has no RECT")
    return text[:found.start(2)] + body + text[found.end(2):]


def shift_arc(text, pin, timing_type, shift):
    """Every value of one timing group of a pin moved by shift (library time unit)."""
    start = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text, re.M)
    if not start:
        sys.exit(f"no pin {pin} in the Liberty")
    depth = 0
    end = None
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = index
                break
    body = text[start.end():end]
    shifted = 0

    def move_row(match):
        return '"' + ",".join(f"{float(value) + float(shift):.6g}" for value in match.group(1).split(",")) + '"'

    def move_values(block):
        return re.sub(r"values\s*\([^)]*\)", lambda match: re.sub(r'"([^"]*)"', move_row, match.group(0)), block)

    pieces = []
    position = 0
    for group in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        if group.start() < position:
            continue
        depth = 0
        for index in range(group.end() - 1, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        block = body[group.start():index + 1]
        if re.search(r"timing_type\s*:\s*\"?" + re.escape(timing_type) + r"\"?\s*;", block):
            pieces.append(body[position:group.start()] + move_values(block))
            shifted += 1
        else:
            pieces.append(body[position:index + 1])
        position = index + 1
    pieces.append(body[position:])
    if shifted == 0:
        sys.exit(f"pin {pin} has no {timing_type} arc")
    return text[:start.end()] + "".join(pieces) + text[end:]


def draw_on_track(source, target, track, length):
    """A Metal5 wire of the given length on reserved track number track, from x = 20 um."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.cell("doppler_gapfill")
    if top is None:
        sys.exit("no cell doppler_gapfill in the GDS")
    y = 0.84 + 1.68 * int(track)
    top.shapes(layout.layer(67, 0)).insert(db.DBox(20.0, y - 0.1, 20.0 + float(length), y + 0.1))
    layout.write(target)


def link_rules(source, target, edits):
    """A folder of links to the rule files, less the ones that the edits drop."""
    if not os.path.isdir(source):
        sys.exit(f"no rules folder {source}")
    names = os.listdir(source)
    dropped = set()
    for action, *values in edits:
        if action != "drop-file":
            sys.exit(f"unknown edit {action} of the rules")
        missing = [value for value in values if value not in names]
        if missing:
            sys.exit(f"no {', '.join(missing)} in {source}")
        dropped.update(values)
    os.makedirs(target)
    for name in names:
        if name not in dropped:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--views", help="folder of the hand-off views")
    parser.add_argument("--out", help="case folder to write")
    parser.add_argument("--field", choices=["check", "view", "expect"], help="print one field of the case")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    if arguments.field:
        print(case[arguments.field])
        return 0
    if case["view"] not in VIEWS:
        sys.exit(f"unknown view {case['view']}")
    os.makedirs(arguments.out, exist_ok=True)

    # LINKS
    for name in os.listdir(arguments.views):
        target = os.path.join(arguments.out, name)
        if os.path.isdir(target) and not os.path.islink(target):
            shutil.rmtree(target)
        elif os.path.lexists(target):
            os.remove(target)
        if name != VIEWS[case["view"]]:
            os.symlink(os.path.abspath(os.path.join(arguments.views, name)), target)

    # EDITED VIEW
    source = os.path.join(arguments.views, VIEWS[case["view"]])
    if case["view"] == "rules":
        link_rules(source, os.path.join(arguments.out, VIEWS["rules"]), case["edit"])
        print(f"{arguments.out}: {VIEWS['rules']} with {'; '.join(' '.join(edit) for edit in case['edit'])}")
        return 0
    if case["view"] == "gds":
        for action, *values in case["edit"]:
            if action != "draw-on-track":
                sys.exit(f"unknown edit {action} of a GDS")
            draw_on_track(source, os.path.join(arguments.out, VIEWS["gds"]), *values)
            source = os.path.join(arguments.out, VIEWS["gds"])
        print(f"{arguments.out}: {VIEWS['gds']} with {'; '.join(' '.join(edit) for edit in case['edit'])}")
        return 0
    with open(source) as original:
        text = original.read()
    for edit in case["edit"]:
        action, *values = edit
        if action == "obstruct-track":
            text = obstruct_track(text, *values)
        elif action == "drop-obstruction":
            text = drop_obstruction(text, *values)
        elif action == "move-pin":
            text = move_pin(text, *values)
        elif action == "shift-arc":
            text = shift_arc(text, *values)
        else:
            sys.exit(f"unknown edit {action}")
    with open(os.path.join(arguments.out, VIEWS[case["view"]]), "w") as edited:
        edited.write(text)
    print(f"{arguments.out}: {VIEWS[case['view']]} with {'; '.join(' '.join(edit) for edit in case['edit'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
