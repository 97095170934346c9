#!/usr/bin/env python3
"""The top's floorplan settings in flow/scripts/sizes.tcl and top_sizes.tcl against the floorplan targets."""

import argparse
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CHANNEL_UM, KEEPOUT_UM, PIN_EDGES, inside, keepout_box, overlaps, table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = [ROOT / "flow" / "scripts" / "sizes.tcl", ROOT / "flow" / "scripts" / "top_sizes.tcl"]
NAMES = ["die_width", "die_height", "bank_width", "bank_height", "release_width", "release_height",
         "release_x", "east_bank_x", "north_bank_y", "west_column", "keepout_x", "keepout_y", "keepout_size"]
SIDES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}


def read_settings(overrides):
    """Sizes and port edges as floorplan_rob.tcl sees them, with any overrides sourced last."""
    sources = [f"source {{{path}}}" for path in [*SETTINGS, *overrides]]
    script = "\n".join([*sources, f"foreach name {{{' '.join(NAMES)}}} {{ puts \"$name [set $name]\" }}",
                        "puts \"port_edges $port_edges\""])
    result = subprocess.run(["tclsh", "/dev/stdin"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"tclsh stopped: {(result.stderr.strip() or 'no message').splitlines()[0]}")
    lines = dict(line.split(" ", 1) for line in result.stdout.splitlines())
    values = {name: float(lines[name]) for name in NAMES}
    words = lines["port_edges"].split()
    return values, dict(zip(words[::2], words[1::2]))


def plan(values, strip=0.0):
    """Die, partitions and keep-out in um. Revision B narrows the die and the release partition by the strip."""
    west, east = values["west_column"], values["east_bank_x"]
    north = values["north_bank_y"]
    width, height = values["bank_width"], values["bank_height"]
    release = values["release_x"]
    partitions = {
        "u_bank0": [west, north, west + width, north + height],
        "u_bank2": [west, 0.0, west + width, height],
        "u_bank1": [east, north, east + width, north + height],
        "u_bank3": [east, 0.0, east + width, height],
        "u_release": [release, 0.0, release + values["release_width"] - strip, values["release_height"]],
    }
    x, y, size = values["keepout_x"], values["keepout_y"], values["keepout_size"]
    return [0.0, 0.0, values["die_width"] - strip, values["die_height"]], partitions, [x, y, x + size, y + size]


def box_text(box):
    return "(" + ", ".join(f"{value:.3f}" for value in box) + ")"


def check_keepout(die, partitions, keepout, strip, failures):
    wanted = keepout_box(die, strip)
    if any(abs(have - want) > 1e-3 for have, want in zip(keepout, wanted)):
        failures.append(f"the keep-out {box_text(keepout)} is not the monitor's box {box_text(wanted)}")
    width, height = keepout[2] - keepout[0], keepout[3] - keepout[1]
    if abs(width - KEEPOUT_UM) > 1e-3 or abs(height - KEEPOUT_UM) > 1e-3:
        failures.append(f"the keep-out is {width:.3f} x {height:.3f} um, not {KEEPOUT_UM:.0f} x {KEEPOUT_UM:.0f}")
    if not inside(keepout, die):
        failures.append("the keep-out reaches outside the die")
    for name, box in partitions.items():
        if overlaps(keepout, box):
            failures.append(f"the keep-out overlaps {name}")
    return f"{box_text(keepout)}, {width:.0f} x {height:.0f} um"


def check_channels(die, partitions, keepout, strip, failures):
    channels = {
        "between u_bank0 and u_bank2": partitions["u_bank0"][1] - partitions["u_bank2"][3],
        "between u_bank1 and u_bank3": partitions["u_bank1"][1] - partitions["u_bank3"][3],
        "read return": partitions["u_release"][0] - max(partitions["u_bank1"][2], partitions["u_bank3"][2]),
    }
    for name, width in channels.items():
        if width > CHANNEL_UM + 1e-3:
            failures.append(f"channel {name} is {width:.3f} um, wider than {CHANNEL_UM:.0f}")
    west, east, read_return = channels.values()
    return f"bank rows {west:.3f} and {east:.3f} um, read return {read_return:.3f} um (at most {CHANNEL_UM:.0f})"


def check_partitions(die, partitions, keepout, strip, failures):
    names = sorted(partitions)
    for name in names:
        if not inside(partitions[name], die):
            failures.append(f"partition {name} {box_text(partitions[name])} reaches outside the die")
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(partitions[first], partitions[second]):
                failures.append(f"partitions {first} and {second} overlap")
    return f"{len(names)} partitions in {die[2]:.3f} x {die[3]:.3f} um"


def check_pins(edges, failures):
    wanted = {prefix.rstrip("_"): side for prefixes, side in PIN_EDGES["rob"] for prefix in prefixes}
    for group in sorted(set(wanted) | set(edges)):
        side = SIDES.get(edges.get(group), edges.get(group))
        if group not in wanted:
            failures.append(f"port group {group} has no target edge")
        elif side != wanted[group]:
            failures.append(f"port group {group} is on the {side or 'no'} edge, not {wanted[group]}")
    return ", ".join(f"{group} {SIDES.get(edges[group], edges[group])}" for group in sorted(edges))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--overrides", action="append", default=[], help="Tcl file sourced after top_sizes.tcl")
    arguments = parser.parse_args()

    try:
        values, edges = read_settings(arguments.overrides)
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR cannot read the settings: {error}")
        return 2
    print("settings from " + ", ".join(str(path.relative_to(ROOT)) for path in SETTINGS)
          + "".join(f", then {path}" for path in arguments.overrides))

    # Revision B gives up one twelfth of the release width on the east side (revision_b.tcl)
    strip = values["release_width"] / 12
    rows = []
    misses = []
    for revision, revision_strip in (("A", 0.0), ("B", strip)):
        die, partitions, keepout = plan(values, revision_strip)
        level = f"rob {revision}"
        print(f"revision {revision}: die {box_text(die)}")
        for name, box in partitions.items():
            print(f"revision {revision}: {name} {box_text(box)}")
        checks = [("keep-out", check_keepout), ("channels", check_channels), ("partitions", check_partitions)]
        for name, check in checks:
            failures = []
            figure = check(die, partitions, keepout, revision_strip, failures)
            rows.append((name, level, figure, "MISS" if failures else "PASS"))
            misses += [f"{name} ({level}): {failure}" for failure in failures]
        if revision == "A":
            failures = []
            rows.append(("pins", level, check_pins(edges, failures), "MISS" if failures else "PASS"))
            misses += [f"pins ({level}): {failure}" for failure in failures]

    print(f"revision B: the die is {strip:.3f} um narrower, with revision A's partition places and keep-out")
    print("revision B: its pins are copied from revision A's database, the east edge's moved west with it, "
          "so their edges are revision A's")
    print(table(rows))
    for miss in misses:
        print(f"MISS {miss}")
    print("top settings check " + ("failed" if misses else "passed"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
