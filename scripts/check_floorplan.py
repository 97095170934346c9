#!/usr/bin/env python3
"""Floorplan, layout and scan targets of a placed or routed Manganite-ROB level."""

import argparse
import json
import os
import subprocess
import sys
import tempfile

# Utilization over the core area in percent, target and ceiling, by revision
UTILIZATION = {
    "A": {"rob_bank": (53.0, 54.0), "rob_release": (50.0, 51.0)},
    "B": {"rob_bank": (53.0, 54.0), "rob_release": (54.5, 56.0)},
}
UTILIZATION_UNDER = 5.0
SLVT_SHARE = 35.0

TOP_LAYER = {"rob_bank": "M5", "rob_release": "M6", "rob": "M7"}
CHANNEL_UM = 12.0
PORT_COLUMN_UM = 2.16
WEST_COLUMN_UM = 2.016
PIN_CHANNEL_UM = 10.0
KEEPOUT_UM = 24.0
BALANCE = 0.10
SRAM = "fakeregfile_128x64"

# Top chains 0 to 19 pass through the partitions, 20 to 23 run through the top's own flip-flops
TOP_THROUGH = {3 * bank + k: (f"u_bank{bank}", k) for bank in range(4) for k in range(3)}
TOP_THROUGH.update({12 + k: ("u_release", k) for k in range(8)})
OWN_CHAINS = {"rob_bank": list(range(3)), "rob_release": list(range(8)), "rob": list(range(20, 24))}

# Port groups and the die edge that each must sit on
PIN_EDGES = {
    "rob": [
        (("eng0_", "eng1_"), "west"),
        (("eng2_", "eng3_"), "south"),
        (("disp_", "tok_", "egr_"), "east"),
    ],
    "rob_bank": [
        (("",), "south"),
    ],
    "rob_release": [
        (("disp_", "tok_", "egr_"), "east"),
        (("evt", "init_", "rd_", "inj_"), "west"),
    ],
}


def keepout_box(die, strip=0.0):
    """The monitor's keep-out, centred a third of revision A's width in and 60 um up."""
    x = die[0] + (die[2] - die[0] + strip) / 3.0
    y = die[1] + 60.0
    half = KEEPOUT_UM / 2
    return [x - half, y - half, x + half, y + half]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


# Dump, run under `openroad -python`

