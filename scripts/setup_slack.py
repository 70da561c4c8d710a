#!/usr/bin/env python3
"""Worst setup slack of each clock in each mode and corner, from sign-off's path reports.

Usage: setup_slack.py SIGNOFF_OUT [--csv FILE]

Reads SIGNOFF_OUT/timing/MODE/CORNER/setup.rpt for every mode and corner that sign-off
timed. Sign-off's own figure is clipped at zero by the controllers' latches, which borrow
time and end at 0.000. Here each clock's path group gives two figures: the worst slack over
every path, and the worst over paths that end at a flip-flop or macro, with latch ends and
the time they borrow set aside. Exits 1 where a report is missing, holds no path, or a
path has no slack.
"""
import argparse
import pathlib
import re
import sys

CLOCKS = ("mclk", "aclk", "rclk", "sclk")


def paths(report):
    """(group, endpoint kind, slack) of each path in an OpenSTA report."""
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        kind = re.search(r"^Endpoint: \S+\s*\n?\s*\(([^)]*)\)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (group and kind and slack):
            raise ValueError(f"{report}: a path without group, endpoint or slack")
        found.append((group.group(1).strip(), kind.group(1), float(slack.group(1))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--csv")
    args = parser.parse_args()

    timing = pathlib.Path(args.out) / "timing"
    reports = sorted(timing.glob("*/*/setup.rpt"))
    if not reports:
        sys.exit(f"FAIL: no setup reports under {timing}")
    rows = []
    for report in reports:
        mode, corner = report.parts[-3], report.parts[-2]
        try:
            found = paths(report)
        except ValueError as error:
            sys.exit(f"FAIL: {error}")
        if not found:
            sys.exit(f"FAIL: {report} holds no path")
        for clock in CLOCKS:
            mine = [(kind, slack) for group, kind, slack in found if group == clock]
            if not mine:
                continue
            worst = min(slack for _, slack in mine)
            registers = [slack for kind, slack in mine if "latch" not in kind]
            rows.append((mode, corner, clock, worst, min(registers) if registers else None))

    lines = ["mode,corner,clock,worst_ns,worst_to_registers_ns"]
    for mode, corner, clock, worst, registers in rows:
        registers = "" if registers is None else f"{registers:.3f}"
        lines.append(f"{mode},{corner},{clock},{worst:.3f},{registers}")
    print("\n".join(lines))
    if args.csv:
        pathlib.Path(args.csv).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
