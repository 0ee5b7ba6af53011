#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import Check, layer_number, read_def, read_lefs, read_settings, section, statements

SLICE = "fpb_slice"
SLICE_ORIENTS = {"u_slice0": "N", "u_slice1": "FN", "u_slice2": "FS", "u_slice3": "S"}
SRAMS = ("fakeram7_2048x39", "fakeram_256x128")
TOP_LAYER = "M7"
KEEPOUT_LAYERS = ["M%d" % number for number in range(1, 7)]
CLOCK_PIN_TOLERANCE_UM = 1.0
PIN_SIDES = [
    (re.compile(r"(cam[01]_|apb_|pclk$|presetn$)"), "west"),
    (re.compile(r"m_axi_"), "north"),
    (re.compile(r"disp0_"), "east, north half"),
    (re.compile(r"disp1_"), "east, south half"),
    (re.compile(r"(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$"), "south"),
]
# the specification's width of the plain channel, in um
CHANNEL_MAX_UM = 12.0
CHANNEL_GROUP = "channel"
CHANNEL_CELLS = [
    (re.compile(r"TAPCELL\w*_ASAP7_75t_[RLS]L?$"), "tap"),
    (re.compile(r"(FILLER|DECAP)\w*_ASAP7_75t_[RLS]L?$"), "fill"),
]
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NEW")
ROUTE_WORDS = {"+", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "PADRING", "BLOCKRING", "COREWIRE", "BLOCKWIRE",
               "IOWIRE", "FILLWIRE", "DRCFILL", "BLOCKAGEWIRE", "USE", "POWER", "GROUND", "SIGNAL", "CLOCK",
               "SOURCE", "NETLIST", "DIST", "TIMING", "USER", "TAPER"}
