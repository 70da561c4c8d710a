#!/usr/bin/env python3

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAMS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]
CHAINS = 16


def result(passed, failed):
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


def stop(message):
    print(message, file=sys.stderr)
    result(0, 1)


def run(command, log, timeout):
    with open(log, "w") as channel:
        try:
            done = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} timed out after {timeout} s, see {log}")
    if done.returncode != 0:
        with open(log) as channel:
            sys.stderr.write("".join(channel.readlines()[-20:]))
        stop(f"{command[0]} ended with status {done.returncode}, see {log}")


def read_chains(path):
    """Flops of each chain in order from the scan input, and each chain's domain."""
    chains = {}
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
            if domains.setdefault(chain, domain) != domain:
                stop(f"{path}:{number}: chain {chain} changes domain")
            flops = chains.setdefault(chain, [])
            if position == "lockup":
                continue
            if not position.isdigit() or int(position) != len(flops):
                stop(f"{path}:{number}: position {position} out of order")
            flops.append(instance)
    if sorted(chains) != list(range(CHAINS)):
        stop(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains, domains


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the stitched netlist")
    parser.add_argument("--build", default="build/iecc")
    parser.add_argument("--chains", help="chain file, by default the build's scan_chains.tsv")
    parser.add_argument("--stage", default="placed", help="database of the build to simulate")
    args = parser.parse_args()

    build = os.path.join(ROOT, args.build)
    chain_file = args.chains or os.path.join(build, "scan_chains.tsv")
    database = os.path.join(build, f"{args.stage}.odb")
    cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    bench = os.path.join(ROOT, "tests/scan/tb_scan_shift.sv")
    models = [os.path.join(ROOT, "tb/models", f"{macro}.v") for macro in SRAMS]
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")
    for path in [database, chain_file, bench, os.path.join(cells, "primitives.v"),
                 os.path.join(cells, "sky130_fd_sc_hd.v")] + models:
        if not os.path.isfile(path):
            stop(f"missing {path}")

    work = os.path.join(build, "scan_sim")
    os.makedirs(work, exist_ok=True)

    # netlist of the database
    netlist = os.path.join(work, f"{args.stage}.v")
    script = os.path.join(work, "write_netlist.tcl")
    # Verilog keeps nets and instances in one name space, so a net named like a cell (the
    # leaf clock nets) is renamed in this copy.
    with open(script, "w") as channel:
        channel.write(f"""read_db {database}
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {{
    if {{[$block findInst [$net getName]] ne "NULL"}} {{
        $net rename [$net getName]_net
        incr renamed
    }}
}}
puts "nets renamed apart from cells: $renamed"
write_verilog {netlist}
""")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-exit", script], os.path.join(work, "write_netlist.log"), 600)

    # every scan flop of the netlist on exactly one chain
    chains, domains = read_chains(chain_file)
    scan_flops = set()
    with open(netlist) as channel:
        for line in channel:
            found = re.match(r"\s*sky130_fd_sc_hd__sdf\w+\s+\\?(\S+)\s*\(", line)
            if found:
                scan_flops.add(found.group(1))
    if not scan_flops:
        stop(f"no scan flop in {netlist}")
    listed = [flop for chain in range(CHAINS) for flop in chains[chain]]
    twice = {flop for flop, count in collections.Counter(listed).items() if count > 1}
    missing = scan_flops - set(listed)
    unknown = set(listed) - scan_flops
    for flop in sorted(missing)[:10]:
        print(f"FAIL {flop} is on no chain")
    for flop in sorted(unknown)[:10]:
        print(f"FAIL {flop} of the chain file is not a scan flop of the netlist")
    for flop in sorted(twice)[:10]:
        print(f"FAIL {flop} is listed twice")
    structure_failed = len(missing) + len(unknown) + len(twice)

    # probes for the bench
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    probes = [(chain, position, flop) for chain in range(CHAINS) for position, flop in enumerate(chains[chain])
              if flop in scan_flops]
    with open(os.path.join(work, "scan_probes.svh"), "w") as channel:
        channel.write(f"localparam int CHAINS = {CHAINS};\n")
        channel.write(f"localparam int FLOPS = {len(probes)};\n")
        channel.write(f"localparam int LONGEST = {max(lengths)};\n")
        channel.write(f"localparam int SHORTEST = {min(lengths)};\n")
        channel.write("int chain_length [CHAINS];\nint flop_chain [FLOPS];\nint flop_position [FLOPS];\n")
        channel.write("string flop_name [FLOPS];\nwire [FLOPS-1:0] flop_q;\n\ninitial begin\n")
        for chain, length in enumerate(lengths):
            channel.write(f"  chain_length[{chain}] = {length};\n")
        for index, (chain, position, flop) in enumerate(probes):
            channel.write(f"  flop_chain[{index}] = {chain};\n  flop_position[{index}] = {position};\n")
            channel.write(f"  flop_name[{index}] = \"{flop}\";\n")
        channel.write("end\n\n")
        for index, (chain, position, flop) in enumerate(probes):
            channel.write(f"assign flop_q[{index}] = dut.\\{flop} .Q;\n")

    for chain in range(CHAINS):
        print(f"chain {chain}: {domains[chain]}, {lengths[chain]} flops")

    # Icarus with the kit's functional models, one time unit for each flop and latch
    image = os.path.join(work, "tb_scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "tb_scan_shift", "-I", work,
               "-o", image, bench, netlist] + models
    command += ["-l", os.path.join(cells, "primitives.v"), "-l", os.path.join(cells, "sky130_fd_sc_hd.v")]
    run(command, os.path.join(work, "compile.log"), 1800)
    log = os.path.join(work, "sim.log")
    run(["vvp", "-n", image], log, 3600)

    with open(log) as channel:
        lines = channel.read().splitlines()
    for line in lines:
        if line.startswith("FAIL") or line.startswith("chain"):
            print(line)
    counts = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in lines]
    counts = [found for found in counts if found]
    if not counts:
        stop(f"no result line in {log}")
    passed, failed = int(counts[-1].group(1)), int(counts[-1].group(2))
    result(passed, failed + structure_failed)


if __name__ == "__main__":
    main()
