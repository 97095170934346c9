#!/usr/bin/env python3
"""Static drop at the top's own cells, read from the voltage files of the sign-off IR run."""

import argparse
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The sign-off IR run loads each partition's power at one node in its middle, so the
# partitions' rows are reported apart and judged at their own level.
PARTITIONS = re.compile(r"^u_(bank[0-3]|release)$")


def supply_volts(log):
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(errors="replace"), re.M)
    if not match:
        raise ValueError(f"{log} gives no supply voltage")
    return float(match.group(1))


def worst(path, supply, ground):
    cells = None
    partitions = None
    count = 0
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames is None or not {"Instance", "Voltage"} <= set(rows.fieldnames):
            raise ValueError(f"{path} has no Instance and Voltage columns")
        for row in rows:
            drop = float(row["Voltage"]) if ground else supply - float(row["Voltage"])
            entry = (100.0 * drop / supply, row["Instance"])
            if PARTITIONS.match(row["Instance"]):
                partitions = max(partitions, entry) if partitions else entry
            else:
                cells = max(cells, entry) if cells else entry
            count += 1
    if cells is None:
        raise ValueError(f"{path} lists no cell")
    return cells, partitions, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", default=str(ROOT / "build" / "signoff" / "rob" / "ir"),
                        help="folder with VDD.voltage.csv, VSS.voltage.csv and VDD.log")
    parser.add_argument("--limit", type=float, default=1.5, help="drop limit in percent of the supply")
    arguments = parser.parse_args()

    folder = Path(arguments.ir)
    try:
        supply = supply_volts(folder / "VDD.log")
        results = {net: worst(folder / f"{net}.voltage.csv", supply, net == "VSS") for net in ("VDD", "VSS")}
    except (OSError, ValueError) as error:
        print(f"ir-cells: cannot read the IR run: {error} FAIL")
        return 2

    missed = False
    for net, ((drop, instance), partitions, count) in results.items():
        line = f"{net}: worst drop at a cell {drop:.2f}% at {instance} over {count} nodes"
        if partitions:
            line += f"; partition load nodes up to {partitions[0]:.2f}% ({partitions[1]})"
        print(line)
        if drop > arguments.limit:
            print(f"MISS: {net} drop {drop:.2f}% at {instance}, above {arguments.limit}%")
            missed = True
    figure = ", ".join(f"{net} {results[net][0][0]:.2f}%" for net in results)
    print(f"ir-cells: worst cell drop {figure} (at most {arguments.limit}%) {'MISS' if missed else 'PASS'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
