#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys


class LibertyError(Exception):
    pass


# LIBERTY
def parse_groups(text):
    """Liberty text as nested groups: (name, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)?|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))')
    root = ("library_file", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = pattern.match(text, position)
        if not match:
            raise LibertyError(f"unread Liberty text near: {text[position:position + 60].strip()!r}")
        position = match.end()
        if match.group(6):
            if len(stack) == 1:
                raise LibertyError("unbalanced braces")
            stack.pop()
        elif match.group(1):
            name, arguments, opening = match.group(1), match.group(2).strip(), match.group(3)
            if opening == "{":
                group = (name, arguments.strip('"'), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(name, []).append(arguments)
        else:
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
    if len(stack) != 1:
        raise LibertyError("unbalanced braces")
    return root


def numbers(argument):
    return [float(value) for value in argument.replace('"', " ").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        name, template, attributes, _ = group
        axes = dict(templates.get(template, {}))
        for key in ("index_1", "index_2", "index_3"):
            if key in attributes:
                axes[key] = numbers(attributes[key][0])
        if "values" not in attributes:
            raise LibertyError(f"{name} has no values")
        rows = [numbers(row) for row in re.findall(r'"[^"]*"', attributes["values"][0])] \
            or [numbers(attributes["values"][0])]
        self.variables = [axes.get(f"variable_{index}") for index in (1, 2, 3) if axes.get(f"variable_{index}")]
        self.indexes = [axes.get(f"index_{index}") for index in (1, 2, 3) if axes.get(f"variable_{index}")]
        self.rows = rows
        if len(self.variables) > 2:
            raise LibertyError(f"{name} has three axes, which this check does not read")

    def value(self, conditions):
        if not self.variables:
            return self.rows[0][0]
        points = []
        for variable in self.variables:
            if variable not in conditions:
                raise LibertyError(f"no condition for {variable}")
            points.append(conditions[variable])
        if len(self.variables) == 1:
            row = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.indexes[0], row, points[0])
        column = [interpolate(self.indexes[1], row, points[1]) for row in self.rows]
        return interpolate(self.indexes[0], column, points[0])


def interpolate(axis, values, point):
    if len(axis) != len(values):
        raise LibertyError("table size does not match its index")
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def read_view(path):
    """Arcs of every pin: {(pin, related, kind): {edge: Table}}."""
    with open(path) as source:
        root = parse_groups(source.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1]] = {key: (value if key.startswith("variable") else numbers(value[0]))
                                   for key, value in group[2].items()}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells")
    arcs = {}

    def pins(group):
        for child in group[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from pins(child)

    for pin in pins(cells[0]):
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            attributes = timing[2]
            kind = attributes.get("timing_type", "combinational")
            related = attributes.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                role = kind.split("_")[0]
                names = {"rise_constraint": "rise", "fall_constraint": "fall"}
            elif kind == "rising_edge":
                role = "early" if "sdf_cond" in attributes else "late"
                names = {"cell_rise": "rise", "cell_fall": "fall"}
            else:
                continue
            for table in timing[3]:
                if table[0] in names:
                    arcs.setdefault((pin[1], related, role), {})[names[table[0]]] = Table(table, templates)
    return arcs


# FLAT VALUES
def read_flat(path):
    values = {}
    lines = []
    count = None
    with open(path) as source:
        for line in source:
            if line.startswith("FLAT "):
                fields = line.split()
                if len(fields) != 7:
                    raise LibertyError(f"unread line in {path}: {line.strip()}")
                _, transition, clock, port, arc, edge, value = fields
                values[(float(transition), clock, port, arc, edge)] = None if value == "none" else float(value)
            elif line.startswith(("PASS ", "FAIL ")):
                lines.append(line.rstrip())
            elif line.startswith("flat values at "):
                count = int(line.split(":")[1])
    if count is None:
        raise LibertyError(f"{path} ends before its flat values")
    return values, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True, help="Liberty view of the block at this corner")
    parser.add_argument("--flat", required=True, help="log of the flat timing run")
    parser.add_argument("--ports", required=True, help="patterns of the ports whose arcs are compared")
    parser.add_argument("--load", type=float, required=True, help="output load of the flat run, pF")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    arguments = parser.parse_args()

    results = []

    def report(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {arguments.corner} {name:<14} {text}")

    try:
        flat, flat_lines = read_flat(arguments.flat)
        arcs = read_view(arguments.view)
    except (OSError, LibertyError, ValueError, IndexError) as error:
        print(f"FAIL {arguments.corner} read           {error}")
        print(f"Liberty against flat timing at {arguments.corner}: nothing could be compared, so the check failed")
        return 1
    for line in flat_lines:
        print(line)
        results.append(line.startswith("PASS "))

    # COMPARISON
    # Each flat value is set against the view's arc read at the same port
    # transitions and output load.
    patterns = arguments.ports.split()
    worst = {}
    missing = []
    rows = []
    for (transition, clock, port, arc, edge), flat_value in sorted(flat.items()):
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            continue
        tables = arcs.get((port, clock, arc))
        if flat_value is None:
            if tables and edge in tables:
                missing.append(f"{port} {arc} {edge}: in the view, but no flat path")
            continue
        if not tables or edge not in tables:
            if arc == "early" and (port, clock, "late") in arcs:
                tables = arcs[(port, clock, "late")]
            else:
                missing.append(f"{port} {arc} {edge}: no arc to {clock} in the view")
                continue
        conditions = {
            "related_pin_transition": transition,
            "constrained_pin_transition": transition,
            "input_net_transition": transition,
            "total_output_net_capacitance": arguments.load,
        }
        view_value = tables[edge].value(conditions)
        difference = view_value - flat_value
        rows.append((port, arc, edge, transition, view_value, flat_value, difference))
        key = "setup" if arc == "setup" else "hold" if arc == "hold" else f"output {arc}"
        if key not in worst or abs(difference) > abs(worst[key][0]):
            worst[key] = (difference, port, edge, transition)

    for port, arc, edge, transition, view_value, flat_value, difference in rows:
        print(f"    {port:<18} {arc:<5} {edge:<4} at {transition:g} ns: view {view_value:7.3f}, flat {flat_value:7.3f}, "
              f"difference {difference * 1000:+6.1f} ps")

    for key in ("setup", "hold", "output late", "output early"):
        if key not in worst:
            report(key, False, "no arc compared")
            continue
        difference, port, edge, transition = worst[key]
        count = sum(1 for row in rows if (row[1] == key or f"output {row[1]}" == key))
        over = sum(1 for row in rows if (row[1] == key or f"output {row[1]}" == key)
                   and abs(row[6]) > arguments.tolerance + 1e-9)
        report(key, over == 0, f"{count} arcs, {over} beyond {arguments.tolerance * 1000:g} ps, largest difference "
               f"{difference * 1000:+.1f} ps (view less flat) at {port} {edge}, {transition:g} ns transition")
    compared = sorted({row[0] for row in rows})
    silent = sorted({key[2] for key, value in flat.items() if value is None
                     and any(fnmatch.fnmatchcase(key[2], pattern) for pattern in patterns)} - set(compared))
    text = f"{len(compared)} ports compared"
    if silent:
        text += f", no path and no arc at {', '.join(silent)}"
    if missing:
        report("arcs", False, f"{text}, {len(missing)} arcs on one side only: {'; '.join(missing[:5])}"
               f"{' and more' if len(missing) > 5 else ''}")
    elif not compared:
        report("arcs", False, "no port matched the patterns")
    else:
        report("arcs", True, text)

    failed = results.count(False)
    if failed:
        print(f"Liberty against flat timing at {arguments.corner}: {failed} of {len(results)} items failed")
        return 1
    print(f"Liberty against flat timing at {arguments.corner}: all {len(results)} items passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
