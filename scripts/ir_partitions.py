#!/usr/bin/env python3
"""Static drop of the top's grid at the partitions' supply pins, with each partition's current spread over them."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GRID_LAYERS = ("M5", "M6", "M7")
NETS = ("VDD", "VSS")


# Dump, run under `openroad -python`

def dump(path, out):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(box):
        return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]

    stripes = []
    vias = []
    for net in block.getNets():
        if net.getName() not in NETS:
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    layer = sbox.getTechLayer().getName()
                    if layer in GRID_LAYERS:
                        stripes.append({"net": net.getName(), "layer": layer, "box": um(sbox)})
                    continue
                via = sbox.getTechVia() or sbox.getBlockVia()
                cuts = [box for box in via.getBoxes()
                        if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
                if not cuts:
                    raise RuntimeError(f"via {via.getName()} of {net.getName()} has no cut")
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                if top not in GRID_LAYERS:
                    continue
                x, y = sbox.getViaXY()
                vias.append({"net": net.getName(), "x": x / dbu, "y": y / dbu, "bottom": bottom, "top": top,
                             "cut": cuts[0].getTechLayer().getName(), "cuts": len(cuts)})

    partitions = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        # Master coordinates to the die's, by the instance's box and orientation
        place = inst.getBBox()
        orient = str(inst.getOrient())
        if orient not in ("R0", "MX", "MY", "R180"):
            raise RuntimeError(f"{inst.getName()} has orientation {orient}")
        flip_x = orient in ("MY", "R180")
        flip_y = orient in ("MX", "R180")

        def placed(box):
            xs = [master.getWidth() - v if flip_x else v for v in (box.xMin(), box.xMax())]
            ys = [master.getHeight() - v if flip_y else v for v in (box.yMin(), box.yMax())]
            return [(place.xMin() + min(xs)) / dbu, (place.yMin() + min(ys)) / dbu,
                    (place.xMin() + max(xs)) / dbu, (place.yMin() + max(ys)) / dbu]

        pins = []
        for mterm in master.getMTerms():
            if mterm.getName() not in NETS:
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    pins.append({"net": mterm.getName(), "layer": box.getTechLayer().getName(), "box": placed(box)})
        partitions.append({"name": inst.getName(), "master": master.getName(), "box": um(inst.getBBox()),
                           "pins": pins})

    with open(out, "w") as channel:
        json.dump({"design": block.getName(), "die": um(block.getDieArea()), "stripes": stripes, "vias": vias,
                   "partitions": partitions}, channel)


def load(design):
    """The grid of a database, read in a separate openroad, or a dump file as it is."""
    if design.endswith(".json"):
        with open(design) as channel:
            return json.load(channel)
    if not os.path.isfile(design):
        raise RuntimeError(f"{design} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "grid.json")
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), design, "--dump", out]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(out):
            raise RuntimeError(f"openroad could not read {design}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(out) as channel:
            return json.load(channel)


# Kit resistances

def kit_resistances(path):
    """Ohms per square of each grid layer and ohms per cut of each via layer, from the kit's set_layer_rc."""
    text = Path(path).read_text()
    tech = (Path(path).parent / "lef" / "asap7_tech_1x_201209.lef").read_text()
    sheet = {}
    cut = {}
    for kind, name, value in re.findall(r"^set_layer_rc -(layer|via) (\S+) -resistance (\S+)", text, re.M):
        if kind == "via":
            cut[name] = float(value) * 1e3
            continue
        width = re.search(rf"^LAYER {name}\s*$.*?^\s*WIDTH (\S+) ;", tech, re.M | re.S)
        if not width:
            raise ValueError(f"the tech LEF gives no width for {name}")
        # kilohms per um at the minimum width
        sheet[name] = float(value) * 1e3 * float(width.group(1))
    missing = [name for name in GRID_LAYERS if name not in sheet] + [name for name in ("V5", "V6") if name not in cut]
    if missing:
        raise ValueError(f"{path} gives no resistance for {', '.join(missing)}")
    return sheet, cut


# Network

class Network:
    """Nodes along each stripe at its vias, resistors between them, and the vias between stripes."""

    def __init__(self):
        self.nodes = {}
        self.edges = []

    def node(self, key):
        return self.nodes.setdefault(key, len(self.nodes))

    def add(self, first, second, ohms):
        if first != second:
            self.edges.append((first, second, 1.0 / max(ohms, 1e-6)))


