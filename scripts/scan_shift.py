#!/usr/bin/env python3
"""Scan shift simulation of the placed, clock tree or final netlists against the chain lists written at stitching."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["rob_bank", "rob_release", "rob"]
PARTITIONS = {"rob": ["rob_bank", "rob_release"]}
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
OWN_MODELS = {"ICGx1_ASAP7_75t_R": ROOT / "models" / "ICGx1_ASAP7_75t_R.v"}
SRAM_MODEL = ROOT / "models" / "fakeregfile_128x64.sv"
CLOCK_TO_Q = "0.02"
TAIL = 64
PROBES = 32
DATABASES = {"place": "5_place.odb", "cts": "6_cts.odb", "final": "final.odb"}


class CheckError(Exception):
    pass


def run(command, log):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} failed ({log}):\n    " + "\n    ".join(lines))


def write_netlist(level, build, work, stage):
    """A copy of the level's netlist, since a bad case edits it. The final one is written from its database if absent."""
    netlist = work / f"{level}.v"
    final = build / level / "final.v"
    if stage == "final" and final.is_file():
        shutil.copyfile(final, netlist)
    else:
        database = build / level / DATABASES[stage]
        if not database.is_file():
            raise CheckError(f"{level}: no {stage} database {database}")
        script = work / f"{level}_netlist.tcl"
        script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
        run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", str(script)], work / f"{level}_netlist.log")
    if not netlist.is_file() or not re.search(rf"^module {level} ", netlist.read_text(), re.M):
        raise CheckError(f"{level}: no module {level} in {netlist}")
    return netlist


def chain_list(build, level, stage):
    """The clock tree stage stitches the chains again and keeps the placement's order apart, which a
    later placement run makes stale."""
    folder = build / level
    placed = folder / "scan_chains_place.txt"
    database = folder / DATABASES["place"]
    if stage == "place" and placed.is_file() and database.is_file() \
            and placed.stat().st_mtime >= database.stat().st_mtime:
        return placed
    return folder / "scan_chains.txt"


def read_chains(path):
    """Chain headers and their flip-flops, in order from scan_in."""
    if not path.is_file():
        raise CheckError(f"no chain list {path}")
    chains = {}
    current = None
    header = re.compile(r"^chain (\d+) \S+ \S+ length (\S+) inverting (\S+)(?: through (\S+) (\d+))?")
    for line in path.read_text().splitlines():
        match = header.match(line)
        if match:
            chain, length, parity, instance, inner = match.groups()
            if not (length.isdigit() and parity in ("0", "1")):
                raise CheckError(f"{path}: chain {chain} has no length or parity ({length}, {parity})")
            current = chains[int(chain)] = {
                "length": int(length), "parity": int(parity), "through": instance,
                "inner": int(inner) if inner else None, "flops": [],
            }
        elif current is not None and re.match(r"^\s+\d+ \S", line):
            current["flops"].append(line.split(None, 1)[1].strip())
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def apply_case(netlist, chains, case):
    """Exchange the scan inputs of two flip-flops of one chain in the netlist, or their positions in the list."""
    if "order" in case:
        chain, first, second = case["order"]
        flops = chains[chain]["flops"]
        for position in (first, second):
            if not 1 <= position <= len(flops):
                raise CheckError(f"case: chain {chain} has no position {position}")
        flops[first - 1], flops[second - 1] = flops[second - 1], flops[first - 1]
        print(f"case: positions {first} and {second} of chain {chain} exchanged in the chain list")
        return
    chain, first, second = case["swap"]
    flops = chains[chain]["flops"]
    text = netlist.read_text()
    spans = []
    for position in (first, second):
        if not 1 <= position <= len(flops):
            raise CheckError(f"case: chain {chain} has no position {position}")
        name = flops[position - 1].replace("\\", "")
        match = re.search(r"^ SDFH\w+ \\?" + re.escape(name) + r" *\((.*?)\);", text, re.M | re.S)
        pin = match and re.search(r"\.SI\(([^()]*)\)", match.group(1))
        if not pin:
            raise CheckError(f"case: no scan input of {name} in {netlist}")
        spans.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    netlist.write_text(text)
    print(f"case: scan inputs of chain {chain} positions {first} and {second} exchanged in {netlist.name}")


