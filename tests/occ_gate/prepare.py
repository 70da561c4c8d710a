#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys

CONTROLLERS = {"mclk": "u_mclk_occ", "aclk": "u_aclk_occ"}
PHYSICAL = re.compile(r"^\s*sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd)_\w+\s+\S+\s*\(\s*\);\s*$")
ESCAPED = re.compile(r"\\(\S+)\s")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}

# controller flops in the order of the bench's load word, bit 0 first
LOAD_FIELDS = [
    "select_ff$", "gate_ff$", "pulse_ff$", "trigger_seen_ff$",
    "shift_history[0]$", "shift_history[1]$",
    "u_sync.first[0]$", "u_sync.first[1]$", "u_sync.first[2]$", "u_sync.first[3]$",
    "u_sync.q[0]$", "u_sync.q[1]$", "u_sync.q[2]$", "u_sync.q[3]$",
]


def stop(message):
    print(message, file=sys.stderr)
    sys.exit(1)


def plain(name, taken):
    """A simple identifier for an escaped one, unique against every name in the netlist."""
    base = re.sub(r"\W", "_", name)
    if base[0].isdigit():
        base = "n_" + base
    candidate = base
    count = 1
    while candidate in taken:
        candidate = f"{base}_{count}"
        count += 1
    taken.add(candidate)
    return candidate


