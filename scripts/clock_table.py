#!/usr/bin/env python3
"""Clock table of the integration chapter from the project's clock reports.

Usage: clock_table.py BUILD

Reads BUILD/clock_final_MODE_CORNER.log, as written by 'make clock-final', and prints
the reStructuredText list-table of each clock's sinks, earliest arrival, insertion and
skew: mclk, aclk and rclk in functional mode and sclk in shift mode, at the slow, typical
and fast corners. Exits 1 where a log is missing or lacks a figure.
"""
import pathlib
import re
import sys

CORNERS = (("slow", "ss_100C_1v60"), ("typical", "tt_025C_1v80"), ("fast", "ff_n40C_1v95"))
CLOCKS = (("mclk", "func"), ("aclk", "func"), ("rclk", "func"), ("sclk", "shift"))


def figures(log, clock):
    text = log.read_text()
    block = re.search(rf"^{clock}: (\d+) sinks.*?(?=^\w+: \d+ sinks|\Z)", text, re.M | re.S)
    if not block:
        raise ValueError(f"{log}: no {clock} section")
    body = block.group(0)
    found = {}
    for name in ("insertion", "earliest", "skew"):
        match = re.search(rf"^\s+{name}\s+(\d+\.\d+) ns", body, re.M)
        if not match:
            raise ValueError(f"{log}: no {name} for {clock}")
        found[name] = match.group(1)
    found["sinks"] = f"{int(block.group(1)):,}"
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_table.py BUILD")
    build = pathlib.Path(sys.argv[1])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ("clock", "mode", "corner", "sinks", "earliest (ns)", "insertion (ns)", "skew (ns)")
    lines.append(f"   * - {header[0]}")
    lines += [f"     - {cell}" for cell in header[1:]]
    for clock, mode in CLOCKS:
        for kind, corner in CORNERS:
            log = build / f"clock_final_{mode}_{kind}.log"
            if not log.exists():
                sys.exit(f"FAIL: no {log}")
            try:
                found = figures(log, clock)
            except ValueError as error:
                sys.exit(f"FAIL: {error}")
            lines.append(f"   * - {clock}")
            lines += [f"     - {cell}" for cell in (mode, corner, found["sinks"], found["earliest"],
                                                     found["insertion"], found["skew"])]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
