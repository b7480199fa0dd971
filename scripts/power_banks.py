"""Load and change duty of every register bank over the testbench's workload run."""

import argparse
import json
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

FLOP = re.compile(r"^\$_?(\w*dff\w*|\w*DFF\w*|\w*latch\w*|\w*LATCH\w*|sr|SR_\w+|ff|FF_)$")
COUNTED = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce"}
LIBRARY_FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_PASS = {"sg13g2_IOPadIn": ("p2c", "pad"), "sg13g2_slgcp_1": ("GCLK", "CLK")}
CLOCK_GATES = {"sg13g2_slgcp_1"}
SYNTH_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
DUTY_CLASSES = [(0.01, "below 1%"), (0.1, "1% to 10%"), (0.5, "10% to 50%"), (1.0, "50% to under 100%"),
                (float("inf"), "every cycle")]


class Failure(Exception):
    pass


def run(command, log, what):
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status:
        raise Failure(f"{what} exited with {status}, see {log}")
    return time.time() - start


def blackbox(module):
    return bool(int(str(module["attributes"].get("blackbox", "0")), 2))


# Synthesis to word-level flops, as the flow's synthesis before its techmap
# The flow reads the RTL with read_verilog, not read_slang, and its flop names follow that frontend's scopes.
def synthesise(design, args, out):
    include = " ".join(f"-I{folder}" for folder in design.get("inc", []))
    lines = [f"read_liberty -overwrite -setattr liberty_cell -lib {' '.join(args.liberty)}"]
    lines += [f"read_verilog -defer -sv {include} {name}" for name in design["files"]]
    lines += [f"hierarchy -check -top {design['top']}", "opt_clean -purge"]
    lines += [f"setattr -mod -set keep_hierarchy 1 {module}" for module in args.keep]
    lines += ["scratchpad -set flatten.separator /", "synth -flatten -run :fine", "opt -fast -full", "memory_map",
              "opt -full", "chformal -remove", "delete t:$print", f"write_json {out}/design.json"]
    (out / "synth.ys").write_text("\n".join(lines) + "\n")
    return run(["yosys", "-q", "-l", str(out / "synth.log"), str(out / "synth.ys")], out / "synth_run.log", "yosys")


class Netlist:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.prefix = {top: ""}
        self.parent = {}
        stack = [top]
        while stack:
            name = stack.pop()
            for instance, cell in modules[name]["cells"].items():
                child = cell["type"]
                if child in modules and not blackbox(modules[child]):
                    if child in self.prefix:
                        raise Failure(f"module {child} is instantiated more than once")
                    self.prefix[child] = self.prefix[name] + instance + "/"
                    self.parent[child] = (name, cell)
                    stack.append(child)
        self.drivers = {name: self.index_drivers(modules[name]) for name in self.prefix}
        self.aliases = {name: self.index_aliases(modules[name]) for name in self.prefix}

    @staticmethod
    def index_drivers(module):
        drivers = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    drivers[bit] = ("port", name)
        for name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        drivers[bit] = ("cell", name)
        return drivers

    # bit names as the flow's rename of flops gives them: the wire, and the declared index when it is wider
    @staticmethod
    def index_aliases(module):
        aliases = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name") or name.startswith("$"):
                continue
            width = len(net["bits"])
            for position, bit in enumerate(net["bits"]):
                index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
                if isinstance(bit, int):
                    aliases[bit].append((name, f"{name}[{index}]" if width > 1 else name))
        return aliases

    def trace_clock(self, module, bit):
        gate = ""
        while True:
            kind, name = self.drivers[module].get(bit, ("none", ""))
            if kind == "port" and module != self.top:
                parent, instance = self.parent[module]
                offset = self.modules[module]["ports"][name]["bits"].index(bit)
                module, bit = parent, instance["connections"][name][offset]
            elif kind == "cell" and self.modules[module]["cells"][name]["type"] in CLOCK_PASS:
                cell = self.modules[module]["cells"][name]
                if cell["type"] in CLOCK_GATES and not gate:
                    gate = self.prefix[module] + name.rsplit("/", 1)[0]
                bit = cell["connections"][CLOCK_PASS[cell["type"]][1]][0]
            elif kind == "port":
                return module, bit, name, gate
            else:
                names = self.aliases[module].get(bit)
                return module, bit, self.prefix[module] + (names[0][1] if names else f"net{bit}"), gate


