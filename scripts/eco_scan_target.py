#!/usr/bin/env python3
"""The ECO's netlist with the scan chains of the released layout, for the routed top to take on."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def parse(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, inst, body = match.group(1), name(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[inst] = (master, pins, match.span())
    return text, instances


def bits(expression):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [name(part) for part in expression[1:-1].split(",")]
    return [name(expression)]


def drivers(instances):
    driven = {}
    for inst, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            out = pin in ("Y", "QN", "Q", "GCLK", "H", "L") or (master == "fpb_slice" and pin == "scan_out")
            if not out:
                continue
            nets = bits(net)
            if master == "fpb_slice":
                for index, bit in enumerate(reversed(nets)):
                    driven[bit] = (inst, f"{pin}[{index}]")
            else:
                driven[nets[0]] = (inst, pin)
    return driven


ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def aliases(path):
    return {name(left): name(right) for left, right in ASSIGN.findall(open(path).read())}


def trace(net, instances, driven, ports, alias=None):
    """The flop, port or slice pin behind a net, and the number of inverters on the way."""
    inversions = 0
    for _ in range(200):
        while alias and net in alias:
            net = alias[net]
        if net in ports:
            return ("port", net, inversions)
        if net not in driven:
            raise SystemExit(f"eco_scan_target: no driver for net {net}")
        inst, pin = driven[net]
        master = instances[inst][0]
        if master.startswith("SDFH") and pin == "QN":
            return ("flop", inst, inversions)
        if master == "fpb_slice":
            return ("slice", f"{inst}/{pin}", inversions)
        if BUFFERS.match(master) or INVERTERS.match(master):
            inversions += 1 if INVERTERS.match(master) else 0
            net = name(instances[inst][1]["A"])
            continue
        raise SystemExit(f"eco_scan_target: net {net} is driven by {inst} ({master}), not a buffer, port or flop")
    raise SystemExit(f"eco_scan_target: no end found behind {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released routed top")
    parser.add_argument("--netlist", required=True, help="the ECO's synthesized netlist")
    parser.add_argument("--chains", required=True, help="chain list of the released top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--behind-out", required=True, help="each new flop and the released flop whose clock it takes")
    args = parser.parse_args()

    _, old = parse(args.released)
    old_driven = drivers(old)
    old_ports = set()
    for line in open(args.released):
        match = re.match(r"\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if match:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                old_ports.update(f"{match.group(4)}[{i}]" for i in range(min(high, low), max(high, low) + 1))
            else:
                old_ports.add(match.group(4))

    text, new = parse(args.netlist)

    # scan input and enable of every released flop, by the end behind them
    scan_in = {}
    for inst, (master, pins, _) in old.items():
        if not master.startswith("SDFH"):
            continue
        source = trace(name(pins["SI"]), old, old_driven, old_ports)
        enable = trace(name(pins["SE"]), old, old_driven, old_ports)
        if enable != ("port", "scan_en", 0):
            raise SystemExit(f"eco_scan_target: {inst} takes its scan enable from {enable}")
        if source[2] % 2:
            raise SystemExit(f"eco_scan_target: the scan input of {inst} passes an odd number of inverters")
        scan_in[inst] = (master, source[:2])
    slice_in = {}
    for inst, (master, pins, _) in old.items():
        if master == "fpb_slice":
            for index, bit in enumerate(reversed(bits(pins["scan_in"]))):
                slice_in[(inst, index)] = trace(bit, old, old_driven, old_ports)[:2]
    port_out = {}
    old_alias = aliases(args.released)
    for net in old_alias:
        if net.startswith("scan_out["):
            port_out[net] = trace(net, old, old_driven, old_ports, old_alias)[:2]

    # the chain order of the released top, and where the new flops go
    chains = []
    for line in open(args.chains):
        if line.startswith("chain "):
            _, index, domain, _ = line.split()
            chains.append([int(index), domain, []])
        elif line.startswith("  "):
            chains[-1][2].append(line.strip().replace("\\", ""))
    old_flops = {inst for inst, (master, _, _) in old.items() if master.startswith("SDFH")}
    added = sorted(inst for inst, (master, _, _) in new.items()
                   if master.startswith("DFF") and inst not in old_flops)
    behind = {}
    for inst in added:
        match = re.match(r"(.*)\[(\d+)\](\$.*)$", inst)
        if match:
            sibling = f"{match.group(1)}[{int(match.group(2)) - 1}]{match.group(3)}"
        elif inst.endswith(".refused$_DFF_P_"):
            sibling = inst.replace(".refused$", ".protocol_error$")
        else:
            raise SystemExit(f"eco_scan_target: no chain place for the new flop {inst}")
        if sibling not in old_flops and sibling not in added:
            raise SystemExit(f"eco_scan_target: {inst} would follow {sibling}, which is not a flop")
        behind[inst] = sibling

    # the new flops in their chains, right behind the flops that they are named after
    order = defaultdict(list)
    for inst in added:
        order[behind[inst]].append(inst)
    for chain in chains:
        members = []
        for member in chain[2]:
            members.append(member)
            stack = list(order.get(member, []))
            while stack:
                flop = stack.pop(0)
                members.append(flop)
                stack = list(order.get(flop, [])) + stack
        chain[2] = members
    placed = [member for chain in chains for member in chain[2]]
    missing = [inst for inst in added if inst not in placed]
    if missing:
        raise SystemExit(f"eco_scan_target: new flops in no chain: {missing}")

    # Each member takes its scan input from the one before it. For the released members this must be what the
    # layout traces to, which checks the chain list against the layout.
    def output_net(flop):
        pins = new[flop][1]
        if "QN" not in pins:
            raise SystemExit(f"eco_scan_target: {flop} has no QN in the new netlist")
        return name(pins["QN"])

    source_net = {}
    slice_source = {}
    port_source = {}
    for index, domain, members in chains:
        previous = ("port", f"scan_in[{index}]")
        after_new = False
        for member in members:
            if member.startswith("block "):
                _, inst, pin = member.split()
                key = (inst, int(pin))
                if not after_new and slice_in[key] != previous:
                    raise SystemExit(f"eco_scan_target: {inst} scan_in[{pin}] is fed from {slice_in[key]}, "
                                     f"not from {previous}")
                slice_source[key] = previous
                previous = ("slice", f"{inst}/scan_out[{pin}]")
                after_new = False
                continue
            if member in scan_in and not after_new and scan_in[member][1] != previous:
                raise SystemExit(f"eco_scan_target: {member} is fed from {scan_in[member][1]}, not from {previous}")
            source_net[member] = previous
            after_new = member in added
            previous = ("flop", member)
        bit = f"scan_out[{index}]"
        if not after_new and port_out[bit] != previous:
            raise SystemExit(f"eco_scan_target: {bit} is fed from {port_out[bit]}, not from {previous}")
        port_source[bit] = previous
    for inst in scan_in:
        if inst not in source_net:
            raise SystemExit(f"eco_scan_target: the released flop {inst} is in no chain of the list")
        if inst not in new:
            raise SystemExit(f"eco_scan_target: the released flop {inst} is not in the new netlist")

    def net_of(kind, end):
        if kind == "flop":
            return output_net(end)
        if kind == "port":
            return end
        inst, pin = end.split("/")
        index = int(re.search(r"\[(\d+)\]", pin).group(1))
        return bits(new[inst][1]["scan_out"])[::-1][index]

    edits = []
    for inst, (kind, end) in source_net.items():
        master = scan_in[inst][0] if inst in scan_in else "SDFHx1_ASAP7_75t_R"
        old_master, pins, span = new[inst]
        body = text[span[0]:span[1]]
        body = body.replace(old_master, master, 1)
        body = body.rstrip()[:-2].rstrip() + f",\n    .SE(scan_en),\n    .SI({net_of(kind, end)})\n  );"
        edits.append((span, body))
    for inst, (master, pins, span) in new.items():
        if master == "fpb_slice":
            nets = [net_of(*slice_source[(inst, index)]) for index in range(len(bits(pins["scan_in"])))]
            body = text[span[0]:span[1]]
            connection = "{ " + ", ".join(reversed(nets)) + " }"
            body = re.sub(r"\.scan_in\(\{[^}]*\}\)", f".scan_in({connection})", body)
            edits.append((span, body))
        elif pins.get("Y", "").startswith("scan_out["):
            bit = name(pins["Y"])
            body = text[span[0]:span[1]]
            body = re.sub(r"\.A\([^)]*\)", f".A({net_of(*port_source[bit])})", body)
            edits.append((span, body))

    pieces = []
    last = 0
    for span, body in sorted(edits):
        pieces.append(text[last:span[0]])
        pieces.append(body)
        last = span[1]
    pieces.append(text[last:])
    # Gate and net names of a synthesis run are numbers, which name other gates in the released layout. They take
    # a prefix, so that no gate pairs with a released one by name alone.
    result = re.sub(r"(?<![\w$\\])_(\d+)_(?![\w$])", lambda match: f"eco{match.group(1)}_", "".join(pieces))
    with open(args.out, "w") as out:
        out.write(result)

    with open(args.chains_out, "w") as out:
        out.write("# generated by scripts/eco_scan_target.py: the released chains with the ECO's new flops\n")
        out.write("# Each SDFH stores its SI and drives QN, so a value shifted in arrives inverted once for every flop.\n")
        out.write("# A line 'block INSTANCE CHAIN' stands for that chain of a hardened block.\n")
        for index, domain, members in chains:
            count = len(members)
            out.write(f"chain {index} {domain} {count}\n")
            for member in members:
                out.write(f"  {member}\n" if member.startswith("block ") else f"  {escape(member)}\n")
    with open(args.behind_out, "w") as out:
        for inst in added:
            ancestor = behind[inst]
            while ancestor in behind:
                ancestor = behind[ancestor]
            out.write(f"{inst} {ancestor}\n")
    print(f"eco_scan_target: {len(scan_in)} released flops, {len(added)} new flops: "
          + ", ".join(f"{inst} behind {behind[inst]}" for inst in added))


def escape(inst):
    return re.sub(r"([\[\]])", r"\\\1", inst)


if __name__ == "__main__":
    sys.exit(main())
