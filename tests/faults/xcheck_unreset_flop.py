#!/usr/bin/env python3
# Deliberate test fault: takes the reset out of the flop that drives one output port of a netlist.
# The flop's D is fed from its own output through an inverter, so it keeps its power-up
# value, as a held flag (test_bist_done) without its reset does while no BIST runs.
# Usage: xcheck_unreset_flop.py NETLIST PORT OUT
import re
import sys

netlist, port, out = sys.argv[1:4]
text = open(netlist).read()

instance_pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}

drivers = {}
instances = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.groups()
    if master in keywords:
        continue
    pins = dict(pin_pattern.findall(body))
    instances[name] = (master, pins, match.span())
    for pin in ('Y', 'QN', 'Q'):
        if pin in pins:
            drivers[pins[pin]] = name

aliases = dict(re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M))

# Back from the port through buffers and inverters to the flop
net = port
flop = None
for _ in range(20):
    net = aliases.get(net, net)
    if net not in drivers:
        sys.exit(f'xcheck_unreset_flop: no driver for {net}')
    name = drivers[net]
    master, pins, _ = instances[name]
    if master.startswith(('DFF', 'SDF')):
        flop = name
        break
    if not master.startswith(('BUF', 'INV', 'HB')):
        sys.exit(f'xcheck_unreset_flop: {port} is driven through {master} {name}, no flop found')
    net = pins['A']
if flop is None:
    sys.exit(f'xcheck_unreset_flop: no flop behind {port}')

master, pins, (start, end) = instances[flop]
flavor = re.search(r'_ASAP7_75t_\w+$', master).group(0)
block = text[start:end]
block = re.sub(r'\.D\(\s*' + re.escape(pins['D']) + r'\s*\)', '.D(fault_hold_d)', block, count=1)
hold = (f'\n  wire fault_hold_d;\n'
        f'  INVx1{flavor} fault_hold_inverter (\n    .A({pins["QN"]}),\n    .Y(fault_hold_d)\n  );')
text = text[:start] + hold + block + text[end:]
open(out, 'w').write(text)
print(f'xcheck_unreset_flop: {flop.strip()} ({master}) behind {port} now holds its own value')
