#!/usr/bin/env python3
"""The project's own sign-off checks on the final databases, gathered in one verdict table."""

import argparse
import contextlib
import io
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Import the floorplan checks without leaving compiled files in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import pending  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["rob_bank", "rob_release", "rob"]
DATABASE = {"final": "final.odb", "place": "5_place.odb"}
STEPS = ["layout", "scan-shift", "xcheck", "flat-timing", "clock-report", "ir-cells", "ir-partitions"]


def layout(build, out, stage, revision):
    out.mkdir(parents=True, exist_ok=True)

    def read(level):
        try:
            return check_floorplan.load(str(build / level / DATABASE[stage]), revision=revision), None
        except (OSError, ValueError, RuntimeError) as error:
            return None, str(error)

    # The databases are read two at a time, each in its own openroad
    with ThreadPoolExecutor(max_workers=2) as pool:
        dumps = list(pool.map(read, LEVELS))

    rows = []
    misses = []
    for level, (data, error) in zip(LEVELS, dumps):
        text = io.StringIO()
        with contextlib.redirect_stdout(text):
            if error is None:
                try:
                    level_rows, level_misses = check_floorplan.run_checks(data, revision)
                    print(check_floorplan.table(level_rows))
                    for miss in level_misses:
                        print(f"MISS {miss}")
                except (KeyError, ValueError) as problem:
                    error = f"cannot check the dump: {problem}"
            if error:
                print(f"ERROR {error}")
                level_rows = [("layout", level, f"cannot check {DATABASE[stage]}", "ERROR")]
                level_misses = [f"layout: {error.splitlines()[0]}"]
        (out / f"{level}.txt").write_text(text.getvalue())
        print(text.getvalue(), end="")
        rows += level_rows
        for miss in level_misses:
            check, _, text = miss.partition(": ")
            misses.append((check, level, text))
    return rows, misses


