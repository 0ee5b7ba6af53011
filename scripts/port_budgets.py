#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import io
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
SETUP_CORNER = "slow"
HOLD_CORNER = "fast"
BLOCK = "fpb_slice"


class Unreadable(Exception):
    pass


def read_report(path):
    data = {"netlist": [], "spef": [], "groups": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            key = words[0]
            if key in ("design", "corner", "mode", "sdc"):
                data[key] = words[1]
            elif key == "netlist":
                data["netlist"].append(words[1])
            elif key == "spef":
                data["spef"].append((words[1], words[2]))
            elif key == "group":
                name, direction, instances, pins = words[1:5]
                data["groups"][name] = {"direction": direction, "instances": int(instances), "pins": int(pins),
                                        "ports": [], "top": [], "checks": {}}
            elif key == "port":
                data["groups"][words[1]]["ports"].append(words[2])
            elif key == "top":
                data["groups"][words[1]]["top"].append(tuple(words[2:]))
            elif key == "check":
                group, check, slack, count, failing, start, end = words[1:8]
                if len(words) != 8:
                    raise ValueError
                count, failing = int(count), int(failing)
                if (slack == "none") != (count == 0):
                    raise ValueError
                data["groups"][group]["checks"][check] = {
                    "slack": None if slack == "none" else float(slack), "endpoints": count, "failing": failing,
                    "start": start, "end": end}
            else:
                raise ValueError
        except (IndexError, KeyError, ValueError):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    for key in ("design", "corner", "mode", "sdc"):
        if key not in data:
            raise Unreadable(f"{path}: no {key} line")
    if not data["groups"]:
        raise Unreadable(f"{path}: no port group")
    for name, group in data["groups"].items():
        if not group["ports"] or not group["top"]:
            raise Unreadable(f"{path}: group {name} has no ports or no top side")
        for check in ("setup", "hold"):
            if check not in group["checks"]:
                raise Unreadable(f"{path}: group {name} has no {check} line")
    return data


def read_reports(pairs):
    reports = {}
    for pair in pairs:
        session, _, path = pair.partition("=")
        corner, _, mode = session.partition("_")
        if corner not in (SETUP_CORNER, HOLD_CORNER) or mode not in MODES or not path:
            raise Unreadable(f"'{pair}' is not CORNER_MODE=FILE for the {SETUP_CORNER} or {HOLD_CORNER} corner "
                             f"in {' or '.join(MODES)}")
        report = read_report(path)
        if (report["corner"], report["mode"]) != (corner, mode):
            raise Unreadable(f"{path} holds {report['corner']} {report['mode']}, not {corner} {mode}")
        reports[corner, mode] = report
    missing = [f"{corner}_{mode}" for mode in MODES for corner in (SETUP_CORNER, HOLD_CORNER)
               if (corner, mode) not in reports]
    if missing:
        raise Unreadable(f"no report of {', '.join(missing)}")

    first = reports[SETUP_CORNER, MODES[0]]
    for report in reports.values():
        if report["netlist"] != first["netlist"] or len(report["spef"]) != len(first["spef"]):
            raise Unreadable("the reports come from different netlists or parasitics")
        shape = {name: (group["direction"], group["ports"], sorted(group["top"]))
                 for name, group in report["groups"].items()}
        if shape != {name: (group["direction"], group["ports"], sorted(group["top"]))
                     for name, group in first["groups"].items()}:
            raise Unreadable("the reports differ in their port groups or the top's side of them")
    return reports


# budgets of the slice's constraints

def sdc_lines(text):
    lines = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            lines.append(line)
    return lines


def port_patterns(text):
    match = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", text)
    if not match:
        return None
    return (match.group(1) or match.group(2)).split()


def read_sdc(path):
    try:
        lines = sdc_lines(Path(path).read_text())
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    values = {}
    lists = {}
    clock_ports = []
    delays = {"input": {}, "output": {}}

    def number(text, line):
        if text.startswith("$"):
            if text[1:] not in values:
                raise Unreadable(f"{path}: '{line}' uses {text}, which holds no number")
            return values[text[1:]]
        try:
            return float(text)
        except ValueError:
            raise Unreadable(f"{path}: cannot read '{line}'")

    def targets(text, line):
        if text.startswith("$") and text[1:] in lists:
            return lists[text[1:]]
        patterns = port_patterns(text)
        if patterns is None:
            raise Unreadable(f"{path}: cannot read the ports of '{line}'")
        return patterns

    for line in lines:
        if match := re.fullmatch(r"set (\w+) (-?[0-9.]+)", line):
            values[match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(r"set (\w+) \[expr \{([0-9.]+) \* \$(\w+)\}\]", line):
            values[match.group(1)] = float(match.group(2)) * number("$" + match.group(3), line)
        elif match := re.fullmatch(r"set (\w+) (\[get_ports .*\])", line):
            lists[match.group(1)] = targets(match.group(2), line)
        elif match := re.fullmatch(r"set (\w+) \[concat ((?:\$\w+ ?)+)\]", line):
            lists[match.group(1)] = [pattern for name in match.group(2).split()
                                     for pattern in targets(name, line)]
        elif line.startswith("create_clock"):
            patterns = port_patterns(line[line.index("[get_ports"):]) if "[get_ports" in line else None
            if patterns is None:
                raise Unreadable(f"{path}: cannot read '{line}'")
            clock_ports += patterns
        elif match := re.fullmatch(r"set_(input|output)_delay \{\*\}\$\w+ -(max|min) (\S+) (.+)", line):
            direction, side = match.group(1), match.group(2)
            delay = number(match.group(3), line)
            for pattern in targets(match.group(4), line):
                delays[direction].setdefault(pattern, {})[side] = delay
        elif re.match(r"set_(input|output)_delay", line):
            raise Unreadable(f"{path}: cannot read '{line}'")

    if "period" not in values:
        raise Unreadable(f"{path}: no period")
    if not delays["input"] or not delays["output"]:
        raise Unreadable(f"{path}: no input or no output delay")
    for direction, patterns in delays.items():
        for pattern, sides in patterns.items():
            if set(sides) != {"max", "min"}:
                raise Unreadable(f"{path}: {direction} {pattern} lacks a max or a min delay")
    return {"period": values["period"], "clock_ports": clock_ports, "delays": delays}


def port_matches(pattern, port):
    base = re.sub(r"\[\d+\]$", "", port)
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return bool(re.fullmatch(expression, port) or re.fullmatch(expression, base))


def group_budget(sdc, mode, name, group):
    if group["direction"] == "clock":
        for port in group["ports"]:
            if not any(port_matches(pattern, port) for pattern in sdc["clock_ports"]):
                raise Unreadable(f"{mode}: {port} of group {name} is not the slice's clock")
        return None
    budgets = set()
    for port in group["ports"]:
        found = {(sides["max"], sides["min"]) for pattern, sides in sdc["delays"][group["direction"]].items()
                 if port_matches(pattern, port)}
        if len(found) != 1:
            raise Unreadable(f"{mode}: port {port} of group {name} has {len(found)} {group['direction']} budgets")
        budgets |= found
    if len(budgets) != 1:
        raise Unreadable(f"{mode}: the ports of group {name} have different budgets")
    return budgets.pop()


def check_constraints_cover(sdc, mode, groups):
    ports = [port for group in groups.values() for port in group["ports"]]
    for direction, patterns in sdc["delays"].items():
        for pattern in patterns:
            if not any(port_matches(pattern, port) for port in ports):
                raise Unreadable(f"{mode}: the {direction} delay on {pattern} matches no slice port")


def check_signoff_budgets(path, mode, name, group, budget):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    entries = [entry for entry in config.get("timing", {}).get("port", []) if mode in entry.get("modes", [])]
    key = f"{group['direction']}_ns"
    for port in group["ports"]:
        matching = [entry for entry in entries if any(fnmatch.fnmatchcase(port, name) for name in (
            [entry.get("name", "")] if isinstance(entry.get("name", ""), str) else entry["name"]))]
        if len(matching) != 1 or key not in matching[0]:
            raise Unreadable(f"{path}: {len(matching)} [[timing.port]] entries give the {mode} budget of {port}")
        low, high = matching[0][key]
        if abs(high * 1000 - budget[0]) > 0.5 or abs(low * 1000 - budget[1]) > 0.5:
            raise Unreadable(f"{path}: the {mode} budget of {port} is {low}/{high} ns, the constraints give "
                             f"{budget[1] / 1000:g}/{budget[0] / 1000:g} ns")


# where the top's side stands

def read_placement(def_path, lef_path):
    try:
        size = re.search(r"MACRO\s+" + BLOCK + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)",
                         Path(lef_path).read_text(), re.S)
    except OSError as error:
        raise Unreadable(f"{lef_path}: {error.strerror}")
    if not size:
        raise Unreadable(f"{lef_path}: no size of {BLOCK}")
    width, height = float(size.group(1)), float(size.group(2))

    units = None
    cells = {}
    fences = {}
    section = None
    pending = ""
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    try:
        with open(def_path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith(("COMPONENTS ", "GROUPS ")):
                    section = line.split()[0]
                elif line.startswith("END "):
                    section = None
                elif section == "COMPONENTS":
                    match = component.search(line)
                    if match:
                        cells[match.group(1).replace("\\", "")] = (
                            match.group(2), int(match.group(3)), int(match.group(4)))
                elif section == "GROUPS":
                    pending += line
                    if pending.rstrip().endswith(";"):
                        words = pending.split()
                        for member in words[2:words.index("+") if "+" in words else -1]:
                            fences[member.replace("\\", "")] = words[1]
                        pending = ""
    except OSError as error:
        raise Unreadable(f"{def_path}: {error.strerror}")
    if not units or not cells:
        raise Unreadable(f"{def_path}: no units or no placed components")

    slices = {name: (x / units, y / units, x / units + width, y / units + height)
              for name, (master, x, y) in cells.items() if master == BLOCK}
    if not slices:
        raise Unreadable(f"{def_path}: no placed {BLOCK}")
    west = min(box[0] for box in slices.values())
    north = max(box[1] for box in slices.values())
    quad = (west, min(box[1] for box in slices.values()),
            max(box[2] for box in slices.values()), max(box[3] for box in slices.values()))
    channel = (max(box[2] for box in slices.values() if box[0] == west),
               min(box[0] for box in slices.values() if box[0] != west))
    spine = (max(box[3] for box in slices.values() if box[1] != north),
             min(box[1] for box in slices.values() if box[1] == north))
    return {"units": units, "cells": cells, "fences": fences, "slices": slices, "quad": quad,
            "channel": channel, "spine": spine}


def region(placement, x, y):
    quad = placement["quad"]
    if x < quad[0]:
        return "west region"
    if x >= quad[2]:
        return "east strip"
    if y >= quad[3]:
        return "north strip"
    if y < quad[1]:
        return "south strip"
    if placement["spine"][0] <= y < placement["spine"][1]:
        return "spine"
    if placement["channel"][0] <= x < placement["channel"][1]:
        return "plain channel"
    inside = [name for name, box in placement["slices"].items() if box[0] <= x < box[2] and box[1] <= y < box[3]]
    return f"inside {inside[0]}" if inside else "outside the quad's regions"


def stage(name):
    return re.sub(r"(\[.*|\$.*)$", "", name.split(".")[0])


def describe_top(entries, placement):
    clusters = {}
    others = []
    for entry in entries:
        kind, name = entry[0], entry[1]
        if kind == "port":
            others.append(f"port {name}")
            continue
        if kind == "slice":
            others.append(f"{name} of another slice")
            continue
        if name not in placement["cells"]:
            raise Unreadable(f"the top's {kind} {name} is not placed in the layout")
        master, x, y = placement["cells"][name]
        fence = placement["fences"].get(name, "")
        if kind == "constant":
            key = (kind, "tie cells")
        else:
            key = (kind, re.sub(r"\d+$", "", fence) if fence else stage(name))
        cluster = clusters.setdefault(key, {"names": set(), "stages": set(), "fences": set(), "points": [],
                                            "masters": set()})
        cluster["names"].add(name)
        cluster["stages"].add(key[1] if kind == "constant" else stage(name))
        cluster["masters"].add(master)
        if fence:
            cluster["fences"].add(fence)
        cluster["points"].append((x / placement["units"], y / placement["units"]))

    nouns = {"register": ("register", "registers"), "sram": ("SRAM", "SRAMs"),
             "clock_gate": ("clock gate", "clock gates"), "constant": ("cell", "cells"),
             "driver": ("clock buffer", "clock buffers")}
    parts = []
    for (kind, _), cluster in sorted(clusters.items(), key=lambda item: -len(item[1]["names"])):
        count = len(cluster["names"])
        label = ", ".join(sorted(cluster["stages"]))
        if kind == "driver":
            label += f" ({', '.join(sorted(cluster['masters']))})"
        where = {}
        for x, y in cluster["points"]:
            place = region(placement, x, y)
            where[place] = where.get(place, 0) + 1
        if len(where) == 1:
            regions = f"in the {next(iter(where))}"
        else:
            regions = "in " + " and ".join(f"the {place} ({number})" for place, number in
                                           sorted(where.items(), key=lambda item: -item[1]))
        xs = [x for x, _ in cluster["points"]]
        ys = [y for _, y in cluster["points"]]
        if count == 1:
            extent = f"at ({xs[0]:.1f}, {ys[0]:.1f}) um"
        else:
            extent = f"x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um"
        fences = ""
        if cluster["fences"]:
            names = sorted(cluster["fences"], key=lambda fence: [int(part) if part.isdigit() else part
                                                                  for part in re.split(r"(\d+)", fence)])
            if len(names) == 1:
                fences = f" in fence {names[0]}"
            elif len(names) == 2:
                fences = f" in fences {names[0]} and {names[1]}"
            else:
                fences = f" in fences {names[0]} to {names[-1]}"
        noun = nouns.get(kind, (kind, kind))[0 if count == 1 else 1]
        parts.append(f"{label}: {count} {noun}{fences} {regions}, {extent}")
    return "; ".join(parts + sorted(set(others)))


# the table

def port_list(ports):
    buses = {}
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        base, index = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(base, []).append(index)
    texts = []
    for base, indices in buses.items():
        if indices == [None]:
            texts.append(base)
        else:
            texts.append(f"{base}[{max(indices)}:{min(indices)}]")
    return " ".join(texts)


def slack_text(check):
    if check["slack"] is None:
        return "no timed path", "0", "-", "-"
    path = f"{check['start']} to {check['end']}"
    return f"{check['slack']:.1f}", str(check["endpoints"]), str(check["failing"]), path


def write_table(arguments):
    reports = read_reports(arguments.report)
    sdcs = {}
    for pair in arguments.sdc:
        mode, _, path = pair.partition("=")
        if mode not in MODES or not path:
            raise Unreadable(f"'{pair}' is not MODE=FILE with MODE one of {', '.join(MODES)}")
        sdcs[mode] = read_sdc(path)
    if set(sdcs) != set(MODES):
        raise Unreadable(f"the slice's constraints of every mode are needed ({', '.join(MODES)})")
    if not arguments.run.strip():
        raise Unreadable("the run that made the netlists is not named")
    placement = read_placement(arguments.def_file, arguments.lef)

    groups = reports[SETUP_CORNER, MODES[0]]["groups"]
    for mode in MODES:
        check_constraints_cover(sdcs[mode], mode, groups)
    rows = []
    for name, group in groups.items():
        top_side = describe_top(group["top"], placement)
        for mode in MODES:
            sdc = sdcs[mode]
            budget = group_budget(sdc, mode, name, group)
            if budget is None:
                delays = ("clock", "clock", "-")
            else:
                check_signoff_budgets(arguments.signoff, mode, name, group, budget)
                delays = (f"{budget[0]:.1f}", f"{budget[1]:.1f}", f"{100 * budget[0] / sdc['period']:.0f}%")
            setup = reports[SETUP_CORNER, mode]["groups"][name]["checks"]["setup"]
            hold = reports[HOLD_CORNER, mode]["groups"][name]["checks"]["hold"]
            rows.append([name.replace("_", " "), port_list(group["ports"]), group["direction"], mode,
                         f"{sdc['period']:g}", *delays, top_side, *slack_text(setup), *slack_text(hold)])

    sources = reports[SETUP_CORNER, MODES[0]]
    spefs = sorted({path for _, path in sources["spef"]})
    out = io.StringIO()
    out.write(f"# generated by scripts/{Path(__file__).name} (make port-budgets) from run {arguments.run}: flat "
              f"timing of {' '.join(sources['netlist'] + spefs)}, setup at the {SETUP_CORNER} and hold at the "
              f"{HOLD_CORNER} corner; budgets of {' '.join(pair.partition('=')[2] for pair in arguments.sdc)}\n")
    table = csv.writer(out, lineterminator="\n")
    table.writerow(["group", "slice ports", "direction", "mode", "period ps", "delay max ps", "delay min ps",
                    "share of period", "top side", "setup slack SS ps", "setup endpoints", "setup failing",
                    "worst setup path", "hold slack FF ps", "hold endpoints", "hold failing", "worst hold path"])
    table.writerows(rows)
    Path(arguments.out).write_text(out.getvalue())
    untimed = sorted({row[0] for row in rows if "no timed path" in (row[9], row[13])})
    failing = [f"{row[0]} {row[3]}" for row in rows if row[11] not in ("0", "-") or row[15] not in ("0", "-")]
    print(f"port budgets: {len(rows)} rows written to {arguments.out}; no timed path through "
          f"{', '.join(untimed) or 'none'}; failing: {', '.join(failing) or 'none'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Joins the flat timing through the slice's port groups with the "
                                     "slice's port budgets.")
    parser.add_argument("--run", required=True, help="the run whose netlists were timed")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE, the slice's constraints")
    parser.add_argument("--signoff", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the slice's abstract")
    parser.add_argument("--out", required=True)
    parser.add_argument("report", nargs="+", help="CORNER_MODE=FILE")
    arguments = parser.parse_args()
    try:
        return write_table(arguments)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