def contains(box, x, y, slack=1e-4):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def build(grid, net, sheet, cut):
    """The network of one supply net, its load points per partition, and its fed nodes."""
    stripes = [dict(s, owner="top") for s in grid["stripes"] if s["net"] == net]
    for partition in grid["partitions"]:
        stripes += [dict(pin, owner=partition["name"]) for pin in partition["pins"] if pin["net"] == net]
    points = {index: [] for index in range(len(stripes))}
    network = Network()
    loads = {partition["name"]: [] for partition in grid["partitions"]}
    loads["top"] = []
    missed = 0

    # Each via joins the stripe below to the stripe above at its point
    # Stripes by layer and 10 um bin, to find a via's stripes quickly
    bins = {}
    for index, stripe in enumerate(stripes):
        box = stripe["box"]
        for column in range(int(box[0] // 10), int(box[2] // 10) + 1):
            for row in range(int(box[1] // 10), int(box[3] // 10) + 1):
                bins.setdefault((stripe["layer"], column, row), []).append(index)
    for via in (v for v in grid["vias"] if v["net"] == net):
        x, y = via["x"], via["y"]
        ends = []
        for layer in (via["bottom"], via["top"]):
            if layer not in GRID_LAYERS:
                ends.append(None)
                continue
            found = [i for i in bins.get((layer, int(x // 10), int(y // 10)), []) if contains(stripes[i]["box"], x, y)]
            ends.append(found[0] if found else None)
        below = via["bottom"] not in GRID_LAYERS
        if ends[1] is None or (ends[0] is None and not below):
            missed += 1
            continue
        top_node = network.node((ends[1], round(x, 3), round(y, 3)))
        points[ends[1]].append((x, y, top_node))
        if below:
            # The top's own cells draw from the M5 grid through the rail stacks
            if stripes[ends[1]]["owner"] == "top":
                loads["top"].append(top_node)
            continue
        bottom_node = network.node((ends[0], round(x, 3), round(y, 3)))
        points[ends[0]].append((x, y, bottom_node))
        network.add(bottom_node, top_node, cut[via["cut"]] / via["cuts"])
        owner = stripes[ends[0]]["owner"]
        if owner != "top":
            loads[owner].append(bottom_node)

    # Along each stripe, between its points
    fed = set()
    for index, stripe in enumerate(stripes):
        box = stripe["box"]
        horizontal = box[2] - box[0] >= box[3] - box[1]
        width = (box[3] - box[1]) if horizontal else (box[2] - box[0])
        ordered = sorted(points[index], key=lambda p: p[0] if horizontal else p[1])
        for (x0, y0, a), (x1, y1, b) in zip(ordered, ordered[1:]):
            length = abs(x1 - x0) if horizontal else abs(y1 - y0)
            network.add(a, b, sheet[stripe["layer"]] * length / width)
        if stripe["layer"] == "M7" and stripe["owner"] == "top":
            fed.update(point[2] for point in ordered)
    return network, loads, fed, missed


def solve(network, currents, fed, tolerance=1e-10):
    """Node drops in volts, by conjugate gradients on the conductance matrix with the fed nodes at zero."""
    import numpy

    count = len(network.nodes)
    edges = numpy.array(network.edges, dtype=float).reshape(-1, 3)
    first = edges[:, 0].astype(int)
    second = edges[:, 1].astype(int)
    conductance = edges[:, 2]
    free = numpy.ones(count, dtype=bool)
    free[list(fed)] = False
    diagonal = numpy.bincount(first, conductance, count) + numpy.bincount(second, conductance, count)
    diagonal[~free] = 1.0

    def apply(vector):
        vector = numpy.where(free, vector, 0.0)
        result = diagonal * vector
        result -= numpy.bincount(first, conductance * vector[second], count)
        result -= numpy.bincount(second, conductance * vector[first], count)
        return numpy.where(free, result, 0.0)

    rhs = numpy.where(free, currents, 0.0)
    drop = numpy.zeros(count)
    residual = rhs - apply(drop)
    step = residual / diagonal
    rho = residual @ step
    scale = numpy.linalg.norm(rhs) or 1.0
    for _ in range(20 * count + 100):
        if numpy.linalg.norm(residual) <= tolerance * scale:
            return drop
        product = apply(step)
        alpha = rho / (step @ product)
        drop += alpha * step
        residual -= alpha * product
        preconditioned = residual / diagonal
        rho, previous = residual @ preconditioned, rho
        step = preconditioned + (rho / previous) * step
    raise ValueError("the solve did not converge")


def floating(network, fed):
    """Nodes that no path joins to a fed node."""
    parent = list(range(len(network.nodes)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second, _ in network.edges:
        parent[root(first)] = root(second)
    fed_roots = {root(node) for node in fed}
    return {node for node in range(len(network.nodes)) if root(node) not in fed_roots}


# Powers

def run_power(folder):
    """power_mw of a sign-off run, from its report.json."""
    report = json.loads((Path(folder) / "report.json").read_text())
    found = []

    def walk(item):
        if isinstance(item, dict):
            for key, value in item.items():
                if key == "power_mw" and isinstance(value, (int, float)):
                    found.append(float(value))
                else:
                    walk(value)
        elif isinstance(item, list):
            for value in item:
                walk(value)

    walk(report.get("figures", report))
    if not found:
        raise ValueError(f"{folder}/report.json gives no power_mw")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", default=str(ROOT / "build" / "rob" / "final.odb"),
                        help="the top's database, or a dump (.json) from --dump")
    parser.add_argument("--dump", help="write the grid here and stop (used under openroad -python)")
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff"),
                        help="folder of the levels' sign-off runs, for their power")
    parser.add_argument("--power", help="JSON of mW per partition master and for the top's own cells, in place of the runs")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V at the power's corner")
    parser.add_argument("--setrc", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "setRC.tcl"))
    parser.add_argument("--limit", type=float, default=1.5, help="drop limit in percent of the supply")
    arguments = parser.parse_args()

    if arguments.dump:
        dump(arguments.design, arguments.dump)
        return 0

    try:
        sheet, cut = kit_resistances(arguments.setrc)
        grid = load(arguments.design)
        if arguments.power:
            power = json.loads(Path(arguments.power).read_text())
        else:
            signoff = Path(arguments.signoff)
            power = {level: run_power(signoff / level) for level in ("rob_bank", "rob_release")}
            copies = sum(p["master"] == "rob_bank" for p in grid["partitions"])
            power["top"] = run_power(signoff / "rob") - copies * power["rob_bank"] - power["rob_release"]
        results = {}
        for net in NETS:
            network, loads, fed, missed = build(grid, net, sheet, cut)
            if not fed:
                raise ValueError(f"{net} has no M7 stripe of the top to feed it")
            currents = [0.0] * len(network.nodes)
            for owner, nodes in loads.items():
                master = next((p["master"] for p in grid["partitions"] if p["name"] == owner), "top")
                if not nodes:
                    raise ValueError(f"no via of {net} reaches {owner}")
                for node in nodes:
                    currents[node] += power[master] * 1e-3 / arguments.supply / len(nodes)
            cut_off = floating(network, fed) & {node for nodes in loads.values() for node in nodes}
            if cut_off:
                raise ValueError(f"{len(cut_off)} load points of {net} have no path to an M7 stripe")
            drops = solve(network, currents, fed)
            results[net] = {owner: (100.0 * max(drops[n] for n in nodes) / arguments.supply,
                                    100.0 * sum(drops[n] for n in nodes) / len(nodes) / arguments.supply, len(nodes))
                            for owner, nodes in loads.items()}
            print(f"{net}: {len(network.nodes)} nodes, {len(network.edges)} resistors, {len(fed)} fed on M7, "
                  f"{missed} vias off the grid's stripes")
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"ir-partitions: cannot measure the top's grid: {error} FAIL")
        return 2

    missed = False
    for net, owners in results.items():
        for owner, (worst, mean, count) in sorted(owners.items()):
            where = "the top's own cells" if owner == "top" else f"{owner}'s supply pins"
            print(f"{net} {owner}: worst {worst:.2f}%, mean {mean:.2f}% over {count} points at {where}")
            if owner != "top" and worst > arguments.limit:
                print(f"MISS: {net} drop {worst:.2f}% at {owner}'s supply pins, above {arguments.limit}%")
                missed = True
    figure = ", ".join(f"{net} {max(v[0] for k, v in owners.items() if k != 'top'):.2f}%"
                       for net, owners in results.items())
    print(f"ir-partitions: worst drop at a partition's supply pins {figure} (at most {arguments.limit}%) "
          f"{'MISS' if missed else 'PASS'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