def dump(path, lefs, out, revision="A"):
    from openroad import Design, Tech
    import odb

    tech = Tech()
    if path.endswith(".def"):
        for lef in lefs:
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(path)
    else:
        design = Design(tech)
        design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"{path} holds no block")
    dbu = block.getDbUnitsPerMicron()

    def um(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    die = um(block.getDieArea())

    # Revision B narrows the die by the strip, one eleventh of the narrowed release partition
    strip = 0.0
    release = block.findInst("u_release")
    if revision == "B" and release is not None:
        strip = (release.getBBox().xMax() - release.getBBox().xMin()) / dbu / 11
    keepout = keepout_box(die, strip)

    top_level = {"rob_bank": 5, "rob_release": 6}.get(block.getName(), 7)
    levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getDataBase().getTech().getLayers()}
    data = {
        "level": block.getName(),
        "die": die,
        "core": um(block.getCoreArea()),
        "keepout": keepout,
        "utilization_pct": 100.0 * float(design.evalTclString("rsz::utilization")),
        "cells": {"standard": 0, "standard_area": 0.0, "slvt": 0, "taps": 0, "tap_area": 0.0,
                  "fill": 0, "fill_area": 0.0, "macros": 0, "macro_area": 0.0},
        "max_routing_layer": block.getMaxRoutingLayer(),
        "routing_levels": levels,
        "highest_layer": None,
        "macros": [],
        "keepout_instances": [],
        "channel_instances": [],
        "shapes": [],
        "pins": [],
        "chains": {},
        "scan_flops": 0,
        "plain_flops": [],
    }

    def note_shape(owner, layer_names, box):
        for name in layer_names:
            if levels.get(name, 0) > levels.get(data["highest_layer"], 0):
                data["highest_layer"] = name

        # Only shapes that a rule can fail on: in the keep-out, or above the level's top layer
        high = [name for name in layer_names if levels.get(name, 0) > top_level]
        if high or overlaps(box, keepout):
            data["shapes"].append({"owner": owner, "layers": layer_names, "box": box})

    # Fill and decap are both CORE SPACER in the kit and are left out, as report_design_area does. Taps count.
    cells = data["cells"]
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            cells["macros"] += 1
            cells["macro_area"] += area
        elif master.isFiller():
            cells["fill"] += 1
            cells["fill_area"] += area
        elif master.getType() == "CORE_WELLTAP":
            cells["taps"] += 1
            cells["tap_area"] += area
        else:
            cells["standard"] += 1
            cells["standard_area"] += area
            cells["slvt"] += master.getName().endswith("_SL")

    for inst in block.getInsts():
        master = inst.getMaster()
        box = um(inst.getBBox())
        if master.isBlock():
            data["macros"].append({"name": inst.getName(), "master": master.getName(),
                                   "orient": inst.getOrient(), "box": box,
                                   "status": inst.getPlacementStatus()})
        if overlaps(box, keepout):
            data["keepout_instances"].append(inst.getName())

    # Cells in the plain channels between the north and south banks of each column
    banks = {m["name"]: m["box"] for m in data["macros"]}
    channel_boxes = [[banks[south][0], banks[south][3], banks[south][2], banks[north][1]]
                     for north, south in (("u_bank0", "u_bank2"), ("u_bank1", "u_bank3"))
                     if north in banks and south in banks]
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = um(inst.getBBox())
        if any(overlaps(box, channel) for channel in channel_boxes):
            data["channel_instances"].append(inst.getName())

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                boxes.append({"layer": layer.getName() if layer else "", "box": um(box)})
                note_shape(f"pin {bterm.getName()}", [layer.getName()] if layer else [], um(box))
        data["pins"].append({"name": bterm.getName(), "io": bterm.getIoType(), "boxes": boxes})

    def via_layers(box):
        via = box.getTechVia() or box.getBlockVia()
        if via is None:
            return []
        return [layer.getName() for layer in (via.getBottomLayer(), via.getTopLayer()) if layer]

    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = via_layers(box) if box.isVia() else [box.getTechLayer().getName()]
                note_shape(f"special wire of {net.getName()}", layers, um(box))
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layers = [layer.getName() for layer in (via.getBottomLayer(), via.getTopLayer())]
                else:
                    layers = [shape.getTechLayer().getName()]
                note_shape(f"wire of {net.getName()}", layers, um(shape.getBox()))

    def fed_flops(net):
        """Flip-flops reached from a net through buffers and inverters only."""
        found = set()
        pending = [net] if net else []
        seen = set()
        while pending:
            net = pending.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                name = inst.getMaster().getName()
                if name.startswith(("DFF", "SDFH")):
                    found.add(inst)
                elif name.startswith(("BUF", "INV", "HB")):
                    output = inst.getFirstOutput()
                    if output and output.getNet():
                        pending.append(output.getNet())
        return found

    # The top's reset synchronizer: the flip-flops that rst_n reaches, and those that the first stage reaches
    reset_fed = set()
    synchronizer = set()
    reset_port = block.findBTerm("rst_n")
    if block.getName() == "rob" and reset_port is not None:
        for first in fed_flops(reset_port.getNet()):
            reset_fed.add(first.getName())
            synchronizer.add(first.getName())
            output = first.findITerm("QN")
            for second in fed_flops(output.getNet() if output else None):
                synchronizer.add(second.getName())

    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            data["scan_flops"] += 1
        elif name.startswith(("DFF", "SDFL", "DHL", "DLL")):
            data["plain_flops"].append({"name": inst.getName(), "synchronizer": inst.getName() in synchronizer})

    # Chains, traced back from each scan_out port through SI pins, port buffers and partitions
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_out["):
            continue
        elements = []
        start = None
        net = bterm.getNet()
        visited = set()
        while net is not None and net.getName() not in visited:
            visited.add(net.getName())
            inputs = [term.getName() for term in net.getBTerms() if term.getIoType() == "INPUT"]
            if inputs:
                start = inputs[0]
                break
            driver = net.getFirstOutput()
            if driver is None:
                start = "undriven"
                break
            inst = driver.getInst()
            master = inst.getMaster()
            if master.isBlock():
                pin = driver.getMTerm().getName()
                elements.append({"through": inst.getName(), "pin": pin})
                input_pin = inst.findITerm(pin.replace("scan_out", "scan_in"))
                net = input_pin.getNet() if input_pin else None
            elif master.getName().startswith("SDFH"):
                elements.append({"flop": inst.getName(), "reset_fed": inst.getName() in reset_fed})
                net = inst.findITerm("SI").getNet()
            elif master.getName().startswith(("BUF", "HB")):
                net = inst.findITerm("A").getNet()
            else:
                start = f"{inst.getName()} ({master.getName()})"
                break
        data["chains"][name] = {"start": start or "undriven", "elements": elements}

    with open(out, "w") as channel:
        json.dump(data, channel)


# Checks, plain Python on the dump

def edge_of(box, die, slack=1e-3):
    edges = []
    if box[0] <= die[0] + slack:
        edges.append("west")
    if box[2] >= die[2] - slack:
        edges.append("east")
    if box[1] <= die[1] + slack:
        edges.append("south")
    if box[3] >= die[3] - slack:
        edges.append("north")
    return edges


def utilization(data):
    """Standard cells, taps and macros over the core, in percent."""
    cells = data.get("cells")
    if not cells:
        return data["utilization_pct"]
    core = data["core"]
    area = cells["standard_area"] + cells["tap_area"] + cells["macro_area"]
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_utilization(data, revision, failures):
    level = data["level"]
    value = utilization(data)
    cells = data.get("cells")
    if cells:
        core = data["core"]
        print(f"utilization {value:.1f}%: {cells['standard_area']:,.0f} um2 of {cells['standard']:,} cells, "
              f"{cells['tap_area']:,.0f} um2 of {cells['taps']:,} taps and {cells['macro_area']:,.0f} um2 of "
              f"{cells['macros']} macros over {(core[2] - core[0]) * (core[3] - core[1]):,.0f} um2 of core, "
              f"{cells['fill']:,} fill and decap cells left out")
    if level not in UTILIZATION[revision]:
        return None
    target, ceiling = UTILIZATION[revision][level]

    # Judged at the reported precision, so that 51.0% meets a ceiling of 51%
    value = round(value, 1)
    if value > ceiling:
        failures.append(f"utilization {value:.1f}% is above the ceiling of {ceiling:.1f}% in revision {revision}")
    if value < target - UTILIZATION_UNDER:
        failures.append(f"utilization {value:.1f}% is more than {UTILIZATION_UNDER:.0f} points below the target {target:.1f}%")
    return f"{value:.1f}% (target {target:g}, at most {ceiling:g})"


def check_revision_b(data, revision, failures):
    """Revision A's release cells in the core that is left once the east strip is given up."""
    if data["level"] != "rob_release" or revision != "A":
        return None
    die, core = data["die"], data["core"]
    strip = (die[2] - die[0]) / 12
    width = core[2] - core[0]
    value = round(utilization(data) * width / (width - strip), 1)
    ceiling = UTILIZATION["B"]["rob_release"][1]
    print(f"revision B: core {width:.2f} um less a {strip:.2f} um strip, utilization {value:.1f}%")
    if value > ceiling:
        failures.append(f"revision B would fill the narrowed core to {value:.1f}%, above {ceiling:.0f}%")
    return f"{value:.1f}% (at most {ceiling:g})"


def check_slvt(data, revision, failures):
    cells = data["cells"]
    if not cells["standard"]:
        failures.append("no standard cells to count")
        return "no cells"
    share = round(100.0 * cells["slvt"] / cells["standard"], 1)
    if share > SLVT_SHARE:
        failures.append(f"{share:.1f}% of the cells are SLVT, above {SLVT_SHARE:.0f}%")
    return f"{share:.1f}% of {cells['standard']:,} cells (at most {SLVT_SHARE:.0f})"


def some(names, count=4):
    return ", ".join(sorted(names)[:count])


def check_keepout(data, revision, failures):
    if data["level"] != "rob":
        return None
    keepout = data.get("keepout") or keepout_box(data["die"])
    instances = data["keepout_instances"]
    shapes = [shape for shape in data["shapes"] if overlaps(shape["box"], keepout)]
    if instances:
        failures.append(f"{len(instances)} instances lie in the keep-out, for example {some(instances)}")
    if shapes:
        owners = {f"{shape['owner']} on {'/'.join(shape['layers'])}" for shape in shapes}
        failures.append(f"{len(shapes)} shapes lie in the keep-out, for example {some(owners)}")
    box = ", ".join(f"{value:.2f}" for value in keepout)
    return f"{len(instances)} cells, {len(shapes)} shapes in ({box})"


def check_layers(data, revision, failures):
    level = data["level"]
    top = TOP_LAYER[level]
    levels = data["routing_levels"]
    setting = data["max_routing_layer"]
    if setting is None or setting < 1:
        failures.append("the database records no routing layer setting")
    elif setting > levels[top]:
        failures.append(f"routing layers reach level {setting}, above {top}")
    high = [shape for shape in data["shapes"] if any(levels.get(name, 0) > levels[top] for name in shape["layers"])]
    if high:
        owners = {f"{shape['owner']} on {'/'.join(shape['layers'])}" for shape in high}
        failures.append(f"{len(high)} shapes lie above {top}, for example {some(owners)}")
    return f"highest {data.get('highest_layer') or 'none'} (at most {top})"


def check_pins(data, revision, failures):
    die = data["die"]
    misplaced = {}
    for pin in data["pins"]:
        name = pin["name"]
        if not pin["boxes"]:
            misplaced.setdefault("placed", []).append(name)
            continue
        for prefixes, edge in PIN_EDGES[data["level"]]:
            if not name.startswith(prefixes):
                continue
            if edge not in edge_of(pin["boxes"][0]["box"], die):
                misplaced.setdefault(edge, []).append(name)
            break
    for edge, names in misplaced.items():
        where = "are not placed" if edge == "placed" else f"are off the {edge} edge"
        failures.append(f"{len(names)} ports {where}, for example {', '.join(sorted(names)[:4])}")
    if data["level"] == "rob_bank":
        write = [p["boxes"][0]["box"][2] for p in data["pins"] if p["boxes"] and p["name"].startswith(("wr_", "init_", "inj_"))]
        read = [p["boxes"][0]["box"][0] for p in data["pins"] if p["boxes"] and p["name"].startswith(("rd_", "evt_"))]
        if write and read and max(write) > min(read):
            failures.append("the write group's pins reach east of the read group's")
    wrong = sum(len(names) for names in misplaced.values())
    return f"{wrong} of {len(data['pins'])} ports misplaced"


def pin_side(orient):
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(orient)


def check_srams(data, revision, failures):
    if data["level"] == "rob":
        return None
    core = data["core"]
    srams = [m for m in data["macros"] if m["master"] == SRAM]
    expected = {"rob_bank": 7, "rob_release": 1}[data["level"]]
    if len(srams) != expected:
        failures.append(f"{len(srams)} SRAMs, expected {expected}")
    for sram in srams:
        name, box = sram["name"], sram["box"]
        if sram["status"] not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"SRAM {name} is not fixed ({sram['status']})")
        if not inside(box, core):
            failures.append(f"SRAM {name} lies outside the core")
        if sram["orient"] not in ("R0", "MY"):
            failures.append(f"SRAM {name} has orientation {sram['orient']}, not R0 or MY")
            continue
        # Free room in front of the pin edge, up to the next macro or the core edge
        row = [m for m in srams if m is not sram and m["box"][1] < box[3] and box[1] < m["box"][3]]
        if pin_side(sram["orient"]) == "west":
            front = max([m["box"][2] for m in row if m["box"][2] <= box[0] + 1e-3] + [core[0]])
            room = box[0] - front
        else:
            front = min([m["box"][0] for m in row if m["box"][0] >= box[2] - 1e-3] + [core[2]])
            room = front - box[2]
        if room < PIN_CHANNEL_UM:
            failures.append(f"SRAM {name} has {room:.1f} um in front of its pins, less than {PIN_CHANNEL_UM:.0f}")
    for i, first in enumerate(srams):
        for second in srams[i + 1:]:
            if overlaps(first["box"], second["box"]):
                failures.append(f"SRAMs {first['name']} and {second['name']} overlap")
    figure = f"{len(srams)} SRAM" + ("s" if len(srams) != 1 else "")
    if data["level"] != "rob_bank" or len(srams) != 7:
        return figure

    # Four SRAMs along the outer (north) edge, three along the inner edge with the tag SRAM in the middle
    middle = (core[1] + core[3]) / 2
    north = sorted((m for m in srams if m["box"][1] > middle), key=lambda m: m["box"][0])
    south = sorted((m for m in srams if m["box"][1] <= middle), key=lambda m: m["box"][0])
    if len(north) != 4 or len(south) != 3:
        failures.append(f"SRAM rows hold {len(north)} (outer) and {len(south)} (inner), not 4 and 3")
    elif "tag" not in south[1]["name"].lower():
        failures.append(f"the inner row's middle SRAM is {south[1]['name']}, not the tag SRAM")
    pairs = 0
    for row in (north, south):
        for west, east in zip(row, row[1:]):
            if west["orient"] == "MY" and east["orient"] == "R0":
                pairs += 1
    if pairs < 3:
        failures.append(f"{pairs} facing SRAM pairs, expected 3")
    return f"{figure}, {pairs} facing pairs"


