#!/usr/bin/env python3
# Deliberate test fault: swaps the scan inputs of two flops in different chains of a netlist.
# Usage: scan_swap_links.py NETLIST CHAINS_LIST FIRST_CHAIN SECOND_CHAIN POSITION OUT
import re
import sys

netlist, chain_list, first_chain, second_chain, position, out = sys.argv[1:7]
text = open(netlist).read()

names = {}
for line in open(chain_list):
    fields = line.split()
    if len(fields) == 3 and not line.startswith('#'):
        names[(fields[0], fields[1])] = fields[2]
flops = [names.get((chain, position)) for chain in (first_chain, second_chain)]
if None in flops:
    sys.exit(f'scan_swap_links: position {position} is not a top flop in chains {first_chain} and {second_chain}')

# Each flop's instance text and its SI net
instance_pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
spans = {}
for match in instance_pattern.finditer(text):
    name = match.group(2).lstrip('\\')
    if name in flops:
        spans[name] = match.span(3)
if len(spans) != 2:
    sys.exit(f'scan_swap_links: found {sorted(spans)} of {flops} in {netlist}')

si_pattern = re.compile(r'\.SI\(\s*(.*?)\s*\)', re.S)
nets = {name: si_pattern.search(text[start:end]).group(1) for name, (start, end) in spans.items()}
for name, (start, end) in sorted(spans.items(), key=lambda item: -item[1][0]):
    other = flops[1] if name == flops[0] else flops[0]
    body = si_pattern.sub(lambda _: f'.SI({nets[other]})', text[start:end], count=1)
    text = text[:start] + body + text[end:]
open(out, 'w').write(text)
print(f'scan_swap_links: {flops[0]} (chain {first_chain}) and {flops[1]} (chain {second_chain}) swapped scan inputs')
