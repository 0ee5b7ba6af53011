#!/usr/bin/env python3
import argparse
import re
import sys

SRAM = "fakeram_256x128"
SRAM_PAIRS = [{"u_win0_00", "u_win0_01"}, {"u_win0_10", "u_win0_11"}, {"u_win1", "u_win2"}, {"u_row1", "u_row2"}]
TOP_LAYER = "M6"
UTILIZATION_TOLERANCE = 2.0
CLOCK_PIN_TOLERANCE_UM = 1.0
SCAN_END_REACH_UM = 25.0
PASS_THROUGH = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y")}
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|[./])stage1(\[\d+\])?(\$.*)?$")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT" and pin not in masters[name]["pins"]:
                masters[name]["pins"][pin] = tuple(float(word) for word in words[1:5])
            elif name and pin and words == ["END", pin]:
                pin = None
    return masters


def statements(text):
    return [statement.split() for statement in text.split(";") if statement.strip()]


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read().replace("\\", "")
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(count_x) * int(step_x), site))

    design["components"] = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        status, x, y, orient = None, 0, 0, "N"
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status, x, y, orient = word, int(words[i + 2]), int(words[i + 3]), words[i + 5]
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    design["pins"] = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "shapes": [], "at": None}
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                corners = [int(words[i + k]) for k in (3, 4, 7, 8)]
                pin["shapes"].append((words[i + 1], corners))
            elif word in ("PLACED", "FIXED"):
                pin["at"] = (int(words[i + 2]), int(words[i + 3]))
        design["pins"][words[1]] = pin

    design["special_layers"] = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD|NEW) (\w+)", section(text, "SPECIALNETS")))
    design["special_layers"] |= set(re.findall(r"\bNEW (\w+)", section(text, "SPECIALNETS")))
    design["nets"] = {}
    design["net_layers"] = set()
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        connections = []
        for i, word in enumerate(words):
            if word == "(" and i + 3 < len(words) and words[i + 3] == ")":
                connections.append((words[i + 1], words[i + 2]))
            elif word in ("ROUTED", "NEW") and i + 1 < len(words):
                design["net_layers"].add(words[i + 1])
        design["nets"][words[1]] = connections
    return design


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 99


def transform(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
    }.get(orient, (None, None))


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, text):
        if not condition:
            self.faults.append(text)
        return condition


def check_utilization(check, design, masters, settings, core):
    units = design["units"]
    area = 0.0
    for component in design["components"].values():
        width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    utilization = 100.0 * area / core_area
    target = float(settings["TARGET_UTILIZATION"])
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 "utilization %.1f%% is not within %.0f%% of %.0f%%" % (utilization, UTILIZATION_TOLERANCE, target))
    return utilization


def check_macros(check, design, masters, core):
    units = design["units"]
    width, height = (round(value * units) for value in masters[SRAM]["size"])
    srams = sorted((component["x"], re.sub(r"[./]u_ram$", "", name).split(".")[-1].split("/")[-1], component)
                   for name, component in design["components"].items() if component["master"] == SRAM)
    check.expect(len(srams) == 8, "%d SRAMs, not 8" % len(srams))
    for _, name, component in srams:
        check.expect(component["status"] == "FIXED", "%s is not fixed" % name)
        check.expect(component["y"] + height == core[3], "%s does not stand on the north edge of the core" % name)
    if not srams:
        return
    check.expect(srams[0][0] == core[0], "the SRAM row does not start at the west edge of the core")
    check.expect(srams[-1][0] + width == core[2], "the SRAM row does not end at the east edge of the core")

    clock_pin = masters[SRAM]["pins"]["clk"]
    data_pin = masters[SRAM]["pins"]["rd_out[0]"]
    for k in range(0, len(srams) - 1, 2):
        (west_x, west, west_component), (east_x, east, east_component) = srams[k], srams[k + 1]
        check.expect({west, east} in SRAM_PAIRS, "%s and %s are no pair of the plan" % (west, east))
        check.expect(west_component["orient"] == "S" and east_component["orient"] == "FS",
                     "pair %s, %s is %s, %s, not R180 then MX"
                     % (west, east, west_component["orient"], east_component["orient"]))
        check.expect(east_x - (west_x + width) > 0, "pair %s, %s has no pin channel" % (west, east))
        for name, component, side in ((west, west_component, width), (east, east_component, 0)):
            size = (width, height)
            pin_x, _ = transform((round(data_pin[0] * units), 0), size, component["orient"])
            check.expect(pin_x is not None and abs(pin_x - side) <= units,
                         "the pins of %s do not face its partner" % name)
            _, clock_y = transform((0, round((clock_pin[1] + clock_pin[3]) / 2 * units)), size, component["orient"])
            check.expect(clock_y is not None and clock_y < height / 2,
                         "the clock pin of %s is not at the end nearest the logic" % name)