def check_partitions(data, revision, failures):
    if data["level"] != "rob":
        return None
    die = data["die"]
    macros = {m["name"]: m for m in data["macros"]}
    plan = {"u_bank0": ("R0", None, "north"), "u_bank2": ("MX", None, "south"),
            "u_bank1": ("R0", None, "north"), "u_bank3": ("MX", None, "south"),
            "u_release": ("R0", None, None)}
    for name, (orient, side, end) in plan.items():
        macro = macros.get(name)
        if macro is None:
            failures.append(f"partition {name} is missing")
            continue
        if macro["orient"] != orient:
            failures.append(f"partition {name} has orientation {macro['orient']}, not {orient}")
        if not inside(macro["box"], data["core"]):
            failures.append(f"partition {name} lies outside the core")
        edges = edge_of(macro["box"], die)
        for wanted in (side, end):
            if wanted and wanted not in edges:
                failures.append(f"partition {name} does not reach the {wanted} edge")
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(macros[first]["box"], macros[second]["box"]):
                failures.append(f"partitions {first} and {second} overlap")
    if "u_release" in macros and "south" not in edge_of(macros["u_release"]["box"], die):
        failures.append("partition u_release does not span the full height")

    # The release partition stands one column of port buffers in from the east edge
    if "u_release" in macros:
        column = die[2] - macros["u_release"]["box"][2]
        print(f"east port buffer column: {column:.3f} um")
        if abs(column - PORT_COLUMN_UM) > 1e-3:
            failures.append(f"partition u_release stands {column:.3f} um in from the east edge, not {PORT_COLUMN_UM}")

    # The west banks stand one column of engine port buffers in from the west edge
    for name in ("u_bank0", "u_bank2"):
        if name in macros:
            column = macros[name]["box"][0] - die[0]
            print(f"{name} west port buffer column: {column:.3f} um")
            if abs(column - WEST_COLUMN_UM) > 1e-3:
                failures.append(f"partition {name} stands {column:.3f} um in from the west edge, not {WEST_COLUMN_UM}")
    return f"{len(macros)} partitions"


