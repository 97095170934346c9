#!/usr/bin/env python3
"""Four-state simulation of the RTL top in Icarus: no control output may be unknown after reset."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODEL = ROOT / "models" / "fakeregfile_128x64.sv"
CLOCK_GATE_MODEL = ROOT / "models" / "ICGx1_ASAP7_75t_R.v"
BENCH = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"


def unknown_sram(path):
    """The SRAM model without its random power-up contents, so that its rows read as X until written."""
    text = SRAM_MODEL.read_text()
    text, count = re.subn(r"^(\s*//[^\n]*\n)?\s*initial begin\n.*?\n  end\n", "", text, flags=re.M | re.S)
    if count != 1 or "$urandom" in text:
        raise SystemExit(f"xcheck: cannot take the power-up contents out of {SRAM_MODEL}")
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "xcheck"))
    parser.add_argument("--case", help="extra top module of a bad case that must make the check fail")
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.out) / ("case" if arguments.case else "rtl")
    work.mkdir(parents=True, exist_ok=True)

    # Package first, then the rest of the RTL
    rtl = sorted((ROOT / "rtl").glob("*.sv"), key=lambda path: (path.name != "rob_pkg.sv", path.name))
    sources = rtl + [unknown_sram(work / "fakeregfile_128x64.sv"), CLOCK_GATE_MODEL, BENCH]
    roots = ["-s", "xcheck_tb"]
    if arguments.case:
        sources.append(Path(arguments.case).resolve())
        roots += ["-s", "xcheck_case"]

    image = work / "xcheck.vvp"
    compile_log = work / "compile.log"
    try:
        with open(compile_log, "w") as handle:
            compiled = subprocess.run(["iverilog", "-g2012", "-o", str(image), *roots, *map(str, sources)],
                                      stdout=handle, stderr=subprocess.STDOUT)
    except FileNotFoundError:
        print("xcheck: FAIL, iverilog is not installed")
        return 1
    if compiled.returncode != 0:
        print(compile_log.read_text()[-3000:])
        print(f"xcheck: FAIL, iverilog stopped ({compile_log})")
        return 1

    simulate_log = work / "simulate.log"
    with open(simulate_log, "w") as handle:
        simulated = subprocess.run(["vvp", "-n", str(image)], stdout=handle, stderr=subprocess.STDOUT)
    output = simulate_log.read_text()
    samples = {}
    for name, cycle in re.findall(r"^xcheck: unknown (\w+) = \S+ at cycle (\d+)", output, re.M):
        samples.setdefault(name, []).append(int(cycle))
    for line in output.splitlines():
        if line.startswith("xcheck:") and not line.startswith("xcheck: unknown"):
            print(line)
    if samples:
        print(f"  {'output':<12} {'samples':>7} {'first':>6} {'last':>6}   (cycles counted from the first edge)")
        for name, cycles in sorted(samples.items(), key=lambda item: min(item[1])):
            print(f"  {name:<12} {len(cycles):>7} {min(cycles):>6} {max(cycles):>6}")

    summary = re.search(r"^xcheck: (\d+) unknown samples in (\d+) cycles checked, (\d+) other failures", output, re.M)
    if simulated.returncode != 0 or not summary:
        print(f"xcheck: FAIL, the simulation did not finish ({simulate_log})")
        return 1
    unknown, checked, failures = map(int, summary.groups())
    passed = unknown == 0 and failures == 0 and checked >= 200 and "left at cycle" in output
    print(f"xcheck: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
