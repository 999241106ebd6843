#!/usr/bin/env python3
# Check the taps of an ECO patch on a routed netlist
import argparse
import random
import re
import sys


def parse_liberty(path):
    functions = {}
    sequential = set()
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            functions[cell] = {}
            continue
        if cell is None:
            continue
        if re.match(r'\s*(ff|latch)\s*\(', line):
            sequential.add(cell)
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and pin:
            functions[cell][pin] = match.group(1).replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    return functions, sequential


def parse_netlist(path):
    text = open(path).read()
    instances = []
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)', match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        instances.append((match.group(1), match.group(2).lstrip('\\').strip(), pins))
    assigns = {}
    for match in re.finditer(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M):
        assigns[match.group(1).lstrip('\\')] = match.group(2).lstrip('\\')
    return instances, assigns


class Simulator:
    """Evaluates many random states at once, one bit of an integer each."""

    def __init__(self, netlist, liberty, width, seed):
        self.functions, self.sequential = parse_liberty(liberty)
        self.instances, self.assigns = parse_netlist(netlist)
        if not self.instances:
            sys.exit(f"eco-taps: no cells read from {netlist}")
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.drivers = {}
        self.registers = {}
        self.values = {}
        for master, name, pins in self.instances:
            if master in self.sequential or master.startswith('RM_'):
                self.registers[name.split('$')[0]] = (name, pins)
                continue
            for pin, net in pins.items():
                if pin in self.functions.get(master, {}):
                    self.drivers[net] = (master, pins, pin)

    def clear(self):
        self.values = {}

    def set(self, net, value):
        self.values[net] = value & self.mask

    def get(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net in self.assigns:
            value = self.get(self.assigns[net])
        elif net in self.drivers:
            master, pins, out = self.drivers[net]
            expression = self.functions[master][out]
            names = {name: self.get(pins[name]) for name in re.findall(r'[A-Za-z_]\w*', expression)}
            value = eval(expression, {}, names) & self.mask
        else:
            value = self.random.getrandbits(self.width)
        self.values[net] = value
        return value

    def register_pin(self, register, pin):
        if register not in self.registers:
            sys.exit(f"eco-taps: no register {register}")
        name, pins = self.registers[register]
        if pin not in pins:
            sys.exit(f"eco-taps: register {name} has no pin {pin}")
        return pins[pin]


def bits(simulator, register, width):
    return [simulator.get(simulator.register_pin(f"{register}[{index}]", 'Q')) for index in range(width)]


def pattern_value(vectors, pattern, signed):
    value = sum(((vector >> pattern) & 1) << index for index, vector in enumerate(vectors))
    if signed and value >> (len(vectors) - 1):
        value -= 1 << len(vectors)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--taps', required=True)
    parser.add_argument('--patterns', type=int, default=4096)
    arguments = parser.parse_args()

    taps = {}
    for line in open(arguments.taps):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 4:
            sys.exit(f"eco-taps: unparsed line in {arguments.taps}: {line.strip()}")
        taps[fields[0]] = (fields[1], fields[2])

    simulator = Simulator(arguments.netlist, arguments.liberty, arguments.patterns, 1)
    failures = 0
    checked = 0

    # Check that every register tap exists
    for port, (kind, target) in taps.items():
        if kind in ('q', 'd'):
            simulator.register_pin(target, 'Q' if kind == 'q' else 'D')
            checked += 1
        elif kind == 'net':
            if target not in simulator.drivers:
                print(f"eco-taps: FAIL {port}: net {target} has no driving cell")
                failures += 1
        elif kind not in ('clock', 'reset'):
            sys.exit(f"eco-taps: unknown tap kind {kind} for {port}")

    # Compare the decision taps with the subtraction of the check stage
    simulator.clear()
    simulator.set('scan_en', 0)
    simulator.set('test_mode', 0)
    intercept = bits(simulator, 'u_decision.check_icpt_q', 12)
    product = bits(simulator, 'u_decision.check_prod_q', 19)
    expected = {f"t0_low[{index}]": 0 for index in range(9)}
    expected.update({'t0_sign': 0, 't0_upper_zero': 0, 't0_upper_not_ones': 0})
    for pattern in range(arguments.patterns):
        # Half of the patterns keep the difference near the limits
        if pattern % 2:
            difference = simulator.random.randint(-700, 700)
            product_value = pattern_value(product, pattern, True)
            intercept_value = (difference + product_value) & 0xFFF
            if intercept_value >> 11:
                intercept_value -= 0x1000
            product_value = intercept_value - difference
            if not -(1 << 18) <= product_value < (1 << 18):
                continue
            for index in range(12):
                bit = 1 << pattern
                intercept[index] = (intercept[index] | bit) if (intercept_value >> index) & 1 else (intercept[index] & ~bit)
            for index in range(19):
                bit = 1 << pattern
                product[index] = (product[index] | bit) if (product_value >> index) & 1 else (product[index] & ~bit)
    for index in range(12):
        simulator.set(simulator.register_pin(f"u_decision.check_icpt_q[{index}]", 'Q'), intercept[index])
    for index in range(19):
        simulator.set(simulator.register_pin(f"u_decision.check_prod_q[{index}]", 'Q'), product[index])
    in_range = 0
    for pattern in range(arguments.patterns):
        value = (pattern_value(intercept, pattern, True) - pattern_value(product, pattern, True)) & 0x7FFFF
        upper = (value >> 9) & 0x1FF
        bit = 1 << pattern
        for index in range(9):
            if (value >> index) & 1:
                expected[f"t0_low[{index}]"] |= bit
        if (value >> 18) & 1:
            expected['t0_sign'] |= bit
        if upper == 0:
            expected['t0_upper_zero'] |= bit
        if upper != 0x1FF:
            expected['t0_upper_not_ones'] |= bit
        if (upper == 0 and not (value >> 18) & 1) or (upper == 0x1FF and (value >> 18) & 1):
            in_range += 1
    for port, reference in expected.items():
        kind, target = taps.get(port, (None, None))
        if kind != 'net':
            print(f"eco-taps: FAIL {port}: no net tap")
            failures += 1
            continue
        value = simulator.get(target)
        checked += 1
        if value != reference:
            wrong = bin(value ^ reference).count('1')
            print(f"eco-taps: FAIL {port}: net {target} differs in {wrong} of {arguments.patterns} patterns")
            failures += 1
    print(f"eco-taps: decision taps compared on {arguments.patterns} patterns, {in_range} with t0 in range")

    # Check that release 1.1 answers both new addresses with read data 0 and an error
    for address in (0x018, 0x01C):
        simulator.clear()
        simulator.set('scan_en', 0)
        simulator.set('test_mode', 0)
        for index in range(3):
            simulator.set(simulator.register_pin(f"u_regs.state_q[{index}]", 'Q'), simulator.mask if index == 0 else 0)
        for index in range(12):
            simulator.set(simulator.register_pin(f"u_regs.cmd_addr_q[{index}]", 'Q'), simulator.mask if (address >> index) & 1 else 0)
        for index in range(10):
            value = simulator.get(simulator.register_pin(f"u_regs.rdata_q[{index}]", 'D'))
            checked += 1
            if value != 0:
                print(f"eco-taps: FAIL rdata_q[{index}] next state is not 0 at address 0x{address:03X}")
                failures += 1
        checked += 1
        if simulator.get(simulator.register_pin('u_regs.err_q', 'D')) != simulator.mask:
            print(f"eco-taps: FAIL err_q next state is not 1 at address 0x{address:03X}")
            failures += 1

    # Check that result bit 31 takes the accept flag in the check stage and holds otherwise
    simulator.clear()
    simulator.set('scan_en', 0)
    simulator.set('test_mode', 0)
    valid = simulator.get(simulator.register_pin('u_decision.check_valid_q', 'Q'))
    accept = simulator.get(simulator.register_pin('u_decision.check_accept_q', 'Q'))
    held = simulator.get(simulator.register_pin('u_decision.res_data_q[31]', 'Q'))
    value = simulator.get(simulator.register_pin('u_decision.res_data_q[31]', 'D'))
    checked += 1
    if value != ((valid & accept) | (~valid & held)) & simulator.mask:
        print("eco-taps: FAIL res_data_q[31] next state is not the accept flag")
        failures += 1

    print(f"eco-taps: {checked} checks, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
