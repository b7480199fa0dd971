"""Supply electromigration at 1.25 times the workload's power against half of the technology LEF's DC limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# The sign-off ir check solves each net at the workload's power, pads' own current left out, and its NET.current.csv
# holds the amperes of every segment and via of that solution. So the currents are scaled by 1.25 here, once.
LOAD = 1.25
DERATING = 0.5
TILE = 10.0
EDGE = 0.005
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location",
          "Current"]


class CannotRun(Exception):
    pass


def read_limits(lef):
    """Layers in LEF order with their type and DCCURRENTDENSITY AVERAGE, in mA per um of width or per cut."""
    layers = []
    text = re.sub(r"#[^\n]*", "", Path(lef).read_text())
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        limit = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([-+.\deE]+)\s*;", body)
        layers.append((name, kind and kind.group(1), limit and float(limit.group(1))))
    if not layers:
        raise CannotRun(f"no layers found in {lef}")
    return layers


def tiles(x0, y0, x1, y1):
    for ix in range(math.floor(x0 / TILE), math.floor(x1 / TILE) + 1):
        for iy in range(math.floor(y0 / TILE), math.floor(y1 / TILE) + 1):
            yield ix, iy


def read_grid(path):
    """Wires and vias by net, with a tile index for each layer or layer pair. A via's metal on either side counts as a wire."""
    shapes = []
    index = defaultdict(list)

    def add(shape, key):
        shapes.append(shape)
        for tile in tiles(*shape["box"]):
            index[(shape["net"], key) + tile].append(shape)

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if fields[0] == "wire" and len(fields) == 7:
                    net, layer = fields[1:3]
                    box = tuple(float(value) for value in fields[3:7])
                    add({"kind": "wire", "net": net, "layer": layer, "box": box, "segments": ([], []),
                         "stubs": ([], [])}, layer)
                elif fields[0] == "via" and len(fields) == 9:
                    net, bottom, top = fields[1:4]
                    box = tuple(float(value) for value in fields[4:8])
                    add({"kind": "via", "net": net, "layers": (bottom, top), "box": box, "cuts": int(fields[8]),
                         "current": 0.0}, (bottom, top))
                    for layer in (bottom, top):
                        add({"kind": "via metal", "net": net, "layer": layer, "box": box, "segments": ([], []),
                             "stubs": ([], [])}, layer)
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CannotRun(f"{path} line {number} is not a wire or via: {line.strip()}")
    return shapes, index


def inside(box, x, y):
    return box[0] - EDGE <= x <= box[2] + EDGE and box[1] - EDGE <= y <= box[3] + EDGE


def holders(index, key, x0, y0, x1, y1):
    """Shapes that hold a row's midpoint, else those that hold one of its ends."""
    for points in ([((x0 + x1) / 2, (y0 + y1) / 2)], [(x0, y0), (x1, y1)]):
        found = []
        for x, y in points:
            for shape in index.get(key + (math.floor(x / TILE), math.floor(y / TILE)), []):
                if inside(shape["box"], x, y) and shape not in found:
                    found.append(shape)
        if found:
            return found
    return []


def on_grid(index, key, x, y):
    return any(inside(shape["box"], x, y) for shape in index.get(key + (math.floor(x / TILE), math.floor(y / TILE)), []))


