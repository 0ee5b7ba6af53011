#!/usr/bin/env python3
"""Bad inputs for the top floorplan check: each probe changes one thing in a copy of the placed top's DEF that the
plain channel's rule forbids, and the check must fail on it with the fault named. The probes pass only if the check
fails on every one of them, and the check passes on the DEF as it is."""
import argparse
import os
import re
import subprocess
import sys

from check_floorplan import read_def, read_lefs
from check_top_floorplan import component_box

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+.*)$")


def move(text, names, place=None, shift=None):
    """Moves the named components to PLACE, or by SHIFT, in a copy of the DEF's text."""
    lines = text.split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS"))
    done = set()
    for i in range(start, len(lines)):
        if lines[i].startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(lines[i])
        if match and match.group(2).replace("\\", "") in names:
            x, y = int(match.group(4)), int(match.group(5))
            x, y = place if place else (x + shift[0], y + shift[1])
            lines[i] = "%s%d %d%s" % (match.group(1), x, y, match.group(6))
            done.add(match.group(2).replace("\\", ""))
    if done != set(names):
        sys.exit("probe: components %s not found" % sorted(set(names) - done))
    return "\n".join(lines)


def remove(text, name):
    lines = [line for line in text.split("\n")
             if not (COMPONENT.match(line) and COMPONENT.match(line).group(2).replace("\\", "") == name)]
    count = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS"))
    total = int(lines[count].split()[1])
    lines[count] = "COMPONENTS %d ;" % (total - 1)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    text = open(arguments.def_file).read()
    design = read_def(arguments.def_file)
    masters = read_lefs(arguments.lef)
    units = design["units"]
    components = design["components"]
    boxes = {name: component_box(components[name], masters, units) for name in ("u_slice0", "u_slice1")}
    centre = ((boxes["u_slice0"][2] + boxes["u_slice1"][0]) // 2 - 1000, (boxes["u_slice0"][1] + boxes["u_slice0"][3]) // 2)

    def first(pattern):
        return next(name for name, component in sorted(components.items())
                    if re.match(pattern, component["master"]) and not name.startswith("channel_"))

    register = first(r"SDFH")
    logic = first(r"(NAND|NOR|AO|OA)\w*_ASAP7")
    inverter = first(r"INV\w*_ASAP7")
    # each channel row has a tap at both ends: the probe takes both of one row's
    tap = next(name for name in sorted(components) if name.startswith("TAP_CHANNEL_"))[:-1]
    probes = [
        ("register", move(text, [register], place=centre), "%s (%s) stands in the channel"
         % (register, components[register]["master"])),
        ("logic", move(text, [logic], place=centre), "%s (%s) stands in the channel"
         % (logic, components[logic]["master"])),
        ("inverter", move(text, [inverter], place=centre), "%s (%s) stands in the channel"
         % (inverter, components[inverter]["master"])),
        ("wide", move(text, ["u_slice1", "u_slice3"], shift=(1080, 0)), "the channel is 13.0"),
        ("tap", remove(remove(text, tap + "W"), tap + "E"), "rows have no tap"),
    ]

    def check(path):
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_top_floorplan.py"),
                                 "--def", path, "--config", arguments.config, "--lef", *arguments.lef],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    failures = 0
    code, output = check(arguments.def_file)
    if code != 0:
        print("probe as-is: the check fails on the DEF as it is, so the probes show nothing")
        print(output)
        return 1
    print("probe as-is: the check passes")
    for name, probe_text, expected in probes:
        path = os.path.join(arguments.out, "%s.def" % name)
        with open(path, "w") as handle:
            handle.write(probe_text)
        code, output = check(path)
        faults = [line for line in output.splitlines() if line.startswith("FAULT")]
        with open(os.path.join(arguments.out, "%s.txt" % name), "w") as handle:
            handle.write(output)
        if code != 0 and any(expected in line for line in faults):
            print("probe %s: the check fails as it should: %s" % (name, next(line for line in faults
                                                                              if expected in line)))
        else:
            failures += 1
            print("probe %s: MISSED, exit %d, no fault with '%s'" % (name, code, expected))
        os.remove(path)
    print("floorplan probes: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