def read_case(path):
    case = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "level" and len(words) == 2:
            case["level"] = words[1]
        elif words[0] in ("swap", "order") and len(words) == 4:
            case[words[0]] = tuple(int(word) for word in words[1:])
        else:
            raise CheckError(f"{path}: cannot read '{line}'")
    if "level" not in case or ("swap" in case) == ("order" in case):
        raise CheckError(f"{path}: needs a level and either a swap or an order line")
    return case


def drop_timing(block, name):
    """The cell without its specify block and timing gates, and with its delayed inputs tied to the pins."""
    if "specify" not in block:
        return block
    declared = re.search(r"^\s*wire (delayed_\w+(?:, delayed_\w+)*);", block, re.M)
    inputs = [] if not declared else [wire.strip() for wire in declared.group(1).split(",")]
    ties = "".join(f"\tassign {wire} = {wire[len('delayed_'):]};\n" for wire in inputs)
    block, count = re.subn(r"^\t// Timing\n.*?^\tendspecify\n", ties, block, flags=re.M | re.S)
    if count != 1 or "specify" in block:
        raise CheckError(f"cell model {name}: cannot take out its timing section")
    return block


def write_cells(netlists, path):
    """Models of the cells the netlists use, from the kit's files, in a run-time copy."""
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    modules = {}
    primitives = {}
    for name in CELL_FILES:
        source = stdcell / name
        if not source.is_file():
            raise CheckError(f"no cell models {source}")
        text = source.read_text()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))

    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^ (\w+_ASAP7_75t_(?:R|L|SL)) ", netlist.read_text(), re.M))

    # The timing sections are dropped, which makes the run five times faster, and the flip-flops get 20 ps from
    # clock to output. A gated clock edge comes a delta after core_clk in a zero-delay simulation, and a flip-flop
    # behind a clock gate could then take its neighbour's new value.
    blocks = ["`timescale 1ns/10ps"] + list(primitives.values()) + ["`celldefine"]
    missing = []
    for cell in sorted(used):
        if cell in OWN_MODELS:
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        block = re.sub(rf"^module {base}\b", f"module {cell}", modules[base])
        block = drop_timing(block, base)
        if re.match(r"(SDF|DFF)", cell):
            block, count = re.subn(r"\bbuf \((QN?), ", rf"buf #({CLOCK_TO_Q}) (\1, ", block)
            if count != 1:
                raise CheckError(f"cell model {base}: no output buffer to delay")
        blocks.append(block)
    if missing:
        raise CheckError(f"no model for cells {' '.join(missing)}")
    blocks.append("`endcelldefine")
    path.write_text("\n\n".join(blocks) + "\n")
    return path


def make_pattern(chains, count):
    """Walking 1, alternating bits and a pseudo-random tail of each chain's own, long enough to fill the longest
    chain. The flip-flops are sampled on PROBES trace lines from the first line at which the tail fills every chain,
    and that line is returned as well."""
    longest = max(chain["length"] for chain in chains.values())
    streams = {}
    for number in chains:
        generator = random.Random(number + 1)
        walking = [1] + [0] * (longest + 1)
        alternating = [(bit + number) % 2 for bit in range(TAIL)]
        scattered = [generator.randint(0, 1) for _ in range(longest + TAIL)]
        streams[number] = walking + alternating + scattered
    first_probe = len(walking) + len(alternating) + longest
    length = len(next(iter(streams.values())))
    cycles = length + longest + 2
    rows = []
    for cycle in range(cycles):
        bits = ["0"] * count
        for number, stream in streams.items():
            bits[count - 1 - number] = str(stream[cycle]) if cycle < length else "0"
        rows.append("".join(bits))
    return streams, rows, first_probe


