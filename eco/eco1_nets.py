#!/usr/bin/env python3
# Nets of the POH compare stage in a routed netlist, found by simulating the cone in front of the plm_flag registers
#
# Release 1.0's netlist keeps register names but not the names of accepted_c2 or plm_new. Each net in front of
# the 48 plm_flag registers is simulated bit-parallel from its leaf registers, and compared with the RTL's terms
# computed from the same registers. With --check the netlist must carry the release 1.1 PLM term instead.
import argparse
import random
import re
import sys

VECTORS = 8192
MASK = (1 << VECTORS) - 1


def read_liberty(path):
    functions = {}
    sequential = set()
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match and cell:
            pin = match.group(1)
            continue
        if re.match(r'\s*(ff|latch)\s*\(', line) and cell:
            sequential.add(cell)
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions, sequential


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
    for cell, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body):
            net = net.strip()
            if net.startswith('{'):
                # a macro's bus, most significant bit first
                bits = [bit.strip().lstrip('\\') for bit in net.strip('{}').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = bit
            else:
                pins[pin] = net.lstrip('\\')
        instances[name.lstrip('\\')] = (cell, pins)
    return instances


class Netlist:
    def __init__(self, instances, functions, sequential):
        self.instances = instances
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, cell, pin):
        if cell.startswith('RM_'):
            return 'DOUT' in pin
        return pin in self.functions.get(cell, {}) or pin in ('Q', 'Q_N')

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        cell = self.instances[self.driver[net][0]][0]
        return cell in self.sequential or cell.startswith('RM_')

    def is_buffer(self, net):
        cell = self.instances[self.driver[net][0]][0]
        return cell.startswith('sg13g2_buf_')

    def cone(self, net, found=None):
        found = set() if found is None else found
        stack = [net]
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            if self.is_leaf(net):
                continue
            name, output = self.driver[net]
            for pin, source in self.instances[name][1].items():
                if pin != output:
                    stack.append(source)
        return found

    def source_macro_pin(self, net):
        # through buffers, to the macro output that feeds a register
        while net in self.driver and self.is_buffer(net):
            net = self.instances[self.driver[net][0]][1]['A']
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        return (name, pin) if self.instances[name][0].startswith('RM_') else None


def evaluate(netlist, net, values):
    if net in values:
        return values[net]
    stack = [net]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        if netlist.is_leaf(top):
            raise SystemExit(f'eco1_nets: leaf {top} has no value')
        name, output = netlist.driver[top]
        cell, pins = netlist.instances[name]
        missing = [source for pin, source in pins.items() if pin != output and source not in values]
        if missing:
            stack.extend(missing)
            continue
        expression = netlist.functions[cell][output].replace('*', '&').replace('+', '|').replace('!', '~')
        expression = re.sub(r'\b([A-Z]\w*)\b', lambda m: f'values[{pins[m.group(1)]!r}]', expression)
        values[top] = eval(expression, {'values': values}) & MASK
        stack.pop()
    return values[net]


def register_bits(netlist, pattern):
    bits = {}
    for name, (cell, pins) in netlist.instances.items():
        match = re.fullmatch(pattern, name)
        if match and cell in netlist.sequential:
            index = int(match.group(1)) if match.groups() and match.group(1) else 0
            bits[index] = pins['Q']
    return bits


def chance(generator, eighths):
    value = 0
    for _ in range(eighths):
        value |= generator.getrandbits(VECTORS) & generator.getrandbits(VECTORS) & generator.getrandbits(VECTORS)
    return value


