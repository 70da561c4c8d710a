#!/usr/bin/env python3
"""Changed registers between two synthesized netlists, and the new fan-in cones.

    eco_cones.py BASE.v NEW.v LIBERTY --tcl OUT.tcl --report OUT.txt

Every input of a flip-flop, latch, clock gate or macro, and every output port, is an
end point. Its logic back to the state elements' outputs, the input ports and the macros'
outputs is simulated on 256 random patterns, each start point drawing its values from a
hash of its name, so that both netlists see the same values. An end point whose values
differ has changed; one whose values agree is taken as unchanged, and the equivalence
check of sign-off proves the whole result afterwards. Gate and net names differ between
two syntheses, so clock gates are named by the first register they clock.

The cones of the changed end points are written from NEW.v as Tcl lists for the ECO
script: eco_cells {name cell {pin net ...}}, eco_starts {net kind ...} and eco_ends
{kind instances pin net}, where a clock gate's end lists the registers that it clocks,
since the layout holds clones of the gate.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

WORDS = 4
MASK = (1 << 64) - 1


def liberty_cells(path):
    """Cell name -> {'inputs': [...], 'outputs': {pin: function}, 'state': bool}."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find('{', index)
            close = text.find('}', index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        state = bool(re.search(r'\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]', body))
        inputs = []
        outputs = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_name = pin.group(1)
            rest = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest)
            if not direction:
                continue
            if direction.group(1) == 'input':
                inputs.append(pin_name)
            elif direction.group(1) == 'output':
                function = re.search(r'function\s*:\s*"([^"]*)"', rest.split('\n        pin', 1)[0])
                outputs[pin_name] = function.group(1) if function else None
        cells[name] = {'inputs': inputs, 'outputs': outputs, 'state': state}
    return cells


def python_function(expression):
    """A Liberty function as a Python expression; the caller masks the result to 64 bits."""
    if "'" in expression:
        sys.exit('FAIL: postfix negation in %r is not read' % expression)
    output = []
    previous = None
    for token in re.findall(r'\w+|[!&*|+^()]', expression):
        operand = re.match(r'\w+$', token) or token in '(!'
        if operand and previous is not None and (re.match(r'\w+$', previous) or previous == ')'):
            output.append('&')
        output.append({'!': '~', '*': '&', '+': '|', '1': 'MASK', '0': '0'}.get(token, token))
        if re.match(r'[A-Za-z_]\w*$', token):
            output[-1] = 'p["%s"]' % token
        previous = token
    return ' '.join(output)


def parse_netlist(path, library):
    """Instances {name: (cell, {pin: net})}, and the top's ports {name: direction}."""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);', text, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r'\d+', width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', body.strip(), re.S):
            pins[pin] = net_name(net)
        instances[instance_name(name)] = (cell, pins)
    if re.search(r'^\s*assign\s', text, re.M):
        sys.exit('FAIL: %s has assign statements, which this script does not read' % path)
    return instances, ports


def instance_name(name):
    return name[1:] if name.startswith('\\') else name


def net_name(net):
    net = net.strip()
    if net.startswith('\\'):
        return net[1:].strip()
    if re.match(r"^\d+'[bh]", net):
        return 'const:' + net
    return net