PIN_SHAPES = {
    "N": lambda x0, y0, x1, y1: (x0, y0, x1, y1), "S": lambda x0, y0, x1, y1: (-x1, -y1, -x0, -y0),
    "E": lambda x0, y0, x1, y1: (y0, -x1, y1, -x0), "W": lambda x0, y0, x1, y1: (-y1, x0, -y0, x1),
    "FN": lambda x0, y0, x1, y1: (-x1, y0, -x0, y1), "FS": lambda x0, y0, x1, y1: (x0, -y1, x1, -y0),
    "FE": lambda x0, y0, x1, y1: (y0, x0, y1, x1), "FW": lambda x0, y0, x1, y1: (-y1, -x1, -y0, -x0),
}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def component_box(component, masters, units):
    width, height = (round(value * units) for value in masters.get(component["master"], {"size": (0, 0)})["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def read_tech(paths):
    """Sites, layer widths and fixed vias of the LEFs, in microns."""
    tech = {"sites": {}, "widths": {}, "vias": {}}
    for path in paths:
        kind, name = None, None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("SITE", "LAYER", "VIA") and len(words) >= 2 and kind is None and not line[0].isspace():
                kind, name = words[0], words[1]
                if kind == "VIA":
                    tech["vias"][name] = []
                    via_layer = None
            elif words == ["END", name or ""]:
                kind, name = None, None
            elif kind == "SITE" and words[0] == "SIZE":
                tech["sites"][name] = (float(words[1]), float(words[3]))
            elif kind == "LAYER" and words[0] == "WIDTH" and name not in tech["widths"]:
                tech["widths"][name] = float(words[1])
            elif kind == "VIA" and words[0] == "LAYER":
                via_layer = words[1]
            elif kind == "VIA" and words[0] == "RECT" and via_layer.startswith("M"):
                tech["vias"][name].append((via_layer, tuple(float(word) for word in words[1:5])))
    return tech


def read_vias(text, tech, units):
    """Metal boxes of every via, relative to its origin, in database units."""
    vias = {name: [(layer, tuple(round(value * units) for value in box)) for layer, box in shapes]
            for name, shapes in tech["vias"].items()}
    for words in statements(section(text, "VIAS")):
        if words[0] != "-":
            continue
        shapes = []
        fields = {}
        for i, word in enumerate(words):
            if word == "RECT" and words[i + 1].startswith("M"):
                shapes.append((words[i + 1], (int(words[i + 3]), int(words[i + 4]), int(words[i + 7]),
                                              int(words[i + 8]))))
            elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                fields[word] = (int(words[i + 1]), int(words[i + 2]))
            elif word in ("ENCLOSURE", "OFFSET"):
                fields[word] = tuple(int(value) for value in words[i + 1:i + 5])
            elif word == "LAYERS":
                fields[word] = (words[i + 1], words[i + 3])
        if "LAYERS" in fields:
            rows, columns = fields["ROWCOL"]
            width = columns * fields["CUTSIZE"][0] + (columns - 1) * fields["CUTSPACING"][0]
            height = rows * fields["CUTSIZE"][1] + (rows - 1) * fields["CUTSPACING"][1]
            origin = fields.get("ORIGIN", (0, 0))
            offset = fields.get("OFFSET", (0, 0, 0, 0))
            enclosure = fields["ENCLOSURE"]
            for layer, (ex, ey), (ox, oy) in zip(fields["LAYERS"], (enclosure[:2], enclosure[2:]),
                                                 (offset[:2], offset[2:])):
                x, y = origin[0] + ox, origin[1] + oy
                shapes.append((layer, (x - width // 2 - ex, y - height // 2 - ey, x + width // 2 + ex,
                                       y + height // 2 + ey)))
        vias[words[1]] = shapes
    return vias


def wire_shapes(text, name, vias, tech, units):
    """Metal boxes of the routing in a NETS or SPECIALNETS section, and the names that it could not read."""
    shapes = []
    unknown = set()
    for words in statements(section(text, name)):
        layer, width, last = None, 0, None
        i = 0
        while i < len(words):
            word = words[i]
            if word in ROUTE_STARTS:
                layer = words[i + 1]
                i += 2
                if name == "SPECIALNETS":
                    width = int(words[i])
                    i += 1
                else:
                    width = round(tech["widths"].get(layer, 0) * units)
                last = None
            elif word in ("MASK", "TAPERRULE"):
                i += 2
            elif layer is None:
                i += 1
            elif word in ("(", "VIRTUAL"):
                if word == "VIRTUAL":
                    i += 1
                x, y = words[i + 1], words[i + 2]
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and word == "(":
                    half = width // 2
                    # Special wires end at their points, regular ones half their width beyond.
                    along = 0 if name == "SPECIALNETS" else half
                    grow_x = along if last[1] == point[1] else half
                    grow_y = along if last[0] == point[0] else half
                    shapes.append((layer, (min(last[0], point[0]) - grow_x, min(last[1], point[1]) - grow_y,
                                           max(last[0], point[0]) + grow_x, max(last[1], point[1]) + grow_y)))
                last = point
                i += 4 if words[i + 3] == ")" else 5
            elif word == "RECT" and last is not None:
                # a patch around the last point: RECT ( dx1 dy1 dx2 dy2 ), or with each corner in its own brackets
                if words[i + 6] == ")":
                    box = [int(value) for value in words[i + 2:i + 6]]
                    i += 7
                else:
                    box = [int(value) for value in (words[i + 2], words[i + 3], words[i + 6], words[i + 7])]
                    i += 9
                shapes.append((layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])))
            elif word in vias and last is not None:
                copies = [(0, 0)]
                if i + 7 < len(words) and words[i + 1] == "DO":
                    columns, rows, step_x, step_y = (int(words[i + k]) for k in (2, 4, 6, 7))
                    copies = [(c * step_x, r * step_y) for c in range(columns) for r in range(rows)]
                    i += 7
                for dx, dy in copies:
                    for via_layer, box in vias[word]:
                        shapes.append((via_layer, (last[0] + dx + box[0], last[1] + dy + box[1],
                                                   last[0] + dx + box[2], last[1] + dy + box[3])))
                i += 1
            else:
                if word not in ROUTE_WORDS:
                    unknown.add(word)
                i += 1
    return shapes, unknown


def read_blockages(text):
    placement, routing = [], []
    for words in statements(section(text, "BLOCKAGES")):
        if words[0] != "-":
            continue
        for i, word in enumerate(words):
            if word == "RECT":
                box = (int(words[i + 2]), int(words[i + 3]), int(words[i + 6]), int(words[i + 7]))
                if words[1] == "LAYER":
                    routing.append((words[2], box))
                elif words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
                    placement.append(box)
    return placement, routing


def read_pin_orients(text, design):
    for words in statements(section(text, "PINS")):
        if words[0] == "-" and words[1] in design["pins"]:
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    design["pins"][words[1]]["orient"] = words[i + 5]


def pin_box(pin):
    x, y = pin["at"]
    turn = PIN_SHAPES[pin.get("orient", "N")]
    boxes = [turn(*corners) for _, corners in pin["shapes"]]
    return (x + min(b[0] for b in boxes), y + min(b[1] for b in boxes), x + max(b[2] for b in boxes),
            y + max(b[3] for b in boxes))


def check_outline(check, design):
    x0, y0, x1, y1 = design["die"]
    check.expect(2 * (x1 - x0) == 3 * (y1 - y0), "the die is %.3f x %.3f um, not 3:2"
                 % ((x1 - x0) / design["units"], (y1 - y0) / design["units"]))


def check_macros(check, design, masters, site):
    units = design["units"]
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] in (SLICE,) + SRAMS:
            check.expect(component["status"] == "FIXED", "%s is not fixed" % name)
            boxes[name] = component_box(component, masters, units)
    for name, orient in SLICE_ORIENTS.items():
        component = design["components"].get(name)
        if check.expect(component is not None and component["master"] == SLICE, "%s is no placed slice" % name):
            check.expect(component["orient"] == orient, "%s is %s, not %s" % (name, component["orient"], orient))
    if any(name not in boxes for name in SLICE_ORIENTS):
        return None
    slices = [boxes[name] for name in SLICE_ORIENTS]

    row_y = min(row[1] for row in design["rows"])
    row_height = round(site[1] * units)
    # The slices stand on whole rows. Across the rows they sit off the site grid, so that their pins lie on the
    # routing tracks.
    for name, box in zip(SLICE_ORIENTS, slices):
        check.expect((box[1] - row_y) % row_height == 0, "%s is off the rows" % name)
    north_west, north_east, south_west, south_east = slices
    check.expect(north_west[1] == north_east[1] and south_west[1] == south_east[1] and north_west[0] == south_west[0]
                 and north_east[0] == south_east[0] and south_west[3] < north_west[1] and north_west[2] < north_east[0],
                 "the slices do not form a 2 x 2 quad")
    for name, box in boxes.items():
        if design["components"][name]["master"] in SRAMS:
            check.expect(box[2] <= north_west[0], "SRAM %s is not in the west region" % name)
        for other, them in boxes.items():
            if name < other:
                check.expect(not overlap(box, them), "macros %s and %s overlap" % (name, other))
    return slices


def read_group(text, name):
    for words in statements(section(text, "GROUPS")):
        if words[0] == "-" and words[1] == name:
            return set(words[2:words.index("+")] if "+" in words else words[2:])
    return set()


def check_channel(check, design, masters, slices, settings, site, members):
    """The plain channel holds only its own repeaters and clock buffers, taps and fill, on rows that have taps."""
    units = design["units"]
    north_west, north_east, south_west, south_east = slices
    check.expect(float(settings["CHANNEL_UM"]) <= CHANNEL_MAX_UM, "the flow's channel is %s um, more than %.0f um"
                 % (settings["CHANNEL_UM"], CHANNEL_MAX_UM))
    limit = CHANNEL_MAX_UM * units
    row_height = round(site[1] * units)
    found = {}
    for channel in ((north_west[2], north_west[1], north_east[0], north_west[3]),
                    (south_west[2], south_west[1], south_east[0], south_west[3])):
        width = channel[2] - channel[0]
        check.expect(0 < width <= limit, "the channel is %.3f um wide, more than %.0f um" % (width / units,
                                                                                           CHANNEL_MAX_UM))
        taps = []
        for name, component in design["components"].items():
            box = component_box(component, masters, units)
            if not overlap(box, channel):
                continue
            kind = next((kind for pattern, kind in CHANNEL_CELLS if pattern.match(component["master"])), None)
            if name in members:
                kind = "buffer" if re.match(r"BUF\w*_ASAP7_75t_[RLS]L?$", component["master"]) else None
            check.expect(kind is not None, "%s (%s) stands in the channel, which holds only its own repeaters and "
                         "clock buffers, taps and fill" % (name, component["master"]))
            found[kind] = found.get(kind, 0) + 1
            if kind == "tap":
                taps.append(box)
        rows = [(x, y, x + width, y + row_height) for x, y, width, _ in design["rows"]
                if overlap((x, y, x + width, y + row_height), channel)]
        check.expect(rows, "the channel has no rows")
        bare = [row for row in rows if not any(overlap(row, tap) for tap in taps)]
        check.expect(not bare, "%d of the channel's %d rows have no tap, such as the row at y %.3f um"
                     % (len(bare), len(rows), bare[0][1] / units if bare else 0))
    spine = north_west[1] - south_west[3]
    check.expect(spine >= float(settings["SPINE_UM"]) * units,
                 "the spine is %.3f um tall, less than %s um" % (spine / units, settings["SPINE_UM"]))
    return found


def check_keepout(check, design, masters, slices, settings, placement_blockages, routing_blockages, wires, routed):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    half = round(float(settings["KEEPOUT_UM"]) * units / 2)
    x = x0 + round((x1 - x0) / 3)
    y = y0 + round((y1 - y0) / 2)
    keepout = (x - half, y - half, x + half, y + half)
    if slices:
        north_west, _, south_west, _ = slices
        check.expect(inside(keepout, (north_west[0], south_west[3], north_west[2], north_west[1])),
                     "the keep-out is not in the spine between u_slice0 and u_slice2")
    check.expect(any(inside(keepout, box) for box in placement_blockages), "the keep-out has no placement blockage")
    # The routed layout keeps no routing blockage; its wires are checked below.
    for layer in [] if routed else KEEPOUT_LAYERS:
        check.expect(any(shape_layer == layer and inside(keepout, box) for shape_layer, box in routing_blockages),
                     "the keep-out has no routing blockage on %s" % layer)
    crowd = [name for name, component in design["components"].items()
             if overlap(component_box(component, masters, units), keepout)]
    check.expect(not crowd, "%d cells stand in the keep-out, such as %s" % (len(crowd), crowd[:3]))
    for kind, shapes in wires.items():
        found = sorted({layer for layer, box in shapes if layer in KEEPOUT_LAYERS and overlap(box, keepout)},
                       key=layer_number)
        check.expect(not found, "%s wires on %s in the keep-out" % (kind, ", ".join(found)))
    return keepout


def check_pins(check, design):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin["shapes"]:
            check.expect(layer_number(layer) <= layer_number(TOP_LAYER), "pin %s lies on %s" % (name, layer))
        if not check.expect(pin["at"] is not None and pin["shapes"], "pin %s is not placed" % name):
            continue
        box = pin_box(pin)
        if box[0] == x0:
            side = "west"
        elif box[2] == x1:
            side = "east, north half" if 2 * box[1] >= y0 + y1 else "east, south half"
        elif box[3] == y1:
            side = "north"
        elif box[1] == y0:
            side = "south"
        else:
            side = "inside"
        expected = next((want for pattern, want in PIN_SIDES if pattern.match(name)), "no side")
        check.expect(side == expected, "pin %s is on the %s side, not the %s" % (name, side, expected))
        sides[side] = sides.get(side, 0) + 1
    clock = design["pins"].get("clk")
    if check.expect(clock is not None and clock["at"] is not None, "clk has no placed pin"):
        box = pin_box(clock)
        off = abs(box[0] + box[2] - x0 - x1) / 2
        check.expect(off <= CLOCK_PIN_TOLERANCE_UM * units, "clk is %.2f um from the south centre" % (off / units))
    return sides


def check_layers(check, settings, wires):
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 "MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_LAYER))
    for layer in sorted({layer for layer, _ in wires["signal"]}, key=layer_number):
        check.expect(layer_number(layer) <= layer_number(TOP_LAYER), "signal wires on %s" % layer)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true", help="the routed layout, which keeps no routing blockage")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    masters = read_lefs(arguments.lef)
    tech = read_tech(arguments.lef)
    design = read_def(arguments.def_file)
    text = open(arguments.def_file).read().replace("\\", "")
    read_pin_orients(text, design)
    units = design["units"]
    check = Check()

    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    check.expect(not missing, "%d masters have no LEF, such as %s" % (len(missing), missing[:3]))
    site = tech["sites"].get(design["rows"][0][3]) if design["rows"] else None
    vias = read_vias(text, tech, units)
    special, unknown_special = wire_shapes(text, "SPECIALNETS", vias, tech, units)
    signal, unknown_signal = wire_shapes(text, "NETS", vias, tech, units)
    unknown = sorted(unknown_special | unknown_signal)
    check.expect(not unknown, "wiring that the check cannot read: %s" % unknown[:5])
    if not check.expect(site is not None and SLICE in masters and special, "no rows, site, slice abstract or grid"):
        print("\n".join("FAULT: " + fault for fault in check.faults))
        print("top floorplan check: FAIL")
        return 1
    wires = {"supply": special, "signal": signal}
    placement_blockages, routing_blockages = read_blockages(text)

    check_outline(check, design)
    slices = check_macros(check, design, masters, site)
    channel = {}
    if slices:
        channel = check_channel(check, design, masters, slices, settings, site, read_group(text, CHANNEL_GROUP))
    keepout = check_keepout(check, design, masters, slices, settings, placement_blockages, routing_blockages, wires,
                            arguments.routed)
    sides = check_pins(check, design)
    check_layers(check, settings, wires)

    x0, y0, x1, y1 = design["die"]
    print("die %.3f x %.3f um, keep-out %s um, pins %s, supply shapes %d, signal shapes %d"
          % ((x1 - x0) / units, (y1 - y0) / units, " ".join("%.3f" % (value / units) for value in keepout),
             ", ".join("%s %d" % item for item in sorted(sides.items())), len(special), len(signal)))
    print("plain channel: %s" % ", ".join("%s %d" % (kind or "other", count)
                                          for kind, count in sorted(channel.items(), key=lambda item: str(item[0]))))
    for fault in check.faults:
        print("FAULT: " + fault)
    print("top floorplan check: %s" % ("FAIL" if check.faults else "PASS"))
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
