#!/usr/bin/env python3
"""Global route log check: no capacity underflow in the router, and no overflow in the first route.

A region adjustment over a routing cell that has no capacity left underflows in the global
router (GRT-0114), and the cell then counts 65,535 tracks. Such a route is planned on tracks
that do not exist. This check fails a log that holds GRT-0114, or a resource table in which a
layer's derated resources exceed its original resources by more than 1%. It also fails a log
whose first congestion report (GRT-0096) shows any overflow, since detailed routing starts only
from a route without overflow. A log without the resource table (global_route -verbose) or
without a congestion report fails too, since then nothing was checked.

Usage: check_groute.py LOG
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    try:
        text = open(path).read()
    except OSError as error:
        print(f"check_groute: cannot read {path}: {error}")
        return 1
    failures = []
    underflows = text.count("GRT-0114")
    if underflows:
        failures.append(f"{underflows} capacity underflow warnings (GRT-0114)")
    rows = re.findall(r"^(M\d+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)%\s*$", text, re.M)
    if not rows:
        failures.append("no routing resource table (global_route -verbose)")
    for layer, _, original, derated, _ in rows:
        original = int(original)
        derated = int(derated)
        if derated > original * 1.01:
            failures.append(f"{layer}: derated resources {derated} exceed the original {original}")
    reports = re.findall(r"GRT-0096\] Final congestion report:.*?^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)\s*$",
                         text, re.M | re.S)
    if not reports:
        failures.append("no congestion report (GRT-0096)")
    else:
        overflow = int(reports[0][2])
        if overflow:
            failures.append(f"the first route overflows {overflow} times")
        later = ", ".join(report[2] for report in reports[1:])
        if later:
            print(f"{path}: overflow in the later routes of the stage: {later}")
    tables = len(re.findall(r"Routing\s+Original\s+Derated", text))
    if failures:
        for failure in failures:
            print(f"FAIL {path}: {failure}")
        return 1
    print(f"PASS {path}: {tables} resource tables, {len(rows)} layer rows, no underflow, no overflow in the first route")
    return 0


if __name__ == "__main__":
    sys.exit(main())
