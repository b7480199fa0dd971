#!/usr/bin/env python3
"""Power of a level at the workload by group, unit, domain, clock-tree part and register bank, as RST tables."""

import argparse
import collections
import csv
import json
import re
import sys

SUPPLY_V = 1.2
CLK_HZ = 1e9 / 8.695

UNITS = {
    "g_lane[0].u_ptr_interp": "pointer interpreter 0",
    "g_lane[1].u_ptr_interp": "pointer interpreter 1",
    "g_lane[2].u_ptr_interp": "pointer interpreter 2",
    "g_lane[3].u_ptr_interp": "pointer interpreter 3",
    "u_frame": "frame alignment",
    "u_slot_map": "slot map",
    "u_path_ctx": "path context",
    "u_poh": "path overhead",
    "u_trace": "trace",
    "u_delay_track": "delay tracker",
    "u_counters": "counters",
    "u_rx_fifo": "receive FIFO",
    "u_tx_fifo": "transmit FIFO",
    "u_spi": "SPI and registers",
    "u_regs": "SPI and registers",
    "u_mbist": "memory BIST",
    "u_reset_ctrl": "reset and clock logic",
    "u_rx_clock_monitor": "reset and clock logic",
    "u_tx_clock_monitor": "reset and clock logic",
}
UNIT_ORDER = list(dict.fromkeys(UNITS.values())) + ["pads"]
GROUPS = ["pads", "clock network", "sequential", "combinational", "macros"]
FIGURES = {"pads": "pad_power_mw", "clock network": "clock_power_mw", "sequential": "sequential_power_mw",
           "combinational": "combinational_power_mw", "macros": "macro_power_mw"}


def fail(message):
    print(f"power report: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    return rows


def mw(watts):
    return f"{watts * 1e3:.2f}"


def table(header, rows, title=None):
    """A simple RST table."""
    cells = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, "-" * len(title), ""]
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)))
    lines.append(rule)
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines) + "\n\n"


def unit_of_name(name):
    parts = name.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        if parts[1] not in UNITS:
            fail(f"no unit for {name}")
        return UNITS[parts[1]]
    return None