def check_channels(data, revision, failures):
    if data["level"] != "rob":
        return None
    macros = {m["name"]: m for m in data["macros"]}
    channels = {}

    # Between the north and south banks of each column
    for north, south in (("u_bank0", "u_bank2"), ("u_bank1", "u_bank3")):
        if north in macros and south in macros:
            channels[f"between {north} and {south}"] = macros[north]["box"][1] - macros[south]["box"][3]

    # Read return, from the east bank column to the release partition
    east = [macros[name]["box"][2] for name in ("u_bank1", "u_bank3") if name in macros]
    if east and "u_release" in macros:
        channels["read return"] = macros["u_release"]["box"][0] - max(east)

    if len(channels) != 3:
        failures.append(f"found {len(channels)} of the 3 plain channels, the partitions are missing")
    for name, width in channels.items():
        print(f"channel {name}: {width:.2f} um")
        if width > CHANNEL_UM + 1e-3:
            failures.append(f"channel {name} is {width:.2f} um, wider than {CHANNEL_UM:.0f}")

    # The channels between the bank rows are plain: no cells at all. A dump written before
    # this check existed has no such list and cannot pass.
    if "channel_instances" not in data:
        failures.append("the layout dump has no list of the cells in the channels between the bank rows")
    else:
        instances = data["channel_instances"]
        print(f"cells in the channels between the bank rows: {len(instances)}")
        if instances:
            failures.append(f"{len(instances)} cells stand in the plain channels between the bank rows, "
                            f"such as {some(instances)}")
    widest = max(channels.values(), default=0.0)
    return f"widest {widest:.2f} um (at most {CHANNEL_UM:.0f})"