def check_pins(check, design, settings):
    units = design["units"]
    die = design["die"]
    for name, pin in design["pins"].items():
        layers = [layer for layer, _ in pin["shapes"]]
        for layer in layers:
            check.expect(layer_number(layer) <= layer_number(TOP_LAYER), "pin %s lies on %s" % (name, layer))
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(set(layers) == {settings["SUPPLY_PIN_LAYER"]},
                         "supply pin %s is on %s, not %s" % (name, sorted(set(layers)), settings["SUPPLY_PIN_LAYER"]))
            continue
        if not check.expect(pin["at"] is not None, "pin %s is not placed" % name):
            continue
        bottom = pin["at"][1] + min(corners[1] for _, corners in pin["shapes"])
        check.expect(bottom == die[1], "pin %s is not on the south edge" % name)
    clock = design["pins"].get("clk")
    if check.expect(clock is not None and clock["at"] is not None, "clk has no placed pin"):
        middle = (die[0] + die[2]) / 2
        check.expect(abs(clock["at"][0] - middle) <= CLOCK_PIN_TOLERANCE_UM * units,
                     "clk is %.2f um from the middle of the south edge" % (abs(clock["at"][0] - middle) / units))


def check_layers(check, design, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 "MAX_ROUTING_LAYER is %s, not %s" % (settings.get("MAX_ROUTING_LAYER"), TOP_LAYER))
    for layer in design["special_layers"] | design["net_layers"]:
        check.expect(layer_number(layer) <= layer_number(TOP_LAYER), "wires on %s" % layer)


def check_scan(check, design, settings):
    components = design["components"]
    on_pin = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            on_pin[connection] = net

    def master(name):
        return components[name]["master"] if name in components else ""

    def pass_through(name):
        for prefix, pins in PASS_THROUGH.items():
            if master(name).startswith(prefix):
                return pins
        return None

    def followers(net, seen):
        found = []
        for comp, pin in design["nets"].get(net, []):
            if comp == "PIN":
                found.append(("PIN", pin))
            elif master(comp).startswith("SDFH") and pin == "SI":
                found.append((comp, "SI"))
            elif pass_through(comp) and pin == pass_through(comp)[0] and comp not in seen:
                seen.add(comp)
                found += followers(on_pin.get((comp, pass_through(comp)[1])), seen)
        return found

    def clock_root(net, depth=0):
        for comp, pin in design["nets"].get(net, []):
            if comp == "PIN":
                return pin
        for comp, pin in design["nets"].get(net, []):
            if master(comp).startswith("ICG") and pin == "GCLK" and depth < 64:
                return clock_root(on_pin.get((comp, "CLK")), depth + 1)
            if pass_through(comp) and pin == pass_through(comp)[1] and depth < 64:
                return clock_root(on_pin.get((comp, pass_through(comp)[0])), depth + 1)
        return None

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    count = int(settings["SCAN_CHAINS"])
    chained = set()
    lengths = []
    for index in range(count):
        net = design["pins"].get("scan_in[%d]" % index, {}).get("net")
        chain = []
        while net is not None:
            nexts = [item for item in followers(net, set())
                     if item[0] != "PIN" or item[1] == "scan_out[%d]" % index]
            if not check.expect(len(nexts) == 1, "chain %d splits or stops after %d flops" % (index, len(chain))):
                break
            comp, pin = nexts[0]
            if comp == "PIN":
                break
            if not check.expect(comp not in chained and comp not in chain, "chain %d loops at %s" % (index, comp)):
                break
            chain.append(comp)
            net = on_pin.get((comp, "QN"))
        chained |= set(chain)
        lengths.append(len(chain))
        for end, port in ((0, "scan_in[%d]" % index), (-1, "scan_out[%d]" % index)):
            pin = design["pins"].get(port, {}).get("at")
            if chain and pin:
                flop = components[chain[end]]
                reach = (abs(flop["x"] - pin[0]) + abs(flop["y"] - pin[1])) / design["units"]
                check.expect(reach <= SCAN_END_REACH_UM, "chain %d's %s flop lies %.1f um from %s"
                             % (index, "first" if end == 0 else "last", reach, port))
        domains = {clock_root(on_pin.get((comp, "CLK"))) for comp in chain}
        check.expect(len(domains) == 1, "chain %d runs through the clock domains %s" % (index, sorted(map(str, domains))))
        if chain:
            check.expect(not SYNCHRONIZER_FIRST_STAGE.search(chain[-1]),
                         "chain %d ends on a synchronizer's first stage, %s" % (index, chain[-1]))
    check.expect(chained == flops, "%d scan flops are on no chain" % len(flops - chained))
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, "chains are not balanced: %s" % lengths)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    check = Check()

    boxes = [(x, y, x + width, y + 1) for x, y, width, _ in design["rows"]]
    units = design["units"]
    for component in design["components"].values():
        if component["master"] == SRAM:
            width, height = masters[SRAM]["size"]
            boxes.append((component["x"], component["y"], component["x"] + round(width * units),
                          component["y"] + round(height * units)))
    if not check.expect(boxes, "the design has no rows"):
        print("\n".join("FAULT: " + fault for fault in check.faults))
        return 1
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    utilization = check_utilization(check, design, masters, settings, core)
    check_macros(check, design, masters, core)
    check_pins(check, design, settings)
    check_layers(check, design, settings)
    lengths = check_scan(check, design, settings)

    print("utilization %.1f%%, core %.2f x %.2f um, scan chains %s"
          % (utilization, (core[2] - core[0]) / units, (core[3] - core[1]) / units, lengths))
    for fault in check.faults:
        print("FAULT: " + fault)
    print("floorplan check: %s" % ("FAIL" if check.faults else "PASS"))
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