class Design:
    def __init__(self, folder):
        self.power = {}
        self.cell = {}
        for row in read_tsv(f"{folder}/instances.tsv"):
            self.power[row["instance"]] = tuple(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
            self.cell[row["instance"]] = row["cell"]
        self.clock_only = {row["instance"]: float(row["clock_internal_w"]) for row in read_tsv(f"{folder}/registers.tsv")}
        self.registers = {}
        self.clock_cells = {}
        for row in read_tsv(f"{folder}/groups.tsv"):
            target = self.registers if row["group"] == "register" else self.clock_cells
            target[row["instance"]] = row["clocks"]
        self.gates = {row["instance"]: row for row in read_tsv(f"{folder}/gates.tsv")}
        self.pin_cap = {(row["cell"], row["pin"]): float(row["capacitance_f"]) for row in read_tsv(f"{folder}/pins.tsv")}
        self.driven = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.nets = {}
        for row in read_tsv(f"{folder}/nets.tsv"):
            loads = [load.rsplit(":", 1) for load in row["loads"].split()]
            self.nets[row["net"]] = (row["driver"], loads, row["wire_f"], row["pin_f"])
            if row["driver"]:
                self.driven[row["driver"]].append(row["net"])
            for inst, pin in loads:
                self.inputs[inst].append((row["net"], pin))
        self.group = {inst: self.group_of(inst) for inst in self.power}

    def group_of(self, inst):
        cell = self.cell[inst]
        if cell.startswith("sg13g2_IOPad"):
            return "pads"
        if cell.startswith("RM_IHPSG13"):
            return "macros"
        if inst in self.registers:
            return "sequential"
        if inst in self.clock_cells:
            return "clock network"
        return "combinational"

    def loads_of(self, inst):
        for net in self.driven.get(inst, []):
            for load, pin in self.nets[net][1]:
                yield net, load, pin

    def total(self, inst):
        return sum(self.power[inst])


def resolve(design, known, label):
    """Labels for every instance: known ones as given, others by the labels of their fanout, else their fanin."""
    resolved = dict(known)
    state = {}

    def by_fanout(inst):
        stack = [(inst, iter(list(design.loads_of(inst))), collections.Counter())]
        state[inst] = "open"
        while stack:
            current, loads, votes = stack[-1]
            advanced = False
            for _, load, _ in loads:
                if load in resolved:
                    votes[resolved[load]] += 1
                elif load in design.power and design.group[load] == "combinational":
                    if state.get(load) is None:
                        state[load] = "open"
                        stack.append((load, iter(list(design.loads_of(load))), collections.Counter()))
                        advanced = True
                        break
                    if state.get(load) == "done" and load in resolved:
                        votes[resolved[load]] += 1
            if advanced:
                continue
            stack.pop()
            state[current] = "done"
            if votes:
                resolved[current] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            if stack:
                parent_votes = stack[-1][2]
                if current in resolved:
                    parent_votes[resolved[current]] += 1

    for inst in design.power:
        if inst not in resolved and design.group[inst] == "combinational" and state.get(inst) is None:
            by_fanout(inst)

    # What drives only pads, ports or nothing takes the label of its drivers
    for _ in range(4):
        for inst in design.power:
            if inst in resolved:
                continue
            votes = collections.Counter()
            for net, _ in design.inputs.get(inst, []):
                driver = design.nets[net][0]
                if driver in resolved:
                    votes[resolved[driver]] += 1
            if votes:
                resolved[inst] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
    return {inst: resolved.get(inst, label) for inst in design.power}


class Tree:
    """Clock trees from each root: nodes are clock-network cells, sinks are register and macro clock pins."""

    def __init__(self, design):
        self.design = design
        self.children = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.parent = {}
        for inst in design.clock_cells:
            if design.group[inst] == "pads" and inst not in ("u_pad_clk", "u_pad_rx_clk", "u_pad_tx_clk"):
                continue
            for _, load, pin in design.loads_of(inst):
                if load not in design.power:
                    continue
                if load in design.clock_cells and design.group[load] == "clock network":
                    if pin == "GATE":
                        continue
                    self.children[inst].append(load)
                    self.parent[load] = inst
                elif design.group[load] in ("sequential", "macros") and "CLK" in pin:
                    self.sinks[inst].append((load, pin))
        self.level = {}
        self.below = {}
        for root in ("u_pad_clk", "u_pad_rx_clk", "u_pad_tx_clk"):
            self.walk(root)
        self.share = collections.defaultdict(float)
        for root in ("u_pad_clk", "u_pad_rx_clk", "u_pad_tx_clk"):
            self.spread(root, 0.0)

    def walk(self, root):
        order = [root]
        self.level[root] = 0
        for inst in order:
            for child in self.children[inst]:
                self.level[child] = self.level[inst] + 1
                order.append(child)
        for inst in reversed(order):
            self.below[inst] = len(self.sinks[inst]) + sum(self.below[child] for child in self.children[inst])

    def spread(self, root, carried):
        stack = [(root, carried)]
        while stack:
            inst, carried = stack.pop()
            own = 0.0 if inst.startswith("u_pad_") else self.design.total(inst)
            if self.below[inst]:
                carried += own / self.below[inst]
            for sink, _ in self.sinks[inst]:
                self.share[sink] += carried
            for child in self.children[inst]:
                stack.append((child, carried))

    def nodes(self, root):
        order = [root]
        for inst in order:
            order.extend(self.children[inst])
        return [inst for inst in order if not inst.startswith("u_pad_")]


def part_of(inst, cell):
    if "lgcp" in cell:
        return "clock gates"
    for prefix, part in (("clk_root", "root and trunk"), ("u_core/clk_trunk", "root and trunk"),
                         ("clkbuf_leaf_", "leaf buffers"), ("u_core/clkleaf", "cluster buffers"),
                         ("clkload", "dummy loads"), ("u_core/clksram", "SRAM clock buffers"),
                         ("clkbuf_", "tree buffers")):
        if inst.startswith(prefix):
            return part
    return "other"


PAD_DOMAINS = [(r"rx_(data_\d+|j0|clk)", "rx_clk"), (r"tx_.*", "tx_clk"), (r"spi_.*|clk", "clk"),
               (r"rst_n|scan_en|test_mode|(io)?v(dd|ss)_[ew]\d+", "none")]
ENABLE_MARGIN_NS = 0.4
PLAN_MINIMUM = 4


def read_figures(path, corner=None):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["FIGURE"]:
                    if corner:
                        figures[(corner, words[1])] = float(words[2])
                    else:
                        figures[(words[1], words[2])] = float(words[3])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not figures:
        fail(f"{path} has no figures")
    return figures


def flop_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--banks", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off report.json")
    parser.add_argument("--slack", required=True, help="setup slack at register inputs, slow corner")
    parser.add_argument("--whatif", required=True, help="folder of the in-place what-if")
    parser.add_argument("--cts", required=True, help="prefix of the tree stages' power logs")
    parser.add_argument("--cts-flow-log", required=True)
    parser.add_argument("--cts-trial-log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", default="release 1.1", help="name of the measured layout in the tables")
    args = parser.parse_args()

    args.cts_logs = {"flow": args.cts_flow_log, "trial": args.cts_trial_log}
    design = Design(args.tables)
    with open(args.signoff) as handle:
        figures = json.load(handle)["checks"]["power"]["figures"]
    signoff_mw = {key: value["value"] for key, value in figures.items()}
    out = []

    # Groups
    sums = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    for inst, power in design.power.items():
        for index in range(3):
            sums[design.group[inst]][index] += power[index]
    total = sum(sum(values) for values in sums.values())
    difference = total * 1e3 / signoff_mw["power_mw"] - 1
    if abs(difference) > 0.02:
        fail(f"total {total * 1e3:.2f} mW is {difference:+.1%} off sign-off's {signoff_mw['power_mw']:.2f} mW")
    rows = []
    for group in GROUPS:
        internal, switching, leakage = sums[group]
        rows.append([group, mw(internal), mw(switching), f"{leakage * 1e6:.1f}", mw(internal + switching + leakage),
                     f"{signoff_mw[FIGURES[group]]:.2f}"])
    rows.append(["total", mw(sum(v[0] for v in sums.values())), mw(sum(v[1] for v in sums.values())),
                 f"{sum(v[2] for v in sums.values()) * 1e6:.1f}", mw(total), f"{signoff_mw['power_mw']:.2f}"])
    out.append(table(["group", "internal mW", "switching mW", "leakage uW", "total mW", "sign-off mW"], rows,
                     "Power by group"))

    # Units and domains
    tree = Tree(design)
    known = {}
    for inst in design.power:
        unit = unit_of_name(inst)
        if design.group[inst] == "pads":
            known[inst] = "pads"
        elif unit:
            known[inst] = unit
    units = resolve(design, known, "top level")
    clock_units = collections.defaultdict(float)
    for inst in tree.share:
        clock_units[units[inst]] += tree.share[inst]
    unit_sums = collections.defaultdict(lambda: collections.defaultdict(float))
    for inst in design.power:
        group = design.group[inst]
        if group != "clock network":
            unit_sums[units[inst]][group] += design.total(inst)
    clock_total = sums["clock network"]
    clock_spread = sum(clock_units.values())
    rows = []
    flops = collections.Counter(units[inst] for inst in design.clock_only)
    for unit in UNIT_ORDER + sorted(set(unit_sums) - set(UNIT_ORDER)):
        values = unit_sums[unit]
        clock = clock_units.get(unit, 0.0)
        if sum(values.values()) + clock < 5e-6:
            continue
        rows.append([unit, flops.get(unit, 0), mw(values["sequential"]), mw(clock), mw(values["combinational"]),
                     mw(values["macros"]), mw(values["pads"]),
                     mw(sum(values.values()) + clock)])
    unspread = sum(clock_total) - clock_spread
    rows.append(["clock cells with no register below them", "", "", mw(unspread), "", "", "", mw(unspread)])
    out.append(table(["unit", "flops", "sequential mW", "clock tree mW", "combinational mW", "macros mW", "pads mW",
                      "total mW"], rows, "Power by unit"))

    domains_known = {}
    for inst, clocks in list(design.registers.items()) + list(design.clock_cells.items()):
        domains_known[inst] = clocks or "none"
    # Pads take the clock to which the constraints time their port
    for inst in design.power:
        if design.group[inst] == "pads":
            port = inst[len("u_pad_"):]
            for pattern, clock in PAD_DOMAINS:
                if re.fullmatch(pattern, port):
                    domains_known[inst] = clock
                    break
            else:
                fail(f"no clock for the pad {inst}")
    domains = resolve(design, domains_known, "none")
    domain_sums = collections.defaultdict(lambda: collections.defaultdict(float))
    for inst in design.power:
        domain = domains[inst].replace("tx_clk_out", "tx_clk").replace("tx_clk,tx_clk", "tx_clk")
        domain_sums[domain][design.group[inst]] += design.total(inst)
    rows = []
    for domain in sorted(domain_sums, key=lambda name: -sum(domain_sums[name].values())):
        values = domain_sums[domain]
        if sum(values.values()) < 5e-6:
            continue
        rows.append([domain] + [mw(values[group]) for group in GROUPS] + [mw(sum(values.values()))])
    out.append(table(["domain"] + [f"{group} mW" for group in GROUPS] + ["total mW"], rows, "Power by clock domain"))

    # Clock network of clk
    nodes = tree.nodes("u_pad_clk")
    flops_clk = [inst for inst in design.clock_only if design.registers.get(inst) == "clk"]

    def net_caps(inst):
        wire = pins = 0.0
        for net in design.driven.get(inst, []):
            _, _, wire_f, pin_f = design.nets[net]
            if wire_f == "":
                fail(f"no capacitance for the clock net {net}")
            wire += float(wire_f)
            pins += float(pin_f)
        return wire, pins

    def input_cap(inst):
        cell = design.cell[inst]
        pin = "CLK" if "lgcp" in cell else "A"
        if (cell, pin) not in design.pin_cap:
            fail(f"no input capacitance for {cell}/{pin}")
        return design.pin_cap[(cell, pin)]

    def summarise(members):
        wire = pins = internal = switching = inputs = 0.0
        for inst in members:
            caps = net_caps(inst)
            wire += caps[0]
            pins += caps[1]
            inputs += input_cap(inst)
            internal += design.power[inst][0]
            switching += design.power[inst][1]
        return [len(members), f"{inputs * 1e12:.2f}", f"{wire * 1e12:.2f}", f"{pins * 1e12:.2f}", mw(internal),
                mw(switching), mw(internal + switching)]

    header = ["count", "input pF", "driven wire pF", "driven pin pF", "internal mW", "switching mW", "total mW"]
    by_part = collections.defaultdict(list)
    by_size = collections.defaultdict(list)
    by_level = collections.defaultdict(list)
    for inst in nodes:
        by_part[part_of(inst, design.cell[inst])].append(inst)
        by_size[design.cell[inst]].append(inst)
        by_level[tree.level[inst]].append(inst)
    rows = [[part] + summarise(members) for part, members in sorted(by_part.items(), key=lambda item: -len(item[1]))]
    rows.append(["all"] + summarise(nodes))
    clock_pins = sum(design.clock_only[inst] for inst in flops_clk)
    out.append(table(["part"] + header, rows, "Clock network of clk by part"))
    rows = [[cell] + summarise(members) for cell, members in sorted(by_size.items())]
    out.append(table(["cell"] + header, rows, "Clock network of clk by cell"))
    rows = []
    for level in sorted(by_level):
        members = by_level[level]
        sizes = collections.Counter(design.cell[inst].replace("sg13g2_", "") for inst in members)
        rows.append([level, " ".join(f"{cell}:{count}" for cell, count in sorted(sizes.items()))] + summarise(members))
    out.append(table(["level", "cells"] + header, rows, "Clock network of clk by level"))
    sink_count = tree.below["u_pad_clk"]
    out.append(f"The tree of ``clk`` reaches {sink_count} clock pins ({len(flops_clk)} flops). Their clock pins take "
               f"{mw(clock_pins)} mW of the flops' internal power with data, scan and reset pins held still.\n\n")

    # Clock gates
    rows = []
    for gate in sorted(design.gates):
        below = [inst for inst in tree.nodes(gate)]
        flops_below = []
        order = [gate]
        for inst in order:
            order.extend(tree.children[inst])
            flops_below.extend(sink for sink, _ in tree.sinks[inst] if sink in design.clock_only)
        banks = sorted({re.sub(r"\[\d+\]$", "", flop_key(flop)) for flop in flops_below})
        rows.append([gate, len(flops_below), f"{float(design.gates[gate]['enable_duty']):.4f}",
                     mw(sum(design.total(inst) for inst in below)),
                     mw(sum(design.total(flop) for flop in flops_below)), ", ".join(banks[:2]) + (" ..." if len(banks) > 2 else "")])
    out.append(table(["gate", "flops", "enable duty", "gate and tree mW", "flops mW", "registers"], rows,
                     "Clock gates"))

    # Register banks
    banks = read_tsv(args.banks)
    by_key = {flop_key(inst): inst for inst in design.clock_only}
    gated = set()
    for gate in design.gates:
        order = [gate]
        for inst in order:
            order.extend(tree.children[inst])
            gated.update(sink for sink, _ in tree.sinks[inst])
    slack = {row["instance"]: float(row["setup_slack_ns"]) for row in read_tsv(args.slack)}
    matched = set()
    entries = []
    for row in banks:
        flops_of = [by_key[bit] for bit in row["bits"].split(",") if bit in by_key]
        matched.update(flops_of)
        cycles = int(row["cycles"])
        duty = int(row["loads"]) / cycles if cycles else 0.0
        change = int(row["changes"]) / cycles if cycles else 0.0
        pins = sum(design.clock_only[flop] for flop in flops_of)
        share = sum(tree.share[flop] for flop in flops_of)
        entries.append({
            "bank": row["bank"], "width": int(row["width"]), "flops": flops_of, "clock": row["clock"],
            "gated": bool(row.get("gate")) or any(flop in gated for flop in flops_of),
            "duty": duty, "change": change, "pins": pins, "share": share, "wasted": (pins + share) * (1 - duty),
            "slack": min((slack[flop] for flop in flops_of if flop in slack), default=float("inf")),
            "unit": units[flops_of[0]] if flops_of else "unmatched"})
    unmatched = [inst for inst in design.clock_only if inst not in matched]
    entries.sort(key=lambda entry: -entry["wasted"])
    rows = []
    for rank, entry in enumerate(entries[:40], 1):
        rows.append([rank, f"``{entry['bank']}``", entry["unit"], entry["width"], len(entry["flops"]),
                     entry["clock"] + (" (gated)" if entry["gated"] else ""), f"{entry['duty']:.2%}",
                     f"{entry['change']:.2%}", f"{entry['pins'] * 1e6:.1f}", f"{entry['share'] * 1e6:.1f}",
                     f"{entry['wasted'] * 1e6:.1f}"])
    out.append(table(["rank", "bank", "unit", "width", "flops", "clock", "load duty", "change duty",
                      "clock pins uW", "tree share uW", "on hold uW"], rows, "Register banks by clock power on hold"))
    outside = [entry for entry in entries if not entry["flops"]]
    entries = [entry for entry in entries if entry["flops"]]
    families = collections.defaultdict(list)
    for entry in entries:
        families[re.sub(r"\[\d+\]", "[*]", entry["bank"])].append(entry)
    rows = []
    for rank, (family, members) in enumerate(sorted(families.items(), key=lambda item: -sum(e["wasted"] for e in item[1])), 1):
        widths = sorted({entry["width"] for entry in members})
        duties = [entry["duty"] for entry in members]
        flops_count = sum(len(entry["flops"]) for entry in members)
        mean = sum(entry["duty"] * len(entry["flops"]) for entry in members) / flops_count if flops_count else 0.0
        unit_names = {entry["unit"] for entry in members}
        unit = unit_names.pop() if len(unit_names) == 1 else re.sub(r" \d+$", "", members[0]["unit"]) + "s"
        rows.append([rank, f"``{family}``", unit, len(members),
                     str(widths[0]) if len(widths) == 1 else f"{widths[0]}-{widths[-1]}", flops_count,
                     f"{mean:.2%}", f"{min(duties):.2%} - {max(duties):.2%}",
                     mw(sum(entry["pins"] + entry["share"] for entry in members)),
                     mw(sum(entry["wasted"] for entry in members))])
    out.append(table(["rank", "banks, indices as [*]", "unit", "banks", "width", "flops", "load duty",
                      "load duty range", "clock pins and tree mW", "on hold mW"], rows,
                     "Every register bank, in families, by clock power on hold"))
    classes = [(0, 0.01, "below 1%"), (0.01, 0.1, "1% to 10%"), (0.1, 0.5, "10% to 50%"), (0.5, 0.999999, "50% to 100%"),
               (0.999999, 2, "every cycle")]
    rows = []
    for low, high, label in classes:
        members = [entry for entry in entries if low <= entry["duty"] < high]
        rows.append([label, len(members), sum(len(entry["flops"]) for entry in members),
                     mw(sum(entry["pins"] + entry["share"] for entry in members)),
                     mw(sum(entry["wasted"] for entry in members))])
    rows.append(["all", len(entries), sum(len(entry["flops"]) for entry in entries),
                 mw(sum(entry["pins"] + entry["share"] for entry in entries)), mw(sum(entry["wasted"] for entry in entries))])
    out.append(table(["load duty", "banks", "flops", "clock pins and tree mW", "on hold mW"], rows,
                     "Register banks by load duty"))
    out.append(f"{len(outside)} banks of {sum(entry['width'] for entry in outside)} bits have no flop in the final "
               f"netlist. ")
    out.append(f"{len(matched)} flops belong to a bank and {len(unmatched)} do not "
               f"({mw(sum(design.clock_only[inst] + tree.share[inst] for inst in unmatched))} mW of clock pins and tree "
               f"share).\n\n")

    # Banks without an enable, by how often they change
    always = [entry for entry in entries if entry["duty"] >= 0.999999]
    rows = []
    for low, high, label in ((0, 0.01, "below 1%"), (0.01, 0.1, "1% to 10%"), (0.1, 0.5, "10% to 50%"), (0.5, 2, "50% to 100%")):
        members = [entry for entry in always if low <= entry["change"] < high]
        rows.append([label, len(members), sum(len(entry["flops"]) for entry in members),
                     mw(sum(entry["pins"] + entry["share"] for entry in members)),
                     mw(sum((entry["pins"] + entry["share"]) * (1 - entry["change"]) for entry in members))])
    out.append(table(["change duty", "banks", "flops", "clock pins and tree mW", "on unchanged cycles mW"], rows,
                     "Banks that load on every cycle, by change duty"))
    rows = []
    always.sort(key=lambda entry: -(entry["pins"] + entry["share"]) * (1 - entry["change"]))
    for entry in always[:15]:
        rows.append([f"``{entry['bank']}``", entry["unit"], len(entry["flops"]), entry["clock"], f"{entry['change']:.2%}",
                     mw(entry["pins"] + entry["share"])])
    out.append(table(["bank", "unit", "flops", "clock", "change duty", "clock pins and tree mW"], rows,
                     "Banks that load on every cycle, the 15 with most clock power on unchanged cycles"))

    # Smaller buffers in the clk tree
    figures_of = {}
    for corner in ("typ", "slow", "fast"):
        figures_of.update(read_figures(f"{args.whatif}/{corner}.txt"))
    area = {row["cell"]: float(row["area_um2"]) for row in read_tsv(f"{args.tables}/cells.tsv")}
    swaps = {}
    with open(f"{args.whatif}/swaps.txt") as handle:
        for line in handle:
            name, cell = line.split()
            swaps[name] = cell
    dummies = [inst for inst in nodes if inst.startswith("clkload")]
    area_change = sum(area[cell] - area[design.cell[name]] for name, cell in swaps.items()) \
        - sum(area[design.cell[inst]] if design.cell[inst] in area else 0.0 for inst in dummies)
    before = collections.Counter(design.cell[name] for name in swaps)
    after = collections.Counter(swaps.values())
    rows = [
        ["clk tree, typical (mW)", figures_of[("typ", "before_tree_mw")], figures_of[("typ", "after_tree_mw")]],
        ["clk registers, typical (mW)", figures_of[("typ", "before_registers_mw")], figures_of[("typ", "after_registers_mw")]],
        ["buffers buf_2/4/8/16", "/".join(str(before[f"sg13g2_buf_{size}"]) for size in (2, 4, 8, 16)),
         "/".join(str(after[f"sg13g2_buf_{size}"]) for size in (2, 4, 8, 16))],
        ["dummy loads", len(dummies), 0],
        ["clock-pin slew, typical (ns)", figures_of[("typ", "before_clock_pin_slew_max_ns")],
         figures_of[("typ", "after_clock_pin_slew_max_ns")]],
    ]
    for corner in ("slow", "typ", "fast"):
        rows.append([f"clk arrival, {corner} (ns)",
                     "{} to {}, mean {}".format(*(figures_of[(corner, f"before_arrival_{key}_ns")] for key in ("min", "max", "mean"))),
                     "{} to {}, mean {}".format(*(figures_of[(corner, f"after_arrival_{key}_ns")] for key in ("min", "max", "mean")))])
    for corner in ("slow", "typ", "fast"):
        rows.append([f"setup / hold WNS, {corner} (ns)",
                     f"{figures_of[(corner, 'before_setup_wns_ns')]} / {figures_of[(corner, 'before_hold_wns_ns')]}",
                     f"{figures_of[(corner, 'after_setup_wns_ns')]} / {figures_of[(corner, 'after_hold_wns_ns')]}"])
    rows.append(["cell area (um2)", "", f"{area_change:+.0f}"])
    out.append(table(["figure", args.release, "smaller buffers, in place"], rows,
                     "Estimate: the clk tree with smaller buffers, in place"))

    trial = {}
    for tag in ("flow", "trial"):
        trial[tag] = read_figures(f"{args.cts}_{tag}.log", corner=tag)
        with open(f"{args.cts_logs[tag]}") as handle:
            for line in handle:
                match = re.match(r"cts: (setup slow|hold  fast) all +worst +(\S+) ns", line)
                if match:
                    trial[tag][(tag, match.group(1).replace("  ", " "))] = float(match.group(2))
                match = re.match(r"cts: cells (\d+), cell area (\d+) um2", line)
                if match:
                    trial[tag][(tag, "area")] = int(match.group(2))
                match = re.match(r"cts: clk +clock arrival .*: (\S+) to (\S+) ns, mean (\S+) ns", line)
                if match:
                    trial[tag][(tag, "arrival")] = f"{match.group(1)} to {match.group(2)}, mean {match.group(3)}"
                match = re.search(r"Inserted (\d+) hold buffers", line)
                if match:
                    trial[tag][(tag, "hold buffers")] = int(match.group(1))
    rows = []
    for label, key in (("clock network, all clocks, typical (mW)", "clock_network_mw"), ("registers, typical (mW)", "registers_mw"),
                       ("clock-pin slew, typical (ns)", "clock_pin_slew_max_ns"), ("setup WNS, slow (ns)", "setup slow"),
                       ("hold WNS, fast (ns)", "hold fast"), ("hold buffers added", "hold buffers"),
                       ("clk arrival, slow (ns)", "arrival"), ("cell area (um2)", "area")):
        if ("flow", key) not in trial["flow"] or ("trial", key) not in trial["trial"]:
            fail(f"no figure {key} from the tree stages")
        rows.append([label, trial["flow"][("flow", key)], trial["trial"][("trial", key)]])
    out.append(table(["figure after the tree stage", "release 1.0's settings", "smaller buffers, no dummy loads"], rows,
                     "Estimate: the clk tree built again with smaller buffers"))

    # Clock gates in front of the low-duty banks
    existing = [gate for gate in design.gates]
    gate_cost = sum(design.power[gate][0] + design.power[gate][2] for gate in existing) / len(existing)
    sinks = tree.below["u_pad_clk"]
    tree_clk = sum(design.total(inst) for inst in nodes)
    ratio = figures_of[("typ", "after_tree_mw")] / figures_of[("typ", "before_tree_mw")]

    def saving(entry, scale, duty_key="duty"):
        width = len(entry["flops"])
        per_sink = entry["share"] / width * (scale if entry["clock"] == "clk" else 1.0)
        duty = entry[duty_key]
        return entry["pins"] * (1 - duty) + per_sink * (width * (1 - duty) - 1) - gate_cost

    candidates = [entry for entry in entries if entry["duty"] < 0.999999 and not entry["gated"]]
    rows = []
    plans = {}
    for minimum in (1, 2, 4, 8, 16):
        for scale, label in ((1.0, f"{args.release}'s tree"), (ratio, "smaller buffers")):
            chosen = [entry for entry in candidates if len(entry["flops"]) >= minimum and saving(entry, scale) > 0]
            bits = sum(len(entry["flops"]) for entry in chosen)
            total_saving = sum(saving(entry, scale) for entry in chosen)
            plans[(minimum, label)] = (chosen, total_saving)
            rows.append([minimum, label, len(chosen), bits, mw(total_saving),
                         f"{len(chosen) * area['sg13g2_slgcp_1'] - bits * area['sg13g2_mux2_1']:+.0f}",
                         sum(1 for entry in chosen if entry["slack"] < ENABLE_MARGIN_NS)])
    out.append(table(["smallest bank", "tree", "gates", "flops gated", "saving mW", "area um2",
                      f"gates with D slack under {ENABLE_MARGIN_NS} ns"], rows,
                     "Estimate: clock gates in front of the banks that gain"))
    out.append(f"A gate costs {gate_cost * 1e6:.2f} uW, the mean internal and leakage power of the design's "
               f"{len(existing)} gates. The clk tree takes {mw(tree_clk)} mW over {sinks} clock pins. With smaller "
               f"buffers it would take {ratio:.3f} times as much.\n\n")

    chosen, gating = plans[(PLAN_MINIMUM, "smaller buffers")]
    alone = plans[(PLAN_MINIMUM, f"{args.release}'s tree")][1]
    tree_saving = (figures_of[("typ", "before_tree_mw")] - figures_of[("typ", "after_tree_mw")]
                   + figures_of[("typ", "before_registers_mw")] - figures_of[("typ", "after_registers_mw")]) * 1e-3
    rows = []
    by_unit = collections.defaultdict(list)
    for entry in chosen:
        by_unit[entry["unit"]].append(entry)
    for unit in UNIT_ORDER:
        if unit in by_unit:
            members = by_unit[unit]
            rows.append([unit, len(members), sum(len(entry["flops"]) for entry in members),
                         f"{min(entry['slack'] for entry in members):.3f}", mw(sum(saving(entry, ratio) for entry in members))])
    rows.append(["all", len(chosen), sum(len(entry["flops"]) for entry in chosen),
                 f"{min(entry['slack'] for entry in chosen):.3f}", mw(gating)])
    out.append(table(["unit", "gates", "flops gated", "worst D slack, slow (ns)", "saving mW"], rows,
                     f"Estimate: clock gates on banks of {PLAN_MINIMUM} or more flops, with smaller buffers"))
    late = sorted((entry for entry in chosen if entry["slack"] < ENABLE_MARGIN_NS), key=lambda entry: entry["slack"])
    out.append("Gated banks with under {} ns of setup slack at a flop's D pin at the slow corner: {}.\n\n".format(
        ENABLE_MARGIN_NS, ", ".join(f"``{entry['bank']}`` ({entry['slack']:.3f} ns)" for entry in late) or "none"))
    rewritten = [entry for entry in entries if entry["duty"] >= 0.999999 and not entry["gated"]
                 and len(entry["flops"]) >= PLAN_MINIMUM and saving(entry, ratio, "change") > 0]
    rewrite = sum(saving(entry, ratio, "change") for entry in rewritten)
    out.append(f"Registers that load on every cycle could take an enable in the RTL that is asserted only when their "
               f"value changes. With a gate on each of the {len(rewritten)} such banks of {PLAN_MINIMUM} or more flops "
               f"({sum(len(entry['flops']) for entry in rewritten)} flops) that would gain, at their change duty and with "
               f"smaller buffers, they would save a further {mw(rewrite)} mW.\n\n")
    rows = [[args.release, mw(total), "", ""],
            ["smaller buffers", mw(total - tree_saving), mw(tree_saving), ""],
            [f"clock gates, banks of {PLAN_MINIMUM} or more", mw(total - alone), mw(alone), len(chosen)],
            ["both", mw(total - tree_saving - gating), mw(tree_saving + gating), len(chosen)]]
    out.append(table(["plan", "total mW", "saving mW", "gates"], rows, "Estimate: total power at the workload"))

    with open(args.out, "w") as handle:
        handle.write(".. Generated by make power-report (scripts/power_report.py). Do not edit.\n\n")
        handle.write("".join(out))
    print(f"power report: total {total * 1e3:.2f} mW, sign-off {signoff_mw['power_mw']:.2f} mW ({difference:+.2%})")


if __name__ == "__main__":
    main()