def stimulus(netlist, generator):
    poh = r'u_core/u_poh/'
    leaves = {
        'data': register_bits(netlist, poh + r'compare_data\[(\d)\]\$\S*'),
        'expected': register_bits(netlist, poh + r'compare_expected_c2\[(\d)\]\$\S*'),
        'lane': register_bits(netlist, poh + r'compare_lane\[(\d)\]\$\S*'),
        'row': register_bits(netlist, poh + r'compare_row\[(\d)\]\$\S*'),
        'count': register_bits(netlist, poh + r'compare_count\[(\d)\]\$\S*'),
        'known': register_bits(netlist, poh + r'compare_known()\$\S*'),
    }
    widths = {'data': 8, 'expected': 8, 'lane': 2, 'row': 4, 'count': 3, 'known': 1}
    for key, width in widths.items():
        if sorted(leaves[key]) != list(range(width)):
            raise SystemExit(f'eco1_nets: found {len(leaves[key])} of {width} {key} registers')

    # live_q and accepted_q carry the names of the BIST capture registers that synthesis merged them with
    words = {'live': {}, 'accepted': {}}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in netlist.sequential or 'D' not in pins:
            continue
        source = netlist.source_macro_pin(pins['D'])
        if source is None:
            continue
        macro, pin = source
        match = re.fullmatch(r'A_DOUT\[(\d+)\]', pin)
        for word in words:
            if macro == f'u_core/u_poh/u_poh_{word}/u_mem' and match:
                words[word].setdefault(int(match.group(1)), []).append(pins['Q'])
    for word in words:
        if sorted(words[word]) != list(range(32)):
            raise SystemExit(f'eco1_nets: found {len(words[word])} of 32 {word}_q registers')

    random_bits = lambda: generator.getrandbits(VECTORS)
    values = {}
    model = {}
    for key, bits in leaves.items():
        model[key] = [random_bits() for _ in range(widths[key])]
    # Bias toward C2 compares, a count of 4, equal live bytes and the labels 0x00 and 0x01
    c2_row = chance(generator, 4)
    model['row'] = [(bit & ~c2_row) | (c2_row if index == 1 else 0) for index, bit in enumerate(model['row'])]
    four = chance(generator, 4)
    model['count'] = [(bit & ~four) | (four if index == 2 else 0) for index, bit in enumerate(model['count'])]
    for key in ('data', 'expected'):
        label_zero = chance(generator, 1)
        label_one = chance(generator, 2) & ~label_zero
        model[key] = [bit & ~label_zero & ~label_one | (label_one if index == 0 else 0)
                      for index, bit in enumerate(model[key])]
    lane_select = [MASK, MASK, MASK, MASK]
    for lane in range(4):
        for index in range(2):
            bit = model['lane'][index]
            lane_select[lane] &= bit if (lane >> index) & 1 else MASK ^ bit
    same_byte = chance(generator, 4)
    accepted_one = chance(generator, 2)
    for word in ('live', 'accepted'):
        model[word] = [random_bits() for _ in range(32)]
    for lane in range(4):
        for index in range(8):
            bit = 24 - 8 * lane + index
            forced = same_byte & lane_select[lane]
            model['live'][bit] = (model['live'][bit] & ~forced) | (model['data'][index] & forced)
            forced = accepted_one & lane_select[lane]
            model['accepted'][bit] = (model['accepted'][bit] & ~forced) | (forced if index == 0 else 0)

    for key, bits in leaves.items():
        for index, net in bits.items():
            values[net] = model[key][index] & MASK
    for word in words:
        for index, nets in words[word].items():
            for net in nets:
                values[net] = model[word][index] & MASK
    return values, model, lane_select


def rtl_terms(model, lane_select):
    def byte_of(word):
        return [
            (lane_select[0] & word[24 + index]) | (lane_select[1] & word[16 + index])
            | (lane_select[2] & word[8 + index]) | (lane_select[3] & word[index])
            for index in range(8)]

    def equal(left, right):
        result = MASK
        for a, b in zip(left, right):
            result &= MASK ^ (a ^ b)
        return result

    def is_one(byte):
        result = byte[0]
        for bit in byte[1:]:
            result &= MASK ^ bit
        return result

    data, expected, row, count = model['data'], model['expected'], model['row'], model['count']
    live_byte, accepted_byte = byte_of(model['live']), byte_of(model['accepted'])
    compare_c2 = (MASK ^ row[3]) & (MASK ^ row[2]) & row[1] & (MASK ^ row[0])
    same = (compare_c2 & equal(data, live_byte)) | ((MASK ^ compare_c2) & equal(data[1:4], live_byte[1:4]))
    accept = same & count[2] & (MASK ^ count[1]) & (MASK ^ count[0])
    accepted_c2 = [(accept & d) | ((MASK ^ accept) & a) for d, a in zip(data, accepted_byte)]
    known = accept | model['known'][0]
    nonzero = 0
    for bit in accepted_c2:
        nonzero |= bit
    plm_release_1_0 = known & nonzero & (MASK ^ equal(accepted_c2, expected))
    plm_release_1_1 = plm_release_1_0 & (MASK ^ is_one(accepted_c2)) & (MASK ^ is_one(expected))
    return accepted_c2, plm_release_1_0, plm_release_1_1