class Netlist:
    def __init__(self, path, library):
        self.instances, self.ports = parse_netlist(path, library)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            for pin, net in pins.items():
                if info is None:
                    # a macro: its outputs are known by the view's pin names
                    if re.match(r'^(dout|DOUT)', pin):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                elif pin in info['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.clock_gate_names()

    def is_state(self, name):
        cell = self.instances[name][0]
        info = self.library.get(cell)
        return info is None or info['state']

    def clock_gate_names(self):
        """Inserted clock gates are named by the first register that they clock."""
        self.alias = {}
        for name, (cell, pins) in self.instances.items():
            if 'sdlclkp' not in cell:
                continue
            sinks = sorted(load for load, pin in self.loads.get(pins['GCLK'], []))
            if not sinks:
                sys.exit('FAIL: clock gate %s clocks nothing' % name)
            self.alias[name] = 'clock_gate(%s)' % sinks[0]

    def key(self, name):
        return self.alias.get(name, name)

    def start_value(self, net, values):
        """Value of a start point, from the hash of its name."""
        if net in values:
            return values[net]
        if net.startswith('const:'):
            bits = net.split("'")[1][1:]
            value = MASK if bits.strip('0') else 0
        else:
            driver = self.driver.get(net)
            if driver is None:
                label = 'port:' + net if self.ports.get(net) == 'input' else 'undriven:' + net
            else:
                label = '%s/%s' % (self.key(driver[0]), driver[1])
            digest = hashlib.sha256(label.encode()).digest()
            value = [int.from_bytes(digest[8 * word:8 * word + 8], 'little') for word in range(WORDS)]
        values[net] = value if isinstance(value, list) else [value] * WORDS
        return values[net]

    def evaluate(self, net, values, compiled):
        """Values of a net, evaluated through combinational cells."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or self.is_state(driver[0]):
                self.start_value(current, values)
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.instances[name]
            inputs = self.library[cell]['inputs']
            missing = [pins[input_pin] for input_pin in inputs if pins.get(input_pin) not in values]
            if missing:
                stack.extend(missing)
                continue
            function = compiled(cell, pin)
            if function is None:
                sys.exit('FAIL: %s (%s) has no function for %s' % (name, cell, pin))
            words = []
            for word in range(WORDS):
                p = {input_pin: values[pins[input_pin]][word] for input_pin in inputs}
                words.append(function(p) & MASK)
            values[current] = words
            stack.pop()
        return values[net]

    def end_points(self):
        """{key: net} of every state element's and macro's inputs and every output port."""
        points = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_state(name):
                continue
            info = self.library.get(cell)
            for pin, net in pins.items():
                if info is not None and pin in info['outputs']:
                    continue
                if info is None and net in self.driver and self.driver[net] == (name, pin):
                    continue
                points['%s/%s' % (self.key(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points['port:' + port] = port
        return points

    def cone(self, net):
        """Combinational instances in the fan-in of a net, and the start nets it reaches."""
        cells = set()
        starts = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None or self.is_state(driver[0]):
                starts.add(current)
                continue
            name = driver[0]
            cells.add(name)
            cell, pins = self.instances[name]
            for input_pin in self.library[cell]['inputs']:
                stack.append(pins[input_pin])
        return cells, starts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('new')
    parser.add_argument('liberty')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    library = liberty_cells(arguments.liberty)
    functions = {}

    def compiled(cell, pin):
        key = (cell, pin)
        if key not in functions:
            expression = library[cell]['outputs'].get(pin)
            functions[key] = eval('lambda p: ' + python_function(expression), {'MASK': MASK}) if expression else None
        return functions[key]

    base = Netlist(arguments.base, library)
    new = Netlist(arguments.new, library)
    base_points = base.end_points()
    new_points = new.end_points()
    only_base = sorted(set(base_points) - set(new_points))
    only_new = sorted(set(new_points) - set(base_points))
    if only_base or only_new:
        print('FAIL: end points differ: %d only in the base, %d only in the new netlist' % (len(only_base), len(only_new)))
        for key in only_base[:20]:
            print('  base only %s' % key)
        for key in only_new[:20]:
            print('  new only %s' % key)
        sys.exit(1)

    base_values = {}
    new_values = {}
    changed = []
    for key in sorted(base_points):
        if base.evaluate(base_points[key], base_values, compiled) != new.evaluate(new_points[key], new_values, compiled):
            changed.append(key)
    if not changed:
        sys.exit('FAIL: no end point differs between the netlists')

    # cones of the changed end points in the new netlist
    cells = set()
    starts = set()
    for key in changed:
        cone_cells, cone_starts = new.cone(new_points[key])
        cells |= cone_cells
        starts |= cone_starts

    def start_of(net):
        if net.startswith('const:'):
            return {'kind': 'constant', 'value': 1 if net.split("'")[1][1:].strip('0') else 0}
        driver = new.driver.get(net)
        if driver is None:
            if new.ports.get(net) != 'input':
                sys.exit('FAIL: start net %s has no driver' % net)
            return {'kind': 'port', 'name': net}
        name, pin = driver
        if name in new.alias:
            sys.exit('FAIL: a cone starts at clock gate %s' % name)
        return {'kind': 'pin', 'instance': name, 'pin': pin}

    ends = []
    for key in changed:
        instance, pin = key.rsplit('/', 1)
        entry = {'pin': pin, 'net': new_points[key]}
        if instance.startswith('clock_gate('):
            gate = next(name for name, alias in new.alias.items() if alias == instance)
            entry['kind'] = 'clock_gate'
            entry['registers'] = sorted(load for load, pin in new.loads[new.instances[gate][1]['GCLK']])
        elif instance.startswith('port:'):
            sys.exit('FAIL: output port %s changed' % instance)
        else:
            entry['kind'] = 'pin'
            entry['instance'] = instance
        ends.append(entry)

    def item(text):
        return '{%s}' % text

    with open(arguments.tcl, 'w') as channel:
        channel.write('# written by scripts/eco_cones.py from %s and %s\n' % (arguments.base, arguments.new))
        channel.write('set eco_cells {\n')
        for name in sorted(cells):
            cell, pins = new.instances[name]
            connections = ' '.join('%s %s' % (pin, item(net)) for pin, net in sorted(pins.items()))
            channel.write('    {%s %s {%s}}\n' % (item(name), cell, connections))
        channel.write('}\nset eco_starts {\n')
        for net in sorted(starts):
            start = start_of(net)
            if start['kind'] == 'pin':
                channel.write('    {%s pin %s %s}\n' % (item(net), item(start['instance']), start['pin']))
            elif start['kind'] == 'port':
                channel.write('    {%s port %s}\n' % (item(net), item(start['name'])))
            else:
                channel.write('    {%s constant %d}\n' % (item(net), start['value']))
        channel.write('}\nset eco_ends {\n')
        for entry in ends:
            if entry['kind'] == 'clock_gate':
                instance = ' '.join(item(name) for name in entry['registers'])
            else:
                instance = item(entry['instance'])
            channel.write('    {%s {%s} %s %s}\n' % (entry['kind'], instance, entry['pin'], item(entry['net'])))
        channel.write('}\n')

    with open(arguments.report, 'w') as channel:
        channel.write('end points compared: %d, changed: %d\n' % (len(base_points), len(changed)))
        channel.write('cone cells: %d, start nets: %d\n' % (len(cells), len(starts)))
        for key in changed:
            channel.write('changed %s\n' % key)
        counts = defaultdict(int)
        for name in cells:
            counts[new.instances[name][0]] += 1
        for cell in sorted(counts):
            channel.write('cell %s %d\n' % (cell, counts[cell]))
    print(open(arguments.report).read(), end='')


if __name__ == '__main__':
    main()