def check_chains(data, revision, failures):
    level = data["level"]
    chains = data["chains"]
    own = OWN_CHAINS[level]
    wanted = own + (sorted(TOP_THROUGH) if level == "rob" else [])
    lengths = {}
    stitched = 0
    for index in wanted:
        port = f"scan_out[{index}]"
        chain = chains.get(port)
        if chain is None:
            failures.append(f"port {port} is missing")
            continue
        if chain["start"] != f"scan_in[{index}]":
            failures.append(f"chain {index} starts at {chain['start']}, not scan_in[{index}]")
        elements = chain["elements"]
        flops = [e for e in elements if "flop" in e]
        through = [e for e in elements if "through" in e]
        stitched += len(flops)
        if index in own:
            if through:
                failures.append(f"chain {index} passes through {through[0]['through']}")
            if not flops:
                failures.append(f"chain {index} holds no flip-flop")
                continue
            lengths[index] = len(flops)
            # Traced backwards, so the first element is the chain's last flip-flop
            if flops[0]["reset_fed"]:
                failures.append(f"chain {index} ends on the synchronizer stage {flops[0]['flop']}")
        else:
            instance, k = TOP_THROUGH[index]
            expected = [{"through": instance, "pin": f"scan_out[{k}]"}]
            if flops or [{"through": e["through"], "pin": e["pin"]} for e in through] != expected:
                failures.append(f"chain {index} does not pass straight through {instance} chain {k}")
    figure = f"{len(wanted)} chains"
    if lengths:
        print("chain lengths: " + ", ".join(f"{index}:{length}" for index, length in sorted(lengths.items())))
        longest, shortest = max(lengths.values()), min(lengths.values())
        figure = f"{len(wanted)} chains, {shortest} to {longest} flip-flops"
        if shortest < (1 - BALANCE) * longest:
            failures.append(f"chains range from {shortest} to {longest} flip-flops, more than {BALANCE:.0%} apart")
    if stitched != data["scan_flops"]:
        failures.append(f"{data['scan_flops'] - stitched} of {data['scan_flops']} scan flip-flops are in no chain")
    plain = [f["name"] for f in data["plain_flops"] if not f["synchronizer"]]
    synchronizer = [f["name"] for f in data["plain_flops"] if f["synchronizer"]]
    if plain:
        failures.append(f"{len(plain)} flip-flops were not swapped for scan, for example {plain[0]}")
    if len(synchronizer) > 2:
        failures.append(f"{len(synchronizer)} plain flip-flops form the reset synchronizer, expected 2")
    return figure