def choose_names(netlist, module, bits, synth_keys):
    """One name for each bit: a synthesised flop's name where an alias of the net has one, else an alias on the
    wire that names the cell's other bits, or on the wire that holds most of them, from the deepest level."""
    prefix = netlist.prefix[module]
    netnames = netlist.modules[module]["netnames"]
    options = [netlist.aliases[module].get(bit) for bit in bits]
    if not all(options):
        return None
    found = [sorted(name for _, name in aliases if prefix + name in synth_keys) for aliases in options]
    wires = Counter(wire for aliases, names in zip(options, found) for wire, name in aliases if names[:1] == [name])
    own = set(bits)

    def rank(alias):
        wire, name = alias
        return -wires[wire], -len(own.intersection(netnames[wire]["bits"])), -name.count("/"), len(name), name

    return [prefix + (names[0] if names else min(aliases, key=rank)[1]) for aliases, names in zip(options, found)]


def wire_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bank_name(names):
    return Counter(wire_of(name) for name in names).most_common(1)[0][0]


# the declared index range of the bits on the bank's wire, for banks that share a wire
def span(bank):
    indices = [int(name[len(bank["bank"]) + 1:-1]) for name in bank["bits"]
               if wire_of(name) == bank["bank"] and name != bank["bank"]]
    if not indices:
        return ""
    return f"[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"[{indices[0]}]"


def polarity(cell, port):
    return int(cell["parameters"][f"{port}_POLARITY"], 2) & 1


def counting(index, cell):
    """The reset guard, load and next value of one flop cell, as Verilog on its alias wires."""
    connections = cell["connections"]
    signal = {port: f"bank_{index}_{port.lower()}" for port in connections}

    def asserted(port):
        return f"({signal[port]} == 1'b{polarity(cell, port)})"

    load, value = "1'b1", signal["D"]
    if "EN" in connections:
        load, value = asserted("EN"), f"({asserted('EN')} ? {signal['D']} : {signal['Q']})"
    if "SRST" in connections:
        reset = f"{len(connections['Q'])}'b{cell['parameters']['SRST_VALUE']}"
        if cell["type"] == "$sdffce":
            value = f"({asserted('EN')} ? ({asserted('SRST')} ? {reset} : {signal['D']}) : {signal['Q']})"
        else:
            load = f"({load} || {asserted('SRST')})"
            value = f"({asserted('SRST')} ? {reset} : {value})"
    guard = f"!{asserted('ARST')}" if "ARST" in connections else "1'b1"
    edge = "posedge" if polarity(cell, "CLK") else "negedge"
    return (f"  always @({edge} {signal['CLK']})\n"
            f"    if ({guard}) begin\n"
            f"      bank_{index}_cycles++;\n"
            f"      if ({load}) bank_{index}_loads++;\n"
            f"      if ({value} != {signal['Q']}) bank_{index}_changes++;\n"
            f"    end\n")


# Counters on every flop cell, on wires that alias its pins
def instrument(netlist, synth_keys, counts):
    banks, unsupported, roots = [], [], {}
    declarations, writes = defaultdict(list), defaultdict(list)
    for module in netlist.prefix:
        for name, cell in netlist.modules[module]["cells"].items():
            kind = cell["type"]
            if not (LIBRARY_FLOP.match(kind) or FLOP.match(kind)):
                continue
            bits = cell["connections"].get("Q", [])
            names = choose_names(netlist, module, bits, synth_keys) if bits else None
            if kind not in COUNTED or not names:
                label = bank_name(names) if names else netlist.prefix[module] + name
                unsupported.append(f"{label} ({kind}{'' if names else ', output without a name'})")
                continue
            index = len(banks)
            root_module, root_bit, clock, gate = netlist.trace_clock(module, cell["connections"]["CLK"][0])
            roots.setdefault(clock, (root_module, root_bit))
            for port, port_bits in cell["connections"].items():
                netlist.modules[module]["netnames"][f"bank_{index}_{port.lower()}"] = {
                    "hide_name": 0, "bits": port_bits, "attributes": {"keep": "1"}}
            declarations[module].append(f"  longint unsigned bank_{index}_cycles = 0, bank_{index}_loads = 0, "
                                        f"bank_{index}_changes = 0;\n" + counting(index, cell))
            writes[module].append(f'    $fdisplay(counts, "bank {index} %0d %0d %0d", bank_{index}_cycles, '
                                  f'bank_{index}_loads, bank_{index}_changes);\n')
            banks.append({"bank": bank_name(names), "width": len(bits), "clock": clock, "gate": gate, "bits": names,
                          "index": index, "enable": "EN" in cell["connections"]})
    if unsupported:
        raise Failure(f"{len(unsupported)} flop cells of a form that cannot be counted: " + ", ".join(unsupported))
    repeated = Counter(bank["bank"] for bank in banks)
    for bank in banks:
        if repeated[bank["bank"]] > 1:
            bank["bank"] += span(bank)

    # root clock edges and the end time
    for number, (clock, (module, bit)) in enumerate(sorted(roots.items())):
        netlist.modules[module]["netnames"][f"clock_{number}"] = {
            "hide_name": 0, "bits": [bit], "attributes": {"keep": "1"}}
        declarations[module].append(f"  longint unsigned clock_{number}_edges = 0;\n"
                                    f"  always @(posedge clock_{number}) clock_{number}_edges++;\n")
        writes[module].append(f'    $fdisplay(counts, "clock {clock} %0d", clock_{number}_edges);\n')
    writes[netlist.top].append('    $fdisplay(counts, "time %0.3f", $realtime);\n')

    blocks = {module: "".join(declarations[module]) + "  final begin : bank_counts\n    int counts;\n"
              f'    counts = $fopen("{counts}", "a");\n' + "".join(writes[module]) + "    $fclose(counts);\n  end\n"
              for module in writes}
    return banks, blocks