def read_chains(path):
    chains = collections.defaultdict(dict)
    domains = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["chain", "domain", "position", "instance"]:
            stop(f"{path}: unexpected header {header}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit():
                stop(f"{path}:{number}: unparsed line {line.strip()!r}")
            chain, domain, position, instance = int(fields[0]), fields[1], fields[2], fields[3]
            domains[chain] = domain
            if position.isdigit():
                chains[chain][instance] = int(position)
    return chains, domains


def netlist(args):
    with open(args.netlist) as channel:
        text = channel.read()

    # physical cells have no model behaviour and only slow the simulator down
    lines = text.split("\n")
    kept = [line for line in lines if not PHYSICAL.match(line)]
    text = "\n".join(kept)

    # Icarus reads a dot in an SDF instance name as a hierarchy step, escaped or not,
    # so the copy and its SDF use plain names.
    escaped = sorted(set(ESCAPED.findall(text)))
    taken = set(re.findall(r"(?<![\\\w$])[A-Za-z_][\w$]*", text))
    names = {name: plain(name, taken) for name in escaped}
    text = ESCAPED.sub(lambda found: names[found.group(1)] + " ", text)
    with open(args.copy, "w") as channel:
        channel.write(text)
    with open(args.names, "w") as channel:
        json.dump(names, channel)

    # connectivity of the copy
    cells = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    for kind, instance, body in re.findall(r"^\s*(sky130_\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        cells[instance] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))

    def mapped(name):
        return names.get(name, name)

    def pin_of(instance, pin):
        if instance not in cells or pin not in cells[instance][1]:
            stop(f"{args.netlist}: no pin {pin} on instance {instance}")
        return f"dut.{instance}.{pin}"

    # the first leaf clock gate below each controller, through buffers and pairs of inverters
    def first_leaf(root):
        queue = collections.deque([(cells[root][1]["X"], 0)])
        seen = set()
        while queue:
            net, inversions = queue.popleft()
            for instance, pin in sinks.get(net, []):
                kind = cells[instance][0].split("__")[1]
                if kind.startswith("sdlclkp") and pin == "CLK" and inversions % 2 == 0:
                    return instance
                if re.match(r"(clkbuf|buf|clkdlybuf|clkinv|inv)_", kind) and pin == "A":
                    out = cells[instance][1].get("X") or cells[instance][1].get("Y")
                    if out not in seen:
                        seen.add(out)
                        queue.append((out, inversions + ("inv" in kind)))
        stop(f"no leaf clock gate found below {root}")

    chains, domains = read_chains(args.chains)
    observed = []
    with open(args.probes, "w") as channel:
        for clock, prefix in CONTROLLERS.items():
            root = mapped(f"{prefix}.u_select.u_mux")
            occ = mapped(f"{prefix}.u_occ_select.u_mux")
            hold_or = mapped(f"{prefix}.u_hold_or")
            select_hold = mapped(f"{prefix}.u_select_hold")
            leaf = first_leaf(root)
            upper = clock.upper()
            for macro, instance, pin in [
                ("CORE", root, "X"), ("GATED", root, "A0"), ("SCAN", root, "A1"), ("SELECT", root, "S"),
                ("OCC", occ, "X"), ("OCC_FUNC", occ, "A0"), ("OCC_SCAN", occ, "A1"), ("OCC_SELECT", occ, "S"),
                ("HOLD_FUNC", hold_or, "A"), ("HOLD_CLEAR", hold_or, "B"), ("HOLD_TAIL", hold_or, "C"),
                ("SELECT_Q", select_hold, "Q"), ("LEAF", leaf, "CLK"),
            ]:
                channel.write(f"`define {upper}_{macro} {pin_of(instance, pin)}\n")
            inverse = {value: key for key, value in names.items()}
            observed += [f"{inverse.get(root, root)}/X", f"{inverse.get(leaf, leaf)}/CLK"]

            # chain and positions of the controller's flops
            found = [chain for chain in chains if any(name.startswith(prefix + ".") for name in chains[chain])]
            if len(found) != 1:
                stop(f"{args.chains}: {prefix} flops on chains {found}, expected one")
            chain = found[0]
            if domains[chain] != clock:
                stop(f"{args.chains}: chain {chain} of {prefix} is in domain {domains[chain]}")
            positions = []
            for field in LOAD_FIELDS:
                match = [position for name, position in chains[chain].items() if name.startswith(f"{prefix}.{field}")]
                if len(match) != 1:
                    stop(f"{args.chains}: {prefix}.{field} found {len(match)} times on chain {chain}")
                positions.append(match[0])
            channel.write(f"localparam int {upper}_CHAIN = {chain};\n")
            packed = ", ".join(f"8'd{position}" for position in reversed(positions))
            channel.write(f"localparam logic [{8 * len(positions) - 1}:0] {upper}_POSITIONS = {{{packed}}};\n")
            print(f"{prefix}: chain {chain}, flops at positions {min(positions)} to {max(positions)}, "
                  f"leaf gate {inverse.get(leaf, leaf)}")
    with open(args.observed, "w") as channel:
        channel.write("\n".join(observed) + "\n")
    print(f"netlist copy: {len(lines) - len(kept)} physical cells left out, {len(names)} names made plain")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sdf(args):
    with open(args.names) as channel:
        names = json.load(channel)
    with open(args.cone) as channel:
        cone = {unescape(line.strip()) for line in channel if line.strip()}
    if not cone:
        stop(f"{args.cone}: empty")

    def mapped_pin(text):
        full = unescape(text)
        instance, _, pin = full.rpartition("/")
        if not instance:
            return None, full
        return instance, f"{names.get(instance, instance)}/{pin}"

    counts = collections.Counter()
    kept = []
    with open(args.full) as channel:
        lines = channel.read().split("\n")

    # header, then the top cell's interconnects, then one block per cell
    index = 0
    # The operating conditions carry no typical value, which Icarus reports as an error.
    while index < len(lines) and lines[index].strip() != "(CELL":
        if not re.match(r"\s*\((VOLTAGE|PROCESS|TEMPERATURE) ", lines[index]):
            kept.append(lines[index])
        index += 1
    cell = []
    for line in lines[index:] + [" (CELL"]:
        if line.strip() == "(CELL" and cell:
            block = "\n".join(cell)
            found = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
            instance = unescape(found.group(1).strip()) if found else ""
            if not instance:
                counts["top cells"] += 1
                out = []
                for entry in cell:
                    wire = re.match(r"(\s*)\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)$", entry)
                    if not wire:
                        out.append(entry)
                        continue
                    counts["interconnects"] += 1
                    _, source = mapped_pin(wire.group(2))
                    target_instance, target = mapped_pin(wire.group(3))
                    if target_instance in cone:
                        counts["interconnects kept"] += 1
                        out.append(f"{wire.group(1)}(INTERCONNECT {source} {target} {wire.group(4)}")
                kept += out
            else:
                counts["cells"] += 1
                if instance in cone:
                    counts["cells kept"] += 1
                    kept.append(block.replace(found.group(0), f"(INSTANCE {names.get(instance, instance)})"))
            cell = []
        cell.append(line)
    if kept and kept[-1].strip() != ")":
        kept.append(")")
    with open(args.out, "w") as channel:
        channel.write("\n".join(kept) + "\n")
    if counts["cells kept"] == 0 or counts["interconnects kept"] == 0:
        stop(f"{args.full}: nothing of the cone found")
    missing = len(cone) - counts["cells kept"]
    print(f"sdf {args.full}: {counts['cells']} cells and {counts['interconnects']} interconnects, "
          f"{counts['cells kept']} cells and {counts['interconnects kept']} interconnects of the cone kept, "
          f"{missing} cone cells without an entry")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("netlist")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--copy", required=True)
    step.add_argument("--names", required=True)
    step.add_argument("--probes", required=True)
    step.add_argument("--observed", required=True)
    step = commands.add_parser("sdf")
    step.add_argument("--full", required=True)
    step.add_argument("--names", required=True)
    step.add_argument("--cone", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    netlist(args) if args.command == "netlist" else sdf(args)


if __name__ == "__main__":
    main()