CHECKS = {
    "utilization": check_utilization,
    "revision-b": check_revision_b,
    "slvt": check_slvt,
    "channels": check_channels,
    "keep-out": check_keepout,
    "pins": check_pins,
    "layers": check_layers,
    "srams": check_srams,
    "partitions": check_partitions,
    "chains": check_chains,
}


def run_checks(data, revision, only=None):
    """Rows of check, level, figure and verdict, and the misses behind them."""
    level = data.get("level")
    if level not in TOP_LAYER:
        raise ValueError(f"unknown level {level}")
    rows = []
    misses = []
    for name, check in CHECKS.items():
        if only and name not in only:
            continue
        failures = []
        figure = check(data, revision, failures)
        if figure is None and not failures:
            continue
        rows.append((name, level, figure or "", "MISS" if failures else "PASS"))
        misses += [f"{name}: {failure}" for failure in failures]
    return rows, misses


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, f"{SRAM}.lef"))
    return lefs


def load(design, lefs=(), revision="A"):
    """The dump of a database or DEF, read in a separate openroad, or a dump file as it is."""
    if design.endswith(".json"):
        with open(design) as channel:
            return json.load(channel)
    if not os.path.isfile(design):
        raise RuntimeError(f"{design} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "dump.json")
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), design, "--dump", out,
                   "--revision", revision]
        for lef in lefs:
            command += ["--lef", lef]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(out):
            raise RuntimeError(f"openroad could not read {design}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(out) as channel:
            return json.load(channel)


def table(rows):
    header = ("check", "level", "figure", "verdict")
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(4)]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in [header, *rows])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="database (.odb), DEF, or a dump (.json) from --dump")
    parser.add_argument("--revision", choices=sorted(UTILIZATION), default="A")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF, such as a partition abstract")
    parser.add_argument("--only", help="comma-separated checks out of " + ", ".join(CHECKS))
    parser.add_argument("--dump", help="write the dump here and stop (used under openroad -python)")
    args = parser.parse_args()

    if args.dump:
        dump(args.design, default_lefs() + args.lef, args.dump, args.revision)
        return 0

    only = args.only.split(",") if args.only else None
    unknown = [name for name in only or [] if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {', '.join(unknown)}")

    try:
        data = load(args.design, args.lef, args.revision)
        print(f"{data['level']} from {args.design}")
        rows, misses = run_checks(data, args.revision, only)
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"ERROR cannot check {args.design}: {error}")
        return 2

    print(table(rows))
    for miss in misses:
        print(f"MISS {miss}")
    print("floorplan check " + ("failed" if misses else "passed"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