def common_nets(netlist, registers):
    # nets in front of every plm_flag register, cut at registers
    common = None
    for register in registers:
        found = netlist.cone(netlist.instances[register][1]['D'])
        common = found if common is None else common & found
    return {net for net in common if not netlist.is_leaf(net)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--out', help='Tcl file of the nets that the ECO connects to')
    parser.add_argument('--check', action='store_true', help='require the release 1.1 PLM term')
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    netlist = Netlist(read_netlist(arguments.netlist), functions, sequential)
    registers = sorted(name for name in netlist.instances
                       if re.fullmatch(r'u_core/u_poh/g_path\[\d+\]\.plm_flag\$\S*', name))
    if len(registers) != 48:
        raise SystemExit(f'eco1_nets: found {len(registers)} plm_flag registers, not 48')

    generator = random.Random(1)
    values, model, lane_select = stimulus(netlist, generator)
    accepted_c2, plm_release_1_0, plm_release_1_1 = rtl_terms(model, lane_select)

    # The PLM term: the one net in front of all 48 registers, driven by a gate, that carries it
    known_leaves = set(values)
    terms = {'1.0': plm_release_1_0, '1.1': plm_release_1_1}
    matches = {'1.0': [], '1.1': []}
    for net in sorted(common_nets(netlist, registers)):
        if net in netlist.driver and netlist.is_buffer(net):
            continue
        leaves = {leaf for leaf in netlist.cone(net) if netlist.is_leaf(leaf)}
        if not leaves <= known_leaves:
            continue
        value = evaluate(netlist, net, values)
        for release, term in terms.items():
            if value in (term, MASK ^ term):
                matches[release].append((net, int(value == term)))
    print(f'eco1_nets: PLM term of release 1.0 on {matches["1.0"]}, of release 1.1 on {matches["1.1"]}')

    if arguments.check:
        # The registers take the term on the matching net that no other matching net's cone contains
        found = [(net, release) for release in matches for net, _ in matches[release]]
        last = [(net, release) for net, release in found
                if not any(net in netlist.cone(other) for other, _ in found if other != net)]
        print(f'eco1_nets: the plm_flag registers take the term on {last}')
        if len(last) == 1 and last[0][1] == '1.1':
            print('eco1_nets: PASS, the plm_flag registers take the release 1.1 term')
            return
        print('eco1_nets: FAIL, the plm_flag registers do not take the release 1.1 term')
        sys.exit(1)

    if len(matches['1.0']) != 1:
        raise SystemExit('eco1_nets: the release 1.0 PLM term is not on exactly one net')
    plm_net, plm_true = matches['1.0'][0]

    # Each bit of accepted_c2, preferably in true polarity, inside the PLM term's cone
    chosen = []
    cone = sorted(netlist.cone(plm_net) - known_leaves)
    for index in range(8):
        found = []
        for net in cone:
            value = evaluate(netlist, net, values)
            if value == accepted_c2[index]:
                found.append((0, net, 1))
            elif value == MASK ^ accepted_c2[index]:
                found.append((1, net, 0))
        if not found:
            raise SystemExit(f'eco1_nets: no net carries accepted_c2[{index}]')
        chosen.append(min(found)[1:])

    expected = register_bits(netlist, r'u_core/u_poh/compare_expected_c2\[(\d)\]\$\S*')
    lines = [
        '# Written by eco/eco1_nets.py from ' + arguments.netlist,
        f'set plm_net {{{plm_net}}}',
        f'set plm_net_true {plm_true}',
        'set accepted_c2_nets {' + ' '.join(f'{{{net}}}' for net, _ in chosen) + '}',
        'set accepted_c2_true {' + ' '.join(str(true) for _, true in chosen) + '}',
        'set expected_c2_nets {' + ' '.join(f'{{{expected[index]}}}' for index in range(8)) + '}',
    ]
    for net, true in chosen:
        print(f'eco1_nets: accepted_c2 bit on {net}, {"true" if true else "inverted"}')
    open(arguments.out, 'w').write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
