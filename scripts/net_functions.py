#!/usr/bin/env python3
"""Checks that named nets of a flat netlist compute given functions of registers and ports.

Every register output and input port gets random values, the netlist's gates are evaluated from their
Liberty functions, and each net's values must equal its function's, or the check fails.
"""
import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[match.group(1)] = pins
    return functions


def python_expression(function):
    function = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'values["\1"]', function)


class Netlist:
    def __init__(self, path, functions, seed):
        with open(path) as handle:
            text = handle.read()
        self.functions = functions
        self.instances = {}
        self.driver = {}
        self.value = {}
        random_bits = random.Random(seed)
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
            cell, name, body = match.groups()
            if cell in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
            name = name.lstrip('\\')
            self.instances[name] = (cell, pins)
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or pin in ('Q', 'QN'):
                    self.driver[net] = (name, pin)
        for high, low, port in re.findall(r'^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);', text, re.M):
            bits = [f'{port}[{bit}]' for bit in range(int(low), int(high) + 1)] if high else [port]
            for bit in bits:
                self.value[bit] = random_bits.getrandbits(WIDTH)
        # Register decodes need low word addresses, so most vectors keep the upper address bits at 0
        low_addresses = 0
        for _ in range(3):
            low_addresses |= random_bits.getrandbits(WIDTH)
        for bit in range(4, 12):
            if f'apb_addr[{bit}]' in self.value:
                self.value[f'apb_addr[{bit}]'] &= ~low_addresses & MASK
        # Copies of one register that synthesis cloned hold one value
        self.register_output = {}
        register_value = {}
        for name, (cell, pins) in self.instances.items():
            output = pins.get('QN', pins.get('Q'))
            if output is not None and ('DFF' in cell or 'SDF' in cell):
                base = name.split('$', 1)[0]
                if base not in register_value:
                    register_value[base] = random_bits.getrandbits(WIDTH)
                inverted = 'QN' in pins
                self.value[output] = register_value[base] ^ MASK if inverted else register_value[base]
                self.register_output[name] = (output, inverted)

    def net(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.value:
                pending.pop()
                continue
            if current not in self.driver:
                raise KeyError(f'net {current} has no driver')
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            function = self.functions[cell][pin]
            inputs = re.findall(r'\b([A-Za-z_]\w*)\b', function)
            missing = [pins[item] for item in inputs if pins[item] not in self.value]
            if missing:
                pending.extend(missing)
                continue
            values = {item: self.value[pins[item]] for item in inputs}
            expression = python_expression(function).strip()
            if expression in ('0', '1'):
                result = MASK if expression == '1' else 0
            else:
                result = eval(expression) & MASK
            self.value[current] = result
            pending.pop()
        return self.value[net]

    def register(self, name):
        matches = [key for key in self.register_output if key == name or key.startswith(name + '$')]
        if not matches:
            raise KeyError(f'register {name} is not in the netlist')
        output, inverted = self.register_output[matches[0]]
        return self.value[output] ^ MASK if inverted else self.value[output]

    def port(self, name):
        return self.value[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('table', help='lines of: net, then a Python expression of Q(register) and P(port)')
    parser.add_argument('--liberty', nargs='+', required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, liberty_functions(arguments.liberty), seed=1)
    scope = {'Q': netlist.register, 'P': netlist.port, 'MASK': MASK}
    missed = 0
    checked = 0
    with open(arguments.table) as handle:
        for line in handle:
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            net, expression = line.split(None, 1)
            checked += 1
            try:
                expected = eval(expression, scope) & MASK
                found = netlist.net(net)
            except KeyError as error:
                print(f'MISS  {net}: {error}')
                missed += 1
                continue
            if expected in (0, MASK):
                print(f'MISS  {net}: the function is constant over the vectors, so it proves nothing')
                missed += 1
            elif found == expected:
                print(f'PASS  {net} = {expression}')
            else:
                wrong = bin(found ^ expected).count('1')
                print(f'MISS  {net} differs from {expression} in {wrong} of {WIDTH} vectors')
                missed += 1
    if checked == 0:
        print('MISS  the table names no net')
        missed += 1
    print(f'{checked} nets, {missed} missed')
    sys.exit(1 if missed else 0)


if __name__ == '__main__':
    main()
