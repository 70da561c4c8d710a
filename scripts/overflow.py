#!/usr/bin/env python3
"""Refuse detailed routing after a global route that overflows.

Reads the last overflow table of a global-route log (OpenROAD's 'Total' line of the
congestion report) and exits 1 where the total overflow exceeds the allowance (the second
argument, 0 by default), or where no table is found.
"""
import re
import sys

text = open(sys.argv[1]).read()
totals = re.findall(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
if not totals:
    sys.exit(f"FAIL: no overflow table in {sys.argv[1]}")
overflow = int(totals[-1][5])
allowed = int(sys.argv[2]) if len(sys.argv) > 2 else 0
if overflow > allowed:
    sys.exit(f"FAIL: global route overflows by {overflow} in {sys.argv[1]}, {allowed} allowed")
print(f"global route: overflow {overflow}, {allowed} allowed ({sys.argv[1]})")
