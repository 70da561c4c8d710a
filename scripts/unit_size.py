#!/usr/bin/env python3
# usage: python3 scripts/unit_size.py BUILD, after make synth BUILD=BUILD
# Prints the specification's table of cells and area per unit. flow/synth.tcl is run up to
# its flatten step under BUILD/units, so every unit is mapped as in the flow, and the flat
# netlist BUILD/synth.v is counted by the unit prefix of its cell names beside it.

import json
import os
import re
import subprocess
import sys
from collections import Counter

FLATTEN_MARK = "# unit names on every cell and net, then one flat module"
TOP = "iecc"
# modules whose children get rows of their own
EXPANDED = {"iecc", "request_queue", "decoder"}
MACRO = re.compile(r"sky130_sram_")
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?df|dl[xr]|s?dlclkp)")


def fail(message):
    print(f"unit_size: {message}", file=sys.stderr)
    sys.exit(1)


def base(module):
    return module.lstrip("\\").split("$")[0]


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as lib:
            for line in lib:
                found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    name = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and name and name not in areas:
                    areas[name] = float(found.group(1))
    return areas


def hierarchical_synthesis(build, env):
    units = os.path.join(build, "units")
    os.makedirs(units, exist_ok=True)

    # the flow's recipe, cut where it flattens
    with open("flow/synth.tcl") as flow:
        text = flow.read()
    if FLATTEN_MARK not in text:
        fail(f"flow/synth.tcl has no line '{FLATTEN_MARK}'")
    script = text.split(FLATTEN_MARK)[0] + f"""
set stat_args {{}}
foreach lib [concat $slow_lib $sram_libs] {{ lappend stat_args -liberty $lib }}
tee -q -o $build/units.json stat -json -top {TOP} {{*}}$stat_args
select {" ".join(name + "*" for name in sorted(EXPANDED))}
write_json -selected $build/expanded.json
"""
    script_path = os.path.join(units, "synth_units.tcl")
    with open(script_path, "w") as out:
        out.write(script)

    with open(os.path.join(units, "synth_units.log"), "w") as log:
        subprocess.run(["yosys", "-c", script_path], env=dict(env, BUILD=units), stdout=log,
                       stderr=subprocess.STDOUT, check=True)
    with open(os.path.join(units, "units.json")) as stat, \
            open(os.path.join(units, "expanded.json")) as expanded:
        return json.load(stat), json.load(expanded)["modules"]