def write_netlist(netlist, blocks, banks, out):
    (out / "instrumented.json").write_text(json.dumps({"modules": netlist.modules}))
    # write_verilog has no expression for the arithmetic cells, so they go to gates
    commands = f"read_json {out}/instrumented.json; techmap t:$macc_v2; techmap t:$alu t:$fa t:$lcu; " \
               f"write_verilog -noattr {out}/plain.v"
    seconds = run(["yosys", "-q", "-p", commands], out / "write.log", "yosys write_verilog")
    text = (out / "plain.v").read_text()
    processes = len(re.findall(r"^\s*always\b", text, re.M))
    if processes != len(banks):
        raise Failure(f"{out}/plain.v has {processes} flop processes but {len(banks)} banks are counted")
    for module, block in blocks.items():
        found = re.search(rf"^module \\?{re.escape(module)} ?\(.*?^(endmodule)", text, re.M | re.S)
        if not found:
            raise Failure(f"module {module} not found in {out}/plain.v")
        text = text[:found.start(1)] + block + text[found.start(1):]
    (out / "netlist.v").write_text("`timescale 1ns/1ps\n" + text)
    return seconds


def simulate(design, args, out):
    bench = design["bench"]
    folder = out / "obj"
    # gcc takes over ten minutes on the testbench's inlined tasks at -O1, and the run is short, so all is built at -O0
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-SPECIFYIGN", "-Wno-INITIALDLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
               "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", "--top-module", bench["top"], "--Mdir", str(folder),
               "-o", "bench"]
    command += [f"-I{include}" for include in bench.get("inc", [])]
    command += args.models + [str(out / "netlist.v")] + bench["files"]
    compiled = run(command, out / "verilator.log", "verilator")
    (out / "counts.txt").unlink(missing_ok=True)
    ran = run([str(folder / "bench")] + args.plusargs.split(), out / "bench.log", "the workload run")
    lines = (out / "bench.log").read_text().splitlines()
    if "BENCH PASS" not in lines:
        raise Failure(f"the testbench did not pass on the instrumented netlist, see {out}/bench.log")
    return compiled, ran, [line for line in lines if line.startswith("checks ")] + ["BENCH PASS"]