def run_target(target, log, variables):
    """Run a make target of this repository, keeping its output."""
    command = ["make", "-C", str(ROOT), "--no-print-directory", target, *variables]
    print(f"$ {' '.join(command)}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    output = log.read_text(errors="replace")
    return result.returncode, output


def scan_rows(status, output):
    rows = []
    for level, verdict, figure in re.findall(r"^(rob_bank|rob_release|rob): (PASS|MISS|ERROR),? (.*)$", output, re.M):
        rows.append(("scan-shift", level, figure.strip(), verdict))
    levels = {row[1] for row in rows}
    if not rows or (status and all(row[3] == "PASS" for row in rows)):
        rows.append(("scan-shift", "all", f"make stopped with status {status}, see the log", "ERROR"))
    for level in LEVELS:
        if level not in levels:
            rows.append(("scan-shift", level, "no result", "ERROR"))
    return rows


def xcheck_rows(status, output):
    verdict = re.findall(r"^xcheck: (PASS|FAIL) in \d+ s$", output, re.M)
    counts = re.search(r"^xcheck: (\d+) unknown samples in (\d+) cycles checked", output, re.M)
    if not verdict or not counts:
        last = re.findall(r"^xcheck: .*$", output, re.M)
        return [("xcheck", "rob", last[-1] if last else f"no verdict, status {status}", "ERROR")]
    figure = f"{counts.group(1)} unknown samples in {counts.group(2)} cycles"
    return [("xcheck", "rob", figure, "PASS" if verdict[-1] == "PASS" else "MISS")]


def verdict_line_rows(target, status, output):
    """A target of another script: its last line that ends in PASS, MISS or FAIL, and its first miss."""

    # The target itself fails on a MISS that the pending list does not hold
    unlisted = re.search(r"^pending: the MISS has no row ", output, re.M)
    if status and not unlisted:
        missing = re.search(rf"No rule to make target '{re.escape(target)}'", output)
        figure = "no such make target" if missing else f"make stopped with status {status}, see the log"
        return [(target, "all", figure, "ERROR")]
    lines = re.findall(r"^.*\b(?:PASS|MISS|FAIL)\s*$", output, re.M)
    if not lines:
        return [(target, "all", "no verdict line", "ERROR")]
    line = lines[-1].strip()
    verdict = line.split()[-1]
    if verdict == "FAIL":
        return [(target, "all", line, "ERROR")]
    misses = re.findall(r"^MISS: (.*)$", output, re.M)
    if verdict == "MISS" and misses:
        line = misses[0] + (f", and {len(misses) - 1} more" if len(misses) > 1 else "")
    return [(target, "all", line, verdict)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--steps", default=",".join(STEPS), help="comma-separated, out of " + ", ".join(STEPS))
    parser.add_argument("--stage", choices=sorted(DATABASE), default="final")
    parser.add_argument("--revision", choices=sorted(check_floorplan.UTILIZATION), default="A")
    parser.add_argument("--build", default=str(ROOT / "build"), help="the flow's build folder")
    parser.add_argument("--pending", default=str(pending.PENDING), help="the pending list")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks"))
    parser.add_argument("--summary", help="verdict table (default OUT/summary.txt)")
    arguments = parser.parse_args()

    steps = arguments.steps.split(",")
    unknown = [step for step in steps if step not in STEPS]
    if unknown:
        parser.error(f"unknown steps {', '.join(unknown)}")
    build = Path(arguments.build).absolute()
    out = Path(arguments.out).absolute()
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    listing = pending.shown(arguments.pending)
    try:
        own = pending.own_rows(arguments.pending)
    except OSError as error:
        print(f"ERROR cannot read the pending list: {error}")
        return 2
    variables = [f"CHECK_BUILD={build}", f"CHECK_REVISION={arguments.revision}",
                 f"CHECK_PENDING={Path(arguments.pending).absolute()}"]

    rows = []
    misses = []
    for step in STEPS:
        if step not in steps:
            continue
        if step == "layout":
            step_rows, step_misses = layout(build, out / "layout", arguments.stage, arguments.revision)
            rows += step_rows
            misses += step_misses
            continue
        target = "scan-shift-final" if step == "scan-shift" and arguments.stage == "final" else step
        status, output = run_target(target, logs / f"{step}.log", variables)
        if step == "scan-shift":
            step_rows = scan_rows(status, output)
        elif step == "xcheck":
            step_rows = xcheck_rows(status, output)
        else:
            step_rows = verdict_line_rows(target, status, output)
        for row in step_rows:
            print(f"{row[0]} {row[1]}: {row[3]} {row[2]}")
            if row[3] != "PASS":
                misses.append((row[0], row[1], f"{row[2]} (log {logs / (step + '.log')})"))
        rows += step_rows

    # A MISS passes only under its own key in the pending list, and an ERROR never passes
    details = {}
    for check, level, text in misses:
        details.setdefault((check, level), []).append(text)
    listed, unlisted, failed = [], [], []
    for check, level, figure, verdict in rows:
        if verdict == "PASS":
            continue
        texts = details.get((check, level), [figure])
        if verdict == "ERROR":
            failed += [f"  {check} {level}: {text}" for text in texts]
            continue
        name = pending.key(check, arguments.revision)
        group = listed if name in own else unlisted
        group.append((name, [f"  {check} {level} (key {name}): {text}" for text in texts]))

    errors = [row for row in rows if row[3] == "ERROR"]
    missed = [row for row in rows if row[3] == "MISS"]
    stage = {"final": "final", "place": "placed"}[arguments.stage]
    shown = [(check, level, figure if len(figure) <= 60 else figure[:57] + "...", verdict)
             for check, level, figure, verdict in rows]
    lines = [f"Sign-off checks on the {stage} databases of revision {arguments.revision} under {build}", "",
             check_floorplan.table(shown), ""]
    for title, group in ((f"MISS listed in {listing}:", listed), (f"MISS with no row in {listing}:", unlisted)):
        if group:
            lines += [title] + [line for _, texts in group for line in texts] + [""]
    if failed:
        lines += ["Could not run:"] + failed + [""]
    lines.append(f"{len(rows)} checks: {len(rows) - len(missed) - len(errors)} PASS, {len(missed)} MISS, {len(errors)} ERROR")
    listed_keys = ", ".join(sorted({name for name, _ in listed})) or "none"
    unlisted_keys = ", ".join(sorted({name for name, _ in unlisted})) or "none"
    lines.append(f"MISS rows: {len(listed)} listed in {listing} ({listed_keys}), "
                 f"{len(unlisted)} not listed ({unlisted_keys})")
    summary = Path(arguments.summary) if arguments.summary else out / "summary.txt"
    summary.parent.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")
    print()
    print("\n".join(lines))
    print(f"summary in {summary}")
    if errors:
        return 2
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