def read_currents(path, net, index, adjacent):
    """Adds each row's current to the wire or via of the grid that holds it; counts the rows that none holds."""
    outside = {"segments": [0, 0.0, ""], "vias": [0, 0.0, ""]}
    with open(path) as stream:
        rows = csv.reader(stream)
        if [column.strip() for column in next(rows, [])] != HEADER:
            raise CannotRun(f"{path} does not begin with the header {','.join(HEADER)}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, amperes = (float(row[column]) for column in (1, 2, 4, 5, 6))
                if not math.isfinite(amperes):
                    raise ValueError
            except ValueError:
                raise CannotRun(f"{path} line {number} is not understood: {','.join(row)}")
            if layer0 not in adjacent or layer1 not in adjacent:
                raise CannotRun(f"{path} line {number} names a layer that the LEF does not route on")
            amperes = abs(amperes)
            if layer0 == layer1:
                along = 0 if abs(x1 - x0) >= abs(y1 - y0) else 1
                found = holders(index, (net, layer0), x0, y0, x1, y1)
                if not found:
                    outside["segments"][0] += 1
                    if amperes > outside["segments"][1]:
                        outside["segments"][1:] = [amperes, f"{layer0} ({x0:g}, {y0:g})"]
                    continue
                widest = max(found, key=lambda shape: shape["box"][3 - along] - shape["box"][1 - along])
                low, high = sorted((x0, x1) if along == 0 else (y0, y1))
                # The solver joins each pin node to a rail node at a slant. The stub's current enters the rail at
                # that node and is already in the rail's own segments, so a stub is judged alone and never added
                # to the segments beside it.
                slanted = x0 != x1 and y0 != y1
                if slanted and not all(on_grid(index, (net, layer0), x, y) for x, y in ((x0, y0), (x1, y1))):
                    widest["stubs"][along].append(amperes)
                else:
                    widest["segments"][along].append((low, high, amperes))
            else:
                pair = tuple(sorted((layer0, layer1), key=adjacent.index))
                found = holders(index, (net, pair), x0, y0, x1, y1)
                if not found:
                    outside["vias"][0] += 1
                    if amperes > outside["vias"][1]:
                        outside["vias"][1:] = [amperes, f"{layer0} ({x0:g}, {y0:g})"]
                    continue
                found[0]["current"] += amperes
    return outside


def widest_flow(segments):
    """The largest total current through one cross-section of a wire, over its parallel segments."""
    events = sorted([(low, 1, amperes) for low, high, amperes in segments] +
                    [(high, 0, -amperes) for low, high, amperes in segments])
    total = best = 0.0
    for _, _, change in events:
        total += change
        best = max(best, total)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--grid", required=True, help="supply_grid.tcl's output for the same database")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--ratios", help="file for each shape's share of its limit, for the maps")
    arguments = parser.parse_args()

    try:
        layers = read_limits(arguments.lef)
        routing = [name for name, kind, _ in layers if kind == "ROUTING"]
        limits = {name: value for name, _, value in layers}
        cut_between = {}
        for name, kind, _ in layers:
            position = [entry[0] for entry in layers].index(name)
            if kind == "CUT" and 0 < position < len(layers) - 1:
                cut_between[(layers[position - 1][0], layers[position + 1][0])] = name
        shapes, index = read_grid(arguments.grid)
        nets = sorted({shape["net"] for shape in shapes})
        outside = {}
        for net in nets:
            path = Path(arguments.ir) / f"{net}.current.csv"
            if not path.is_file():
                raise CannotRun(f"no {path} for the supply net {net}")
            outside[net] = read_currents(path, net, index, routing)
    except (CannotRun, OSError, StopIteration) as problem:
        print(f"Electromigration: FAIL (cannot judge: {problem})")
        return 1

    # Shares of the derated limit at 1.25 times the workload
    judged = []
    for shape in shapes:
        if shape["kind"] != "via":
            layer = shape["layer"]
            box = shape["box"]
            flows = [(1e3 * LOAD * max([widest_flow(shape["segments"][along])] + shape["stubs"][along]),
                      max(box[3 - along] - box[1 - along], 1e-6)) for along in (0, 1)]
            milliamps, width = max(flows, key=lambda flow: flow[0] / flow[1])
            allowed = DERATING * (limits.get(layer) or 0) * width
            unit = f"{milliamps:.3g} mA across {width:g} um of {shape['kind']}"
        else:
            # The kit states a cut layer's limit per cut
            layer = cut_between.get(shape["layers"])
            milliamps = 1e3 * LOAD * shape["current"] / max(shape["cuts"], 1)
            allowed = DERATING * (limits.get(layer) or 0)
            unit = f"{milliamps:.3g} mA per cut of {shape['cuts']}"
        if milliamps == 0:
            continue
        if not allowed:
            print(f"Electromigration: FAIL (cannot judge: the LEF gives no DCCURRENTDENSITY for {layer})")
            return 1
        judged.append((milliamps / allowed, layer, shape, unit))

    if not judged:
        print("Electromigration: FAIL (cannot judge: no current reached a grid wire or via)")
        return 1
    if arguments.ratios:
        with open(arguments.ratios, "w") as stream:
            for ratio, layer, shape, _ in judged:
                print(shape["net"], shape["kind"], layer, *shape["box"], f"{ratio:.4f}", sep="\t", file=stream)

    # Worst shape of each net and layer
    worst = {}
    for entry in judged:
        key = (entry[2]["net"], entry[1])
        if key not in worst or entry[0] > worst[key][0]:
            worst[key] = entry
    order = [name for name, _, _ in layers]
    for (net, layer), (ratio, _, shape, unit) in sorted(worst.items(), key=lambda item: (item[0][0], order.index(item[0][1]))):
        x0, y0, x1, y1 = shape["box"]
        print(f"{net:4} {layer:10} {100 * ratio:6.1f}% of the limit, {unit}, at ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
    for net, counts in outside.items():
        segments, vias = counts["segments"], counts["vias"]
        if not segments[0] and not vias[0]:
            continue
        print(f"{net}: not judged, as no grid shape holds them: {segments[0]} segments (at most {1e3 * segments[1]:.3g} mA, "
              f"{segments[2]}) and {vias[0]} vias (at most {1e3 * vias[1]:.3g} mA, {vias[2]}) in pins of cells, pads and SRAMs")

    over = sorted((entry for entry in judged if entry[0] > 1), key=lambda entry: -entry[0])
    ratio, layer, shape, unit = max(judged, key=lambda entry: entry[0])
    summary = (f"{len(judged)} grid shapes at {LOAD} times the workload against half the LEF limits, "
               f"worst {100 * ratio:.1f}% on {shape['net']} {layer}")
    if over:
        print(f"Electromigration: FAIL ({len(over)} of {summary})")
        for ratio, layer, shape, unit in over[:20]:
            print(f"  {shape['net']} {layer} {100 * ratio:.1f}%: {unit} at {shape['box']}")
        return 1
    print(f"Electromigration: PASS ({summary})")
    return 0


try:
    sys.exit(main())
except Exception as problem:
    print(f"Electromigration: FAIL (cannot judge: {type(problem).__name__}: {problem})")
    sys.exit(1)
