#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MAIN_CLOCK = "clk"


class Unreadable(Exception):
    pass


def read_corner(path):
    data = {"netlist": [], "spef": [], "sinks": {}, "block_pins": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            key = words[0]
            if key in ("design", "corner"):
                data[key] = words[1]
            elif key == "netlist":
                data["netlist"].append(words[1])
            elif key == "spef":
                data["spef"].append((words[1], words[2]))
            elif key == "sink":
                clock, kind, pin, arrival = words[1:5]
                data["sinks"].setdefault(clock, {})[pin] = (kind, float(arrival))
            elif key == "block_pin":
                data["block_pins"][words[1]] = float(words[2])
            elif key in ("cells", "hold_buffers"):
                data[key] = (int(words[1]), float(words[2]))
            elif key == "slvt_cells":
                data[key] = int(words[1])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    for key in ("design", "corner", "cells", "hold_buffers", "slvt_cells"):
        if key not in data:
            raise Unreadable(f"{path}: no {key} line")
    if not data["sinks"].get(MAIN_CLOCK):
        raise Unreadable(f"{path}: no sink of {MAIN_CLOCK}")
    if data["cells"][0] == 0 or data["cells"][1] <= 0:
        raise Unreadable(f"{path}: no cells")
    return data


def read_corners(pairs):
    corners = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if corner not in CORNERS or not path:
            raise Unreadable(f"'{pair}' is not CORNER=FILE with CORNER one of {', '.join(CORNERS)}")
        corners[corner] = read_corner(path)
        if corners[corner]["corner"] != corner:
            raise Unreadable(f"{path} holds the {corners[corner]['corner']} corner, not {corner}")
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        raise Unreadable(f"no data for the {', '.join(missing)} corner")
    pins = {corner: set(data["sinks"][MAIN_CLOCK]) for corner, data in corners.items()}
    if len({frozenset(pin_set) for pin_set in pins.values()}) != 1:
        raise Unreadable("the corners list different sinks of clk")
    return corners


def judge(arguments):
    corners = read_corners(arguments.data)
    results = []

    def target(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    for corner in CORNERS:
        data = corners[corner]
        sinks = data["sinks"][MAIN_CLOCK]
        latest_pin, (latest_kind, latest) = max(sinks.items(), key=lambda item: item[1][1])
        earliest_pin, (earliest_kind, earliest) = min(sinks.items(), key=lambda item: item[1][1])
        target(latest <= arguments.max_insertion,
               f"insertion delay {corner}: {latest:.1f} ps at {latest_pin} ({latest_kind}), "
               f"limit {arguments.max_insertion:g} ps, over {len(sinks)} sinks")
        skew = latest - earliest
        target(skew <= arguments.max_skew,
               f"skew {corner}: {skew:.1f} ps, from {earliest:.1f} ps at {earliest_pin} ({earliest_kind}) "
               f"to {latest:.1f} ps, limit {arguments.max_skew:g} ps")

        block_pins = data["block_pins"]
        if len(block_pins) != arguments.slices:
            target(False, f"slice clock pins {corner}: {len(block_pins)} found, {arguments.slices} expected")
        elif block_pins:
            spread = max(block_pins.values()) - min(block_pins.values())
            listing = ", ".join(f"{pin} {arrival:.1f}" for pin, arrival in sorted(block_pins.items()))
            target(spread <= arguments.max_spread,
                   f"slice clock pin spread {corner}: {spread:.1f} ps ({listing} ps), "
                   f"limit {arguments.max_spread:g} ps")

        for clock, clock_sinks in sorted(data["sinks"].items()):
            if clock == MAIN_CLOCK:
                continue
            arrivals = [arrival for _, arrival in clock_sinks.values()]
            print(f"INFO clock {clock} {corner}: insertion delay {max(arrivals):.1f} ps, "
                  f"skew {max(arrivals) - min(arrivals):.1f} ps, over {len(arrivals)} sinks")

    data = corners["slow"]
    cells, cell_area = data["cells"]
    hold_count, hold_area = data["hold_buffers"]
    share = 100 * hold_area / cell_area
    target(share <= arguments.max_hold_share,
           f"hold buffers: {hold_count} of {hold_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of cells, "
           f"limit {arguments.max_hold_share:g}%")
    slvt = 100 * data["slvt_cells"] / cells
    target(slvt <= arguments.max_slvt_share,
           f"SLVT cells: {data['slvt_cells']} of {cells}, {slvt:.2f}%, limit {arguments.max_slvt_share:g}%")

    failed = results.count(False)
    print(f"clock targets: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def sheet(arguments):
    corners = read_corners(arguments.data)
    slow = corners["slow"]
    rows = [(pin, "slice clock pin") for pin in sorted(slow["block_pins"])]
    rows += [(pin, "SRAM clock pin") for pin, (kind, _) in sorted(slow["sinks"][MAIN_CLOCK].items())
             if kind == "sram"]
    if not any(kind == "SRAM clock pin" for _, kind in rows):
        raise Unreadable("no SRAM clock pin in the data")
    spefs = sorted({path for corner in CORNERS for _, path in corners[corner]["spef"]})
    sources = " ".join(slow["netlist"] + spefs)
    lines = [f"# generated by scripts/{Path(__file__).name} from {sources}", "pin,kind,slow_ps,typical_ps,fast_ps"]
    for pin, kind in rows:
        values = []
        for corner in CORNERS:
            data = corners[corner]
            if kind == "slice clock pin":
                arrival = data["block_pins"].get(pin)
            else:
                arrival = data["sinks"][MAIN_CLOCK].get(pin, (None, None))[1]
            if arrival is None:
                raise Unreadable(f"no {corner} arrival at {pin}")
            values.append(f"{arrival:.1f}")
        lines.append(",".join([pin, kind] + values))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"insertion sheet: {len(rows)} pins written to {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judges the clock targets from the arrivals of each corner, or "
                                     "writes the sheet of insertion delays.")
    commands = parser.add_subparsers(dest="command", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--max-insertion", type=float, required=True, help="ps")
    judging.add_argument("--max-skew", type=float, required=True, help="ps")
    judging.add_argument("--max-spread", type=float, required=True, help="ps")
    judging.add_argument("--max-hold-share", type=float, required=True, help="percent of the cell area")
    judging.add_argument("--max-slvt-share", type=float, required=True, help="percent of the cells")
    judging.add_argument("--slices", type=int, required=True, help="slice instances expected")
    judging.add_argument("data", nargs="+", help="CORNER=FILE")
    judging.set_defaults(run=judge)
    writing = commands.add_parser("sheet")
    writing.add_argument("--out", required=True)
    writing.add_argument("data", nargs="+", help="CORNER=FILE")
    writing.set_defaults(run=sheet)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