def write_probes(chains, path):
    """Testbench lines that write the QN of every listed flip-flop, in list order."""
    lines = []
    for number in sorted(chains):
        for name in chains[number]["flops"]:
            plain = name.replace("\\", "")
            lines.append(f'$fwrite(probe, "%b", u_dut.\\{plain} .QN);')
    path.write_text("\n".join(lines) + "\n")


def judge(chains, streams, trace, count, rows, probes, first_probe):
    """Each scan_out must show its scan_in after exactly the chain length, inverted by the parity, and each listed
    flip-flop the bit that entered its position's number of edges before, inverted that many times."""
    lines = trace.read_text().split()
    samples = probes.read_text().splitlines()
    listed = sum(len(chain["flops"]) for chain in chains.values())
    if len(samples) != PROBES or any(len(sample) != listed for sample in samples):
        raise CheckError(f"the simulation wrote no full probe sample of {listed} flip-flops to {probes}")
    offset = 0
    results = []
    for number in sorted(chains):
        chain = chains[number]
        stream = streams[number]
        column = [line[count - 1 - number] for line in lines]
        expected = [str(bit ^ chain["parity"]) for bit in stream]

        # trace line k holds scan_out after edge k+1
        def window(length):
            return column[length - 1:length - 1 + len(stream)]

        passed = window(chain["length"]) == expected
        seen = None
        if not passed:
            for length in range(1, len(column) - len(stream) + 2):
                for parity in (0, 1):
                    if window(length) == [str(bit ^ parity) for bit in stream]:
                        seen = (length, parity)
                        break
                if seen:
                    break

        # trace line t holds at position p the bit applied at cycle t - p + 1
        misplaced = []
        for position, name in enumerate(chain["flops"], 1):
            held = "".join(sample[offset + position - 1] for sample in samples)
            entered = "".join(str(int(rows[first_probe + k - position + 1][count - 1 - number]) ^ position % 2)
                              for k in range(PROBES))
            if held != entered:
                misplaced.append((position, name))
        offset += len(chain["flops"])
        results.append((number, chain, passed and not misplaced, seen, column.count("x") + column.count("z"),
                        misplaced))
    return results


