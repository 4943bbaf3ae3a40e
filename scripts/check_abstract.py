#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# PORT EDGES AND LAYERS
# Interface note for the ports, floorplan note for their edges and layers.
# Every port is on Metal3, the horizontal pin layer of the west and east
# edges, but the clocks, which enter on Metal5.
PORTS = [
    # name, first bit, last bit, direction, edge
    ("clk_core", None, None, "INPUT", "west"),
    ("clk_bf", None, None, "INPUT", "west"),
    ("rst_core_n", None, None, "INPUT", "west"),
    ("rst_bf_n", None, None, "INPUT", "west"),
    ("s_axis_tdata", 0, 31, "INPUT", "west"),
    ("s_axis_tuser", 0, 9, "INPUT", "west"),
    ("s_axis_tlast", None, None, "INPUT", "west"),
    ("s_axis_tvalid", None, None, "INPUT", "west"),
    ("s_axis_tready", None, None, "OUTPUT", "west"),
    ("scan_en", None, None, "INPUT", "west"),
    ("test_mode", None, None, "INPUT", "west"),
    ("scan_in", 0, 43, "INPUT", "west"),
    ("m_axis_tdata", 0, 15, "OUTPUT", "east"),
    ("m_axis_tlast", None, None, "OUTPUT", "east"),
    ("m_axis_tvalid", None, None, "OUTPUT", "east"),
    ("m_axis_tready", None, None, "INPUT", "east"),
    ("scan_out", 0, 43, "OUTPUT", "east"),
]
PIN_LAYER = "Metal3"
CLOCK_PIN_LAYER = "Metal5"
CLOCK_PORTS = {"clk_core", "clk_bf"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal2"

# GDS NUMBERS
# Drawing, pin and fill purposes all carry metal. Labels of the supply
# nets stand on the TopMetal2 text purpose.
GDS_METAL5 = [(67, 0), (67, 2), (67, 22)]
GDS_TOPMETAL1 = [(126, 0), (126, 2)]
GDS_TOPVIA2 = [(133, 0)]
GDS_TOPMETAL2 = [(134, 0), (134, 2)]
GDS_TOPMETAL2_LABEL = (134, 25)
GDS_METAL = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
GDS_PIN = 2
GDS_LABEL = 25

# RESERVED METAL5 TRACKS
# Every fourth Metal5 track from the die origin, phase 2, as the rule
# script of the flow obstructs them.
TRACK_PHASE = 2
TRACK_PERIOD = 4


# Words that open a statement, so an END before one of them closes a
# PORT or OBS block and names nothing.
OPENING = {"MACRO", "PIN", "PORT", "OBS", "LAYER", "RECT", "POLYGON", "VIA", "PATH", "DIRECTION", "USE", "SHAPE",
           "CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "TAPERRULE", "NETEXPR",
           "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "DENSITY"}


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield word


def statements(words):
    """LEF statements as word lists, with the blocks that end without a semicolon."""
    words = list(words)
    index = 0
    statement = []
    while index < len(words):
        word = words[index]
        index += 1
        if word == ";":
            if statement:
                yield statement
            statement = []
        elif statement:
            statement.append(word)
        elif word in ("MACRO", "PIN"):
            yield [word, words[index]]
            index += 1
        elif word in ("PORT", "OBS"):
            yield [word]
        elif word == "END":
            following = words[index] if index < len(words) else ""
            if following in OPENING or following.startswith("ANTENNA") or following in ("END", ";", ""):
                yield [word]
            else:
                yield [word, following]
                index += 1
        else:
            statement.append(word)
    if statement:
        yield statement


def read_tech(path):
    """Pitch, width and spacing table of Metal5 from the technology LEF."""
    text = open(path).read()
    block = re.search(r"^LAYER Metal5\s*$(.*?)^END Metal5", text, re.M | re.S)
    if not block:
        raise LefError(f"no Metal5 in {path}")
    body = block.group(1)
    pitch = float(re.search(r"\bPITCH\s+([\d.]+)", body).group(1))
    width = float(re.search(r"\bWIDTH\s+([\d.]+)\s*;", body).group(1))
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", body, re.S)
    if not table:
        raise LefError(f"no spacing table for Metal5 in {path}")
    lengths = [float(value) for value in table.group(1).split()]
    rows = []
    for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
        values = [float(value) for value in row.split()]
        rows.append((values[0], values[1:]))
    return pitch, width, lengths, rows


def spacing(table, width, length):
    """Spacing that the table asks at this width and run length. A row or
    column holds for values above its own, as LEF defines it and the router
    reads it, and the first row and column hold for all."""
    lengths, rows = table
    needed = rows[0][1][0]
    for number, (row_width, values) in enumerate(rows):
        if number and width <= row_width:
            break
        for column, (run, value) in enumerate(zip(lengths, values)):
            if column and length <= run:
                break
            needed = value
    return needed


def blocked_tracks(shapes, tracks, half, span, table, dbu, rule=None):
    """Tracks that a region comes too close to, each with the offending piece.

    Every cell of the spacing table is applied to the parts of the region
    wider than its row's width (or to all of it at a DESIGNRULEWIDTH above
    that width) that run beside the track for longer than its column's
    length. A SPACING rule replaces the table."""
    lengths, rows = table
    cases = []
    if rule and rule[0] == "SPACING":
        cases.append((shapes, None, rule[1]))
    else:
        for number, (row_width, values) in enumerate(rows):
            if number == 0:
                part = shapes
            elif rule:
                if rule[1] <= row_width:
                    continue
                part = shapes
            else:
                reach = int(round(row_width / 2 / dbu)) + 1
                part = shapes.sized(-reach).sized(reach) & shapes
            for column, (run, value) in enumerate(zip(lengths, values)):
                cases.append((part, run if column else None, value))
    found = {}
    left, right = span
    for part, run, needed in cases:
        if part.is_empty():
            continue
        bands = db.Region()
        for y in tracks:
            bands.insert(db.Box(round(left / dbu), round((y - half - needed) / dbu),
                                round(right / dbu), round((y + half + needed) / dbu)))
        for piece in (part & bands).each():
            box = piece.bbox()
            if run is not None and box.width() * dbu <= run:
                continue
            centre = (box.top + box.bottom) / 2 * dbu
            nearest = min(tracks, key=lambda y: abs(y - centre))
            found.setdefault(nearest, box)
    return found


def read_macro(path, name):
    """Size, pins and obstructions of one macro, in microns from its origin."""
    macro = None
    rule = None
    pin = None
    shapes = None
    layer = None
    inside = None
    origin = (0.0, 0.0)
    for statement in statements(tokens(path)):
        keyword = statement[0]
        if keyword == "MACRO":
            inside = statement[1]
            if inside == name:
                macro = {"size": None, "pins": {}, "obs": {}, "rules": {}}
            continue
        if macro is None or inside != name:
            continue
        if keyword == "END" and len(statement) == 2 and statement[1] == name:
            inside = None
            continue
        if keyword == "SIZE":
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif keyword == "ORIGIN":
            origin = (float(statement[1]), float(statement[2]))
        elif keyword == "PIN":
            pin = {"name": statement[1], "direction": None, "use": "SIGNAL", "shapes": {}}
            macro["pins"][pin["name"]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = statement[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = statement[1]
        elif keyword == "PORT":
            shapes = pin["shapes"]
            layer = None
        elif keyword == "OBS":
            shapes = macro["obs"]
            layer = None
        elif keyword == "LAYER":
            if shapes is None:
                raise LefError(f"LAYER outside a PORT or OBS in {name}")
            layer = statement[1]
            shapes.setdefault(layer, [])
            rule = None
            if len(statement) >= 4 and statement[2] in ("SPACING", "DESIGNRULEWIDTH"):
                rule = (statement[2], float(statement[3]))
        elif keyword == "RECT":
            if shapes is None or layer is None:
                raise LefError(f"RECT without a layer in {name}")
            values = [value for value in statement[1:] if value != "MASK"]
            if statement[1] == "MASK":
                values = values[1:]
            if len(values) != 4:
                raise LefError(f"unread RECT {' '.join(statement)}")
            x1, y1, x2, y2 = (float(value) for value in values)
            rect = (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])
            shapes[layer].append(rect)
            if shapes is macro["obs"]:
                macro["rules"].setdefault(layer, {}).setdefault(rule, []).append(rect)
        elif keyword in ("POLYGON", "VIA", "PATH"):
            raise LefError(f"{keyword} in {name} is not read by this check")
        elif keyword == "END":
            if len(statement) == 1:
                shapes = None
                layer = None
            elif pin is not None and statement[1] == pin["name"]:
                pin = None
    if macro is None:
        raise LefError(f"no MACRO {name} in {path}")
    if macro["size"] is None:
        raise LefError(f"MACRO {name} has no SIZE")
    return macro


def region(rects, dbu):
    result = db.Region()
    for x1, y1, x2, y2 in rects:
        result.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return result.merged()


def gds_region(layout, top, numbers):
    result = db.Region()
    for layer, datatype in numbers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result += db.Region(top.begin_shapes_rec(index))
    return result.merged()


def microns(value, dbu):
    return f"{value * dbu:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--gds", required=True, help="merged GDS of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", default="doppler_gapfill")
    arguments = parser.parse_args()

    results = []

    def report(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name:<16} {text}")

    # VIEWS
    try:
        pitch, wire, lengths, rows = read_tech(arguments.tech_lef)
        macro = read_macro(arguments.lef, arguments.top)
    except (OSError, LefError, AttributeError, ValueError, IndexError) as error:
        print(f"FAIL read             {error}")
        print("abstract: nothing could be judged, so the check failed")
        return 1
    table = (lengths, rows)
    width, height = macro["size"]
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL read             {arguments.gds}: {error}")
        print("abstract: nothing could be judged, so the check failed")
        return 1
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL read             no cell {arguments.top} in {arguments.gds}")
        print("abstract: nothing could be judged, so the check failed")
        return 1
    dbu = layout.dbu
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    obstruction_count = sum(len(rects) for rects in macro["obs"].values())
    report("read", True, f"{arguments.top} {width:g} x {height:g} um, {len(signal_pins)} signal and "
           f"{len(supply_pins)} supply pins, {obstruction_count} obstruction rectangles")

    # RESERVED TRACKS IN THE ABSTRACT
    # A track is open when no Metal5 obstruction or pin shape comes within
    # the spacing that the kit's table asks of that shape beside a wire
    # running the full width of the block. An obstruction given with
    # DESIGNRULEWIDTH is judged at that width, one given with SPACING at that
    # spacing, as the router reads them.
    groups = [(None, region(rects, dbu)) for rule, rects in macro["rules"].get("Metal5", {}).items() if rule is None]
    groups += [(rule, region(rects, dbu)) for rule, rects in macro["rules"].get("Metal5", {}).items() if rule]
    pin_rects = []
    for pin in macro["pins"].values():
        pin_rects += pin["shapes"].get("Metal5", [])
    groups.append((None, region(pin_rects, dbu)))
    half = wire / 2
    first = TRACK_PHASE * pitch
    period = TRACK_PERIOD * pitch
    tracks = []
    y = first
    while y + half <= height + 1e-9:
        tracks.append(y)
        y = round(y + period, 6)
    reach = max(max(values) for _, values in rows)
    blocked = {}
    for rule, shapes in groups:
        for y, box in blocked_tracks(shapes, tracks, half, (0, width), table, dbu, rule).items():
            blocked.setdefault(y, box)
    blocked = sorted(blocked.items())
    if not tracks:
        report("tracks", False, f"no reserved track fits in a block {height:g} um high")
    elif blocked:
        listing = ", ".join(f"y = {y:.2f} by ({microns(box.left, dbu)}, {microns(box.bottom, dbu)}; "
                            f"{microns(box.right, dbu)}, {microns(box.top, dbu)})" for y, box in blocked[:5])
        report("tracks", False, f"{len(blocked)} of {len(tracks)} reserved Metal5 tracks blocked in the abstract: "
               f"{listing}{' and more' if len(blocked) > 5 else ''}")
    else:
        report("tracks", True, f"all {len(tracks)} reserved Metal5 tracks open across {width:g} um "
               f"(y = {first:g} + {period:g} k um), with the spacing table's clearance")

    # RESERVED TRACKS IN THE GDS
    # An open track in the abstract is only safe when the layout itself
    # keeps it free, with the same clearance.
    metal5 = gds_region(layout, top, GDS_METAL5)
    gds_blocked = sorted(blocked_tracks(metal5, tracks, half, (-1, width + 1), table, dbu).items())
    if metal5.is_empty():
        report("gds tracks", False, f"no Metal5 in {arguments.gds}, so the layout was not read as expected")
    elif gds_blocked:
        listing = ", ".join(f"y = {y:.2f} by ({microns(box.left, dbu)}, {microns(box.bottom, dbu)}; "
                            f"{microns(box.right, dbu)}, {microns(box.top, dbu)})" for y, box in gds_blocked[:5])
        report("gds tracks", False, f"{len(gds_blocked)} of {len(tracks)} reserved tracks carry Metal5 in the GDS: "
               f"{listing}{' and more' if len(gds_blocked) > 5 else ''}")
    else:
        report("gds tracks", True, f"no Metal5 of the GDS within the clearance of a reserved track "
               f"({metal5.count()} polygons)")

    # METAL HIDDEN FROM THE ABSTRACT
    # Every metal shape of the GDS must lie under an obstruction or a pin of
    # its layer. A layer whose obstructions cover the whole block needs no
    # look at the GDS. Metal5 beside a track may stand closer to it than an
    # obstruction, down to the spacing that its own width asks, so the track
    # windows are left to the item above.
    windows = db.Region()
    for y in tracks:
        windows.insert(db.Box(round(-1 / dbu), round((y - half - reach) / dbu),
                              round((width + 1) / dbu), round((y + half + reach) / dbu)))
    outline = db.Region(db.Box(0, 0, round(width / dbu), round(height / dbu)))
    open_layers = []
    hidden = []
    for layer, number in GDS_METAL.items():
        rects = list(macro["obs"].get(layer, []))
        for pin in macro["pins"].values():
            rects += pin["shapes"].get(layer, [])
        covered = region(rects, dbu)
        room = outline - covered
        if room.is_empty():
            continue
        open_layers.append(layer)
        if layer == "Metal5":
            metal = metal5
        else:
            # Only the shapes that reach into the room are read, since a full
            # Metal1 of the block takes minutes and gigabytes.
            metal = db.Region()
            for datatype in (0, GDS_PIN, 22):
                index = layout.find_layer(number, datatype)
                if index is None:
                    continue
                for polygon in room.each_merged():
                    metal.insert(top.begin_shapes_rec_overlapping(index, polygon.bbox()))
        uncovered = (metal & room).merged()
        if layer == "Metal5":
            uncovered -= windows
        if not uncovered.is_empty():
            box = uncovered.bbox()
            hidden.append(f"{uncovered.count()} {layer} pieces within ({microns(box.left, dbu)}, "
                          f"{microns(box.bottom, dbu)}; {microns(box.right, dbu)}, {microns(box.top, dbu)})")
    if hidden:
        report("metal cover", False, f"GDS metal outside the abstract's obstructions and pins: {'; '.join(hidden)}")
    else:
        report("metal cover", True, f"every metal shape of the GDS lies under an obstruction or a pin, "
               f"traced on {', '.join(open_layers) or 'no layer'} where the obstructions leave room")

    # SIGNAL PINS
    expected = {}
    for name, low, high, direction, edge in PORTS:
        if low is None:
            expected[name] = (direction, edge)
        else:
            for bit in range(low, high + 1):
                expected[f"{name}[{bit}]"] = (direction, edge)
    missing = sorted(set(expected) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(expected))
    wrong = []
    sides = {"west": 0, "east": 0}
    for name, (direction, edge) in sorted(expected.items()):
        pin = signal_pins.get(name)
        if pin is None:
            continue
        rects = [(layer, rect) for layer, found in pin["shapes"].items() for rect in found]
        if not rects:
            wrong.append(f"{name} has no shape")
            continue
        if pin["direction"] != direction:
            wrong.append(f"{name} is {pin['direction']}, not {direction}")
        layers = sorted({layer for layer, _ in rects})
        wanted = CLOCK_PIN_LAYER if name in CLOCK_PORTS else PIN_LAYER
        if layers != [wanted]:
            wrong.append(f"{name} on {', '.join(layers)}, not {wanted}")
        edge_x = 0.0 if edge == "west" else width
        touching = [rect for _, rect in rects if abs((rect[0] if edge == "west" else rect[2]) - edge_x) < 1e-6]
        if not touching:
            box = rects[0][1]
            wrong.append(f"{name} at ({box[0]:g}, {box[1]:g}) is not on the {edge} edge")
        else:
            sides[edge] += 1
    text = (f"{sides['west']} on the west edge, {sides['east']} on the east edge, "
            f"the clocks on {CLOCK_PIN_LAYER} and the others on {PIN_LAYER}")
    if missing or extra or wrong:
        problems = [f"missing {', '.join(missing[:5])}{' and more' if len(missing) > 5 else ''}"] if missing else []
        problems += [f"not in the interface {', '.join(extra[:5])}{' and more' if len(extra) > 5 else ''}"] if extra else []
        problems += wrong[:8] + ([f"and {len(wrong) - 8} more"] if len(wrong) > 8 else [])
        report("signal pins", False, f"{len(missing) + len(extra) + len(wrong)} faults: {'; '.join(problems)}")
    else:
        report("signal pins", True, f"{len(expected)} pins as in the interface note: {text}")

    # SIGNAL PINS AGAINST THE GDS
    # Each pin of the abstract must stand on a pin shape of the GDS that
    # carries the pin's own label.
    pin_faults = []
    gds_pins = {}
    gds_labels = {}
    for layer, number in GDS_METAL.items():
        index = layout.find_layer(number, GDS_PIN)
        gds_pins[layer] = db.Region(top.shapes(index)) if index is not None else db.Region()
        index = layout.find_layer(number, GDS_LABEL)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    gds_labels.setdefault(shape.text_string, []).append((layer, shape.text_pos))
    matched = 0
    for name, pin in sorted(signal_pins.items()):
        for layer, rects in pin["shapes"].items():
            if layer not in GDS_METAL:
                pin_faults.append(f"{name} on {layer}, which has no GDS pin layer here")
                continue
            shapes = region(rects, dbu)
            if not (shapes - gds_pins[layer]).is_empty():
                pin_faults.append(f"{name} has no GDS pin shape under it on {layer}")
                continue
            labels = [position for label_layer, position in gds_labels.get(name, []) if label_layer == layer]
            if not any(shapes.interacting(db.Region(db.Box(position, position).enlarged(1, 1))).count() for position in labels):
                pin_faults.append(f"{name} carries no label of its own in the GDS")
                continue
            matched += 1
    if pin_faults:
        report("pins in gds", False, f"{len(pin_faults)} faults: {'; '.join(pin_faults[:6])}"
               f"{' and more' if len(pin_faults) > 6 else ''}")
    else:
        report("pins in gds", True, f"{matched} pin shapes on GDS pin shapes with their own labels")

    # SUPPLY PINS
    faults = []
    for name, use in SUPPLIES.items():
        pin = supply_pins.get(name)
        if pin is None:
            faults.append(f"no pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"{name} has USE {pin['use']}")
        others = sorted(layer for layer in pin["shapes"] if layer != SUPPLY_LAYER and pin["shapes"][layer])
        if others:
            faults.append(f"{name} also has shapes on {', '.join(others)}")
        if not pin["shapes"].get(SUPPLY_LAYER):
            faults.append(f"{name} has no {SUPPLY_LAYER} shape")
    for name in sorted(set(supply_pins) - set(SUPPLIES)):
        faults.append(f"supply pin {name} not expected")
    if faults:
        report("supply layers", False, "; ".join(faults))
    else:
        report("supply layers", True, f"VDD and VSS pins on {SUPPLY_LAYER} alone")

    # SUPPLY PINS AGAINST THE GDS
    # The supply nets are traced through TopMetal2, TopVia2 and TopMetal1
    # from their labels, so every strap gets its net from the layout.
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    extracted = {}
    for key, numbers in (("tm1", GDS_TOPMETAL1), ("via", GDS_TOPVIA2), ("tm2", GDS_TOPMETAL2)):
        parts = []
        for layer, datatype in numbers:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                parts.append(extractor.make_layer(index, f"{key}_{layer}_{datatype}"))
        if not parts:
            extracted[key] = extractor.make_layer(f"{key}_empty")
        elif len(parts) == 1:
            extracted[key] = parts[0]
        else:
            combined = parts[0]
            for part in parts[1:]:
                combined = combined + part
            extractor.register(combined, key)
            extracted[key] = combined
    label_index = layout.find_layer(*GDS_TOPMETAL2_LABEL)
    labels = extractor.make_text_layer(label_index, "labels") if label_index is not None \
        else extractor.make_text_layer("labels_empty")
    extractor.connect(extracted["tm1"])
    extractor.connect(extracted["tm2"])
    extractor.connect(extracted["via"])
    extractor.connect(extracted["tm1"], extracted["via"])
    extractor.connect(extracted["via"], extracted["tm2"])
    extractor.connect(extracted["tm2"], labels)
    extractor.extract_netlist()
    circuit = extractor.netlist().circuit_by_name(top.name)
    gds_supply = {}
    for name in SUPPLIES:
        shapes = db.Region()
        if circuit is not None:
            for net in circuit.each_net():
                if net.name == name:
                    shapes += extractor.shapes_of_net(net, extracted["tm2"], True)
        gds_supply[name] = shapes.merged()
    total_tm2 = gds_region(layout, top, GDS_TOPMETAL2)
    for name in SUPPLIES:
        pin = supply_pins.get(name)
        lef_shapes = region(pin["shapes"].get(SUPPLY_LAYER, []) if pin else [], dbu)
        gds_shapes = gds_supply[name]
        if gds_shapes.is_empty():
            report(f"{name} {SUPPLY_LAYER}", False, f"no {SUPPLY_LAYER} shape of {name} found from the GDS labels")
            continue
        phantom = lef_shapes - gds_shapes
        hidden = gds_shapes - lef_shapes
        text = f"{lef_shapes.count()} pin shapes, {gds_shapes.count()} GDS shapes of {name}"
        if phantom.is_empty() and hidden.is_empty():
            report(f"{name} {SUPPLY_LAYER}", True, f"{text}, the same area ({gds_shapes.area() * dbu * dbu:.0f} um2)")
            continue
        faults = []
        if not phantom.is_empty():
            box = phantom.bbox()
            other = phantom & total_tm2
            faults.append(f"{phantom.count()} pin pieces on no {name} metal ({phantom.area() * dbu * dbu:.1f} um2, "
                          f"{other.area() * dbu * dbu:.1f} of it on other metal), first near "
                          f"({microns(box.left, dbu)}, {microns(box.bottom, dbu)})")
        if not hidden.is_empty():
            box = hidden.bbox()
            faults.append(f"{hidden.count()} pieces of {name} metal outside its pin ({hidden.area() * dbu * dbu:.1f} um2), "
                          f"within ({microns(box.left, dbu)}, {microns(box.bottom, dbu)}; "
                          f"{microns(box.right, dbu)}, {microns(box.top, dbu)})")
        report(f"{name} {SUPPLY_LAYER}", False, f"{text}: {'; '.join(faults)}")

    failed = results.count(False)
    if failed:
        print(f"abstract: {failed} of {len(results)} items failed")
        return 1
    print(f"abstract: all {len(results)} items passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