def flat_cells(build):
    path = os.path.join(build, "synth.v")
    if not os.path.isfile(path):
        fail(f"no {path}; run make synth BUILD={build} first")
    cells = []
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s+(sky130_\w+)\s+\\?(\S+)\s+\($", line)
            if found:
                cells.append((found.group(1), found.group(2)))
    if not cells:
        fail(f"no cells in {path}")
    return cells


def main():
    if len(sys.argv) != 2:
        fail("usage: unit_size.py BUILD")
    build = sys.argv[1]
    platform = os.path.join(build, "platform")

    with open("design.json") as design:
        sources = json.load(design)["files"]
    env = dict(os.environ, SOURCES=" ".join(sources), PARAMS=os.environ.get("PARAMS", ""),
               CLOCK_PS="12000", PLATFORM=platform)
    netlist = flat_cells(build)
    stat, expanded = hierarchical_synthesis(build, env)
    modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}

    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    libs = [os.path.join(kit, "sky130_fd_sc_hd__ss_100C_1v60.lib")]
    libs += [os.path.join(platform, name) for name in sorted(os.listdir(platform))
             if name.endswith("_TT_1p8V_25C.lib")]
    areas = liberty_areas(libs)

    def leaves(module):
        total = Counter()
        for kind, count in modules[module]["num_cells_by_type"].items():
            if kind.lstrip("\\") in modules:
                for leaf, number in leaves(kind.lstrip("\\")).items():
                    total[leaf] += number * count
            else:
                total[kind] += count
        return total

    # rows: each child of an expanded module with everything below it
    rows = {}
    instances = Counter()
    prefixes = {}

    def add(label, counter):
        rows.setdefault(label, Counter()).update(counter)

    def walk(module, path):
        own = Counter({kind: count for kind, count in modules[module]["num_cells_by_type"].items()
                       if kind.lstrip("\\") not in modules})
        label = "top level" if base(module) == TOP else f"``{base(module)}`` own logic"
        add(label, own)
        prefixes[path] = label
        for name, cell in expanded[module]["cells"].items():
            kind = cell["type"].lstrip("\\")
            if kind not in modules:
                continue
            if base(kind) in EXPANDED:
                walk(kind, f"{path}{name}.")
            else:
                label = f"``{base(kind)}``"
                add(label, leaves(kind))
                instances[label] += 1
                prefixes[f"{path}{name}."] = label

    walk(next(name for name in modules if base(name) == TOP), "")

    # macros apart from the wrappers that hold them
    macros = Counter()
    for counter in rows.values():
        for kind in [kind for kind in counter if MACRO.match(kind)]:
            macros[kind] += counter.pop(kind)

    # flat cells by the longest unit prefix of their names
    flat = Counter()
    flat_types = Counter()
    flat_macros = 0
    for kind, name in netlist:
        if MACRO.match(kind):
            flat_macros += 1
            continue
        flat_types[kind] += 1
        path = max((prefix for prefix in prefixes if name.startswith(prefix)), key=len)
        flat[prefixes[path]] += 1

    def size(counter):
        missing = sorted(kind for kind in counter if kind not in areas)
        if missing:
            fail(f"no area for {', '.join(missing)}")
        return (sum(counter.values()),
                sum(areas[kind] * number for kind, number in counter.items()),
                sum(number for kind, number in counter.items() if SEQUENTIAL.match(kind)))

    table = []
    for label, counter in rows.items():
        cells, area, sequential = size(counter)
        if cells == 0 and flat[label] == 0:
            continue
        shown = label + (f" ({instances[label]})" if instances[label] > 1 else "")
        table.append((shown, cells, area, sequential, flat[label]))
    # largest first, the top level last
    table.sort(key=lambda row: (row[0] == "top level", -row[1]))

    totals = [sum(row[column] for row in table) for column in range(1, 5)]
    macro_cells, macro_area, _ = size(macros)
    design = stat["design"]
    if totals[0] + macro_cells != design["num_cells"]:
        fail(f"rows add to {totals[0] + macro_cells} cells, the hierarchy has {design['num_cells']}")
    if abs(totals[1] + macro_area - design["area"]) > 1.0:
        fail(f"rows add to {totals[1] + macro_area:.1f} um2, the hierarchy has {design['area']:.1f}")
    if flat_macros != macro_cells:
        fail(f"{flat_macros} macros in the flat netlist, {macro_cells} in the hierarchy")

    def row(cells):
        print("   * - " + "\n     - ".join(cells))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    row(["unit", "cells", "area (um2)", "flip-flops, latches and clock gates", "cells in the flat netlist"])
    for shown, cells, area, sequential, flat_count in table:
        row([shown, f"{cells:,}", f"{area:,.0f}", f"{sequential:,}", f"{flat_count:,}"])
    row(["standard cells", f"{totals[0]:,}", f"{totals[1]:,.0f}", f"{totals[2]:,}", f"{totals[3]:,}"])
    row([f"SRAM macros ({macro_cells})", f"{macro_cells:,}", f"{macro_area:,.0f}", "0", f"{flat_macros:,}"])
    flat_area = size(flat_types)[1]
    print()
    print(f"flat: {totals[3]:,} standard cells, {flat_area:,.0f} um2")
    print(f"flat minus kept hierarchy: {totals[3] - totals[0]:+,} standard cells "
          f"({(totals[3] - totals[0]) / totals[0]:+.1%}), {flat_area - totals[1]:+,.0f} um2 "
          f"({(flat_area - totals[1]) / totals[1]:+.1%})")


if __name__ == "__main__":
    main()