def read_counts(path, banks):
    if not path.exists():
        raise Failure(f"no counts file {path}")
    counts, clocks, simulated = {}, {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "bank" and len(fields) == 5:
                counts[int(fields[1])] = tuple(int(field) for field in fields[2:])
            elif fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1]] = int(fields[2])
            elif fields[0] == "time" and len(fields) == 2:
                simulated = float(fields[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{path} line {number} cannot be read: {line!r}")
    missing = len(banks) - len(set(counts) & {bank["index"] for bank in banks})
    if missing or simulated is None or not clocks:
        raise Failure(f"{path} is incomplete: {missing} of {len(banks)} banks missing, "
                      f"{len(clocks)} clocks, time {'missing' if simulated is None else 'present'}")
    for bank in banks:
        bank["cycles"], bank["loads"], bank["changes"] = counts[bank["index"]]
    return clocks, simulated


def read_synth_flops(path):
    """Sequential cells of the synthesised netlist: full instance path, and the name of the register bit that it
    holds, from its own name or, where synthesis left it unnamed, from its output net."""
    modules, instances, current, cell = set(), defaultdict(list), None, None
    for line in open(path):
        header = re.match(r"module \\?(\S+?) ?\(", line)
        if header:
            current = header.group(1)
            modules.add(current)
        found = re.match(r"\s+(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\($", line)
        if found and current:
            cell = [found.group(1).lstrip("\\"), found.group(2).lstrip("\\"), None]
            instances[current].append(cell)
        output = re.match(r"\s+\.Q\((\\\S+|[\w\[\].]+)\s*\)", line)
        if output and cell:
            cell[2] = output.group(1).lstrip("\\")
    children = {kind for cells in instances.values() for kind, _, _ in cells}
    flops, stack = {}, [(top, "") for top in modules - children]
    while stack:
        module, prefix = stack.pop()
        for kind, name, net in instances[module]:
            if kind in modules:
                stack.append((kind, prefix + name + "/"))
            elif SYNTH_SUFFIX.search(name):
                flops[prefix + name] = prefix + SYNTH_SUFFIX.sub("", name)
            elif LIBRARY_FLOP.match(kind):
                flops[prefix + name] = prefix + net if net and not net.startswith("_") else None
    return flops


def duty(numerator, denominator):
    return f"{numerator / denominator:.6f}" if denominator else "-"


def report(banks, clocks, simulated, flops, out, seconds, bench):
    bank_bits = {name for bank in banks for name in bank["bits"]}
    unmatched = sorted(flop for flop, key in flops.items() if key not in bank_bits)
    by_net = sum(key in bank_bits and not SYNTH_SUFFIX.search(flop) for flop, key in flops.items())
    absent = sorted(bank_bits - set(flops.values()))
    (out / "unmatched.txt").write_text("".join(f"{flop}\n" for flop in unmatched))
    (out / "not_in_synth.txt").write_text("".join(f"{name}\n" for name in absent))

    columns = ["bank", "width", "clock", "gate", "cycles", "loads", "changes", "load_duty", "change_duty", "bits"]
    with open(out / "banks.tsv", "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for bank in sorted(banks, key=lambda bank: bank["bank"]):
            row = dict(bank, load_duty=duty(bank["loads"], bank["cycles"]),
                       change_duty=duty(bank["changes"], bank["cycles"]), bits=",".join(bank["bits"]))
            stream.write("\t".join(str(row[column]) for column in columns) + "\n")
    with open(out / "clocks.tsv", "w") as stream:
        stream.write("clock\trising_edges\n")
        stream.write("".join(f"{clock}\t{edges}\n" for clock, edges in sorted(clocks.items())))

    # gated banks count the edges of their gated clock, so they stand apart
    bits = Counter()
    for bank in banks:
        if bank["gate"]:
            bits["behind a clock gate"] += bank["width"]
        elif not bank["cycles"]:
            bits["never clocked outside reset"] += bank["width"]
        else:
            load = bank["loads"] / bank["cycles"]
            bits[next(label for limit, label in DUTY_CLASSES if load < limit)] += bank["width"]
    lines = bench + [
             f"simulated time {simulated / 1000:.3f} us, rising edges " +
             ", ".join(f"{clock} {edges}" for clock, edges in sorted(clocks.items())),
             f"{len(banks)} banks, {sum(bank['width'] for bank in banks)} bits, "
             f"{sum(bank['width'] for bank in banks if not bank['enable'])} of them in banks without enable",
             f"synthesised netlist: {len(flops)} flops, {len(flops) - len(unmatched)} matched by a bank bit "
             f"({by_net} of them unnamed, by their output net), {len(unmatched)} unmatched (unmatched.txt); "
             f"{len(absent)} bank bits not in it (not_in_synth.txt)",
             "bits by load duty: " + ", ".join(f"{label} {bits[label]}" for _, label in DUTY_CLASSES) +
             f", never clocked outside reset {bits['never clocked outside reset']}, "
             f"behind a clock gate {bits['behind a clock gate']}",
             "seconds: " + ", ".join(f"{step} {value:.0f}" for step, value in seconds.items())]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"power_banks: {line}" for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design JSON with top, files and bench")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty files of the kit cells, read as blackboxes")
    parser.add_argument("--keep", nargs="*", default=[], help="modules that synthesis keeps")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the kit cells")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("FILE", "BY"),
                        help="a design file to read in place of another")
    parser.add_argument("--synth", help="synthesised netlist whose flop names the banks take")
    parser.add_argument("--plusargs", default="+test=workload", help="plusargs of the workload run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    try:
        for old, new in args.replace:
            if old not in design["files"]:
                raise Failure(f"{old} is not a file of {args.design}")
            design["files"][design["files"].index(old)] = new
        flops = read_synth_flops(args.synth) if args.synth else {}
        seconds = {"yosys": synthesise(design, args, out)}
        netlist = Netlist(json.loads((out / "design.json").read_text())["modules"], design["top"])
        banks, blocks = instrument(netlist, set(flops.values()), out / "counts.txt")
        seconds["yosys"] += write_netlist(netlist, blocks, banks, out)
        seconds["verilator"], seconds["simulation"], bench = simulate(design, args, out)
        clocks, simulated = read_counts(out / "counts.txt", banks)
        wrong = [bank["bank"] for bank in banks if not bank["changes"] <= bank["loads"] <= bank["cycles"]]
        if wrong:
            raise Failure(f"{len(wrong)} banks with more changes than loads or more loads than cycles: "
                          + ", ".join(wrong[:10]))
        report(banks, clocks, simulated, flops, out, seconds, bench)
    except Failure as failure:
        print(f"power_banks: FAIL, {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
