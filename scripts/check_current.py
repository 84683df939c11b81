"""DC current density of the supply grid against the technology LEF's DCCURRENTDENSITY.

Reads the static IR analysis's per-segment currents (NET.current.csv, in amperes) for every supply net and
checks each wire segment in mA per um of width and each via in mA per cut. A wire is first taken at its
layer's minimum width and a via as a single cut, which can only overstate the density. A wire that fails that
bound is measured against the narrowest supply shape of the final database at each of its ends, and fails when
an end lies in none. The worst figures printed are those bounds where they passed. Run with openroad -python.
"""

import argparse
import csv
import os
import re
import sys

import odb

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_lef_limits(path):
    limits = {}
    text = open(path).read()
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        kind = re.search(r"TYPE\s+(\w+)", body)
        if density:
            limits[name] = {
                "kind": kind.group(1) if kind else "",
                "limit": float(density.group(1)),
                "width": float(width.group(1)) if width else None,
            }
    return limits


def supply_shapes(block, net_name):
    """Boxes in um on each layer: the net's special wires and the supply pins of SRAMs, pads and bond pads."""
    scale = block.getDbUnitsPerMicron()
    shapes = {}

    def add(layer, box):
        shapes.setdefault(layer.getName(), []).append(
            (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))

    net = block.findNet(net_name)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                add(sbox.getTechLayer(), sbox)
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isCore():
            continue
        for layer, rect in iterm.getGeometries():
            add(layer, rect)
    return shapes


def narrowest_width(shapes, layer, x0, y0, x1, y1):
    """Width across the segment of the narrowest shape at either end. A segment through abutted pad cells
    lies in no single shape, so each end is measured on its own."""
    margin = 0.005
    widths = []
    for x, y in ((x0, y0), (x1, y1)):
        best = None
        for xl, yl, xh, yh in shapes.get(layer, []):
            if not (xl - margin <= x <= xh + margin and yl - margin <= y <= yh + margin):
                continue
            if y0 == y1 and x0 != x1:
                width = yh - yl
            elif x0 == x1 and y0 != y1:
                width = xh - xl
            else:
                width = min(xh - xl, yh - yl)
            if best is None or width < best:
                best = width
        if best is None:
            return None
        widths.append(best)
    return min(widths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.0, help="current factor, for the self-test")
    args = parser.parse_args()

    limits = read_lef_limits(args.lef)
    needed = set(LAYER_ORDER) | set(CUT_LAYERS.values())
    missing = sorted(needed - set(limits))
    if missing:
        print(f"CURRENT CHECK FAILED: no DCCURRENTDENSITY for {', '.join(missing)} in {args.lef}")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    failures = []
    for net in args.nets:
        path = os.path.join(args.ir, f"{net}.current.csv")
        if not os.path.exists(path):
            failures.append(f"{net}: no current file {path}")
            continue
        shapes = None
        worst = {}
        rows = 0
        with open(path) as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != COLUMNS:
                failures.append(f"{net}: unexpected columns {reader.fieldnames}")
                continue
            for row in reader:
                rows += 1
                try:
                    layers = (row["Node0 Layer"], row["Node1 Layer"])
                    x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                    x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                    current = abs(float(row["Current"])) * 1e3 * args.scale
                except (KeyError, TypeError, ValueError):
                    failures.append(f"{net}: unreadable line {reader.line_num}")
                    continue
                if layers[0] == layers[1]:
                    layer = layers[0]
                    if layer not in limits:
                        failures.append(f"{net}: line {reader.line_num} on unknown layer {layer}")
                        continue
                    width = limits[layer]["width"]
                    unit = "mA/um"
                    if current / width > limits[layer]["limit"]:
                        if shapes is None:
                            shapes = supply_shapes(block, net)
                        width = narrowest_width(shapes, layer, x0, y0, x1, y1)
                        if width is None:
                            failures.append(f"{net}: no {layer} shape holds the segment at ({x0}, {y0}) "
                                            f"to ({x1}, {y1}), {current:.3f} mA")
                            continue
                    density = current / width
                else:
                    pair = tuple(sorted(layers, key=lambda name: LAYER_ORDER.index(name)
                                        if name in LAYER_ORDER else -1))
                    layer = CUT_LAYERS.get(pair)
                    if layer is None:
                        failures.append(f"{net}: line {reader.line_num} joins {layers[0]} and {layers[1]}")
                        continue
                    density = current
                    unit = "mA/cut"
                ratio = density / limits[layer]["limit"]
                if ratio > worst.get(layer, (-1.0,))[0]:
                    worst[layer] = (ratio, density, unit, x0, y0)
                if ratio > 1.0:
                    failures.append(f"{net}: {layer} at ({x0}, {y0}) carries {density:.3f} {unit}, "
                                    f"limit {limits[layer]['limit']}")
        if rows == 0:
            failures.append(f"{net}: {path} has no segments")
        print(f"{net}: {rows} segments")
        for layer in sorted(worst, key=lambda name: -worst[name][0]):
            ratio, density, unit, x, y = worst[layer]
            print(f"  {layer:10s} worst {density:9.4f} {unit:6s} limit {limits[layer]['limit']:5.1f}  "
                  f"{100 * ratio:6.1f}%  at ({x}, {y})")

    if failures:
        for failure in failures[:20]:
            print(failure)
        print(f"CURRENT CHECK FAILED: {len(failures)} problems")
        return 1
    print("current check passed")
    return 0


sys.exit(main())