def check_level(level, build, work, case, stage):
    started = time.time()
    level_work = work / level
    if level_work.exists():
        shutil.rmtree(level_work)
    level_work.mkdir(parents=True)

    chains = read_chains(chain_list(build, level, stage))
    for number, chain in chains.items():
        if chain["through"]:
            partition = "rob_bank" if chain["through"].startswith("u_bank") else "rob_release"
            inner = read_chains(chain_list(build, partition, stage)).get(chain["inner"])
            if inner is None:
                raise CheckError(f"{level}: chain {number} runs through {partition} chain {chain['inner']}, "
                                 f"which its chain list lacks")
            if (inner["length"], inner["parity"]) != (chain["length"], chain["parity"]):
                raise CheckError(f"{level}: chain {number} is listed as {chain['length']} long, inverting "
                                 f"{chain['parity']}, but {partition} chain {chain['inner']} as {inner['length']}, "
                                 f"inverting {inner['parity']}")
    netlists = [write_netlist(name, build, level_work, stage) for name in PARTITIONS.get(level, []) + [level]]
    top = netlists[-1]
    ports = re.search(r"^ input \[(\d+):0\] scan_in;", top.read_text(), re.M)
    if not ports:
        raise CheckError(f"{level}: the netlist has no scan_in bus")
    count = int(ports.group(1)) + 1
    if sorted(chains) != list(range(count)):
        raise CheckError(f"{level}: the chain list names chains {sorted(chains)} for {count} scan inputs")
    if case:
        apply_case(top, chains, case)

    cells = write_cells(netlists, level_work / "cells.v")
    streams, rows, first_probe = make_pattern(chains, count)
    pattern = level_work / "pattern.mem"
    pattern.write_text("\n".join(rows) + "\n")
    write_probes(chains, level_work / "scan_probes.svh")
    image = level_work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(image), f"-DSCAN_DUT={level}", f"-DSCAN_CHAINS={count}", f"-I{level_work}",
         str(cells), str(OWN_MODELS["ICGx1_ASAP7_75t_R"]), str(SRAM_MODEL), *map(str, netlists),
         str(ROOT / "tests" / "scan" / "scan_shift_tb.sv")], level_work / "compile.log")
    trace = level_work / "trace.txt"
    probes = level_work / "probes.txt"
    run(["vvp", "-n", str(image), f"+pattern={pattern}", f"+trace={trace}", f"+cycles={len(rows)}",
         f"+probe={probes}", f"+probe_from={first_probe}", f"+probes={PROBES}"], level_work / "simulate.log")
    if not trace.is_file() or len(trace.read_text().split()) != len(rows) - 1:
        raise CheckError(f"{level}: the simulation wrote no full trace to {trace}")
    if not probes.is_file():
        raise CheckError(f"{level}: the simulation wrote no probe samples to {probes}")
    return judge(chains, streams, trace, count, rows, probes, first_probe), time.time() - started, len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="level", help="rob_bank, rob_release or rob (default all)")
    parser.add_argument("--build", default=str(ROOT / "build"), help="the flow's build folder")
    parser.add_argument("--stage", choices=list(DATABASES), default="place",
                        help="placed or clock tree databases, or the final netlists (written from final.odb where absent)")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "scan_shift"))
    parser.add_argument("--case", help="bad case that must make the check fail")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    work = Path(arguments.out)
    if arguments.stage != "place":
        work = work / arguments.stage
    case = None
    levels = arguments.levels or LEVELS
    for level in levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")
    if arguments.case:
        try:
            case = read_case(arguments.case)
        except CheckError as error:
            print(f"scan_shift: ERROR {error}")
            return 2
        levels = [case["level"]]
        work = work / "case"

    work.mkdir(parents=True, exist_ok=True)

    def one(level):
        try:
            return level, check_level(level, build, work, case, arguments.stage), None
        except CheckError as error:
            return level, None, str(error)

    verdicts = set()
    report = []
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(one, levels))
    for level, outcome, error in outcomes:
        if error:
            report.append(f"{level}: ERROR {error.removeprefix(level + ': ')}")
            verdicts.add("ERROR")
            continue
        results, seconds, cycles = outcome
        bad = [result for result in results if not result[2]]
        verdicts.add("MISS" if bad else "PASS")
        wrong = f"{len(bad)} of {len(results)} chains wrong" if bad else f"{len(results)} chains"
        report.append(f"{level}: {'MISS' if bad else 'PASS'}, {wrong}, {cycles} cycles, {seconds:.0f} s")
        report.append(f"  {'chain':>5} {'length':>6} {'inverting':>9} {'through':<14} result")
        for number, chain, passed, seen, unknown, misplaced in results:
            through = f"{chain['through']}" if chain["through"] else "-"
            if passed:
                verdict = "pass"
            elif seen:
                verdict = f"MISS, pattern seen after {seen[0]} edges with parity {seen[1]}"
            elif misplaced:
                position, name = misplaced[0]
                verdict = (f"MISS, {len(misplaced)} listed flip-flops hold other positions' bits "
                           f"(first at position {position}, {name})")
            else:
                verdict = f"MISS, pattern not found ({unknown} unknown samples)"
            report.append(f"  {number:>5} {chain['length']:>6} {chain['parity']:>9} {through:<14} {verdict}")

    text = "\n".join(report) + "\n"
    (work / "report.txt").write_text(text)
    print(text, end="")

    # A level that could not run outweighs a chain that shifted wrong
    for verdict, status in (("ERROR", 2), ("MISS", 1), ("PASS", 0)):
        if verdict in verdicts:
            print(f"scan_shift: {verdict} ({arguments.stage})")
            return status


if __name__ == "__main__":
    sys.exit(main())
