"""Fits capacitance and resistance per micron of each routing layer, and per via, to an extracted layout.

    openroad -no_init -exit -python scripts/fit_layer_rc.py SPEF ODB

Each signal net without a non-default rule gives one equation: its total capacitance (and the sum of its
resistors) in the SPEF against its routed length on each layer and its number of vias in the database. The
least-squares solution is what flow/layer_rc.tcl takes.
"""

import sys

import numpy
import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PATH_STARTS = ("PATH", "JUNCTION", "SHORT", "VWIRE")


def read_spef(path):
    """Total capacitance and the sum of resistors of each net, by name."""
    names, capacitance, resistance = {}, {}, {}
    section, net = None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line[:2].startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key)
                capacitance[net] = float(total)
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "net"
            elif line.startswith("*END"):
                section, net = None, None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    if not capacitance:
        raise SystemExit(f"error: no nets in {path}")
    return capacitance, resistance


def net_lengths(wire):
    """Microns of wire on each routing layer and the number of vias."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = 0
    starts = {getattr(odb.dbWireDecoder, name) for name in PATH_STARTS}
    points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation in starts:
            previous = None
        elif operation in points:
            x, y = decoder.getPoint()[:2]
            if previous is not None:
                layer = decoder.getLayer().getName()
                if layer in lengths:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / 1000.0
            previous = (x, y)
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
    return [lengths[layer] for layer in LAYERS] + [vias]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    capacitance, resistance = read_spef(sys.argv[1])
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[2])
    block = database.getChip().getBlock()
    rows, caps, ohms = [], [], []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getNonDefaultRule() is not None or net.getWire() is None:
            continue
        name = net.getName().replace("\\", "")
        if name not in capacitance:
            continue
        rows.append(net_lengths(net.getWire()))
        caps.append(capacitance[name])
        ohms.append(resistance[name])
    if len(rows) < 100:
        raise SystemExit(f"error: only {len(rows)} nets of the database are in the SPEF")
    rows, caps, ohms = numpy.array(rows), numpy.array(caps), numpy.array(ohms)
    per_cap = numpy.linalg.lstsq(rows, caps, rcond=None)[0]
    per_ohm = numpy.linalg.lstsq(rows, ohms, rcond=None)[0]
    print(f"{len(rows)} nets")
    for name, cap, ohm in zip(LAYERS + ["via"], per_cap, per_ohm):
        unit = "each" if name == "via" else "per um"
        print(f"{name:7s} {cap * 1000:.4f} fF {unit}  {ohm:.3f} ohm {unit}")
    totals = rows.sum(axis=0)
    print(f"capacitance: extracted {caps.sum():.1f} pF, fit {(rows @ per_cap).sum():.1f} pF")
    print(f"wire {totals[:4].sum():.0f} um, {int(totals[4])} vias, one via every {totals[:4].sum() / totals[4]:.2f} um")


main()
