#!/usr/bin/env python3
"""Run one of the project's checks and fail on its MISS unless signoff/pending lists it."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING = ROOT / "signoff" / "pending"


def key(check, revision):
    return f"{check}-b" if revision == "B" else check


def own_rows(path):
    """Keys and reasons of the project's rows. A key with a colon belongs to the signoff command."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2 and ":" not in words[0]:
            rows[words[0]] = words[1].strip()
    return rows


def shown(path):
    path = Path(path).absolute()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def verdict(output):
    """The last word of the last line that ends in PASS, MISS or FAIL."""
    lines = re.findall(r"^.*\b(?:PASS|MISS|FAIL)\s*$", output, re.M)
    return lines[-1].split()[-1] if lines else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default=str(PENDING))
    parser.add_argument("--revision", choices=["A", "B"], default="A")
    parser.add_argument("check", help="the check's name, which is revision A's key")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    if not arguments.command:
        parser.error("no command to run")

    # The check's own output passes through, and its verdict line is read afterwards
    name = key(arguments.check, arguments.revision)
    try:
        process = subprocess.Popen(arguments.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
    except OSError as error:
        print(f"pending: {name} could not run ({error})")
        return 2
    output = []
    for line in process.stdout:
        print(line, end="", flush=True)
        output.append(line)
    status = process.wait()
    found = verdict("".join(output))

    if found == "PASS" and status == 0:
        return 0
    if found != "MISS" or status not in (0, 1):
        print(f"pending: {name} could not run (status {status}, verdict {found or 'none'})")
        return 2
    try:
        rows = own_rows(arguments.pending)
    except OSError as error:
        print(f"pending: cannot read the pending list ({error})")
        return 2
    if name in rows:
        print(f"pending: the MISS is listed in {shown(arguments.pending)} under {name}")
        return 0
    print(f"pending: the MISS has no row in {shown(arguments.pending)} under {name}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
