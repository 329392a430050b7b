#!/usr/bin/env python3
"""Scan chain lengths of a tsu netlist against the specification's eight chains within 10%."""
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import trace

CHAINS = 8
SPREAD = 0.10

netlist, models = sys.argv[1], sys.argv[2]
report = trace(netlist, sorted(glob.glob(os.path.join(models, '*.v'))), 'tsu', CHAINS)
lengths = [chain['flops'] for chain in report['chains']]
faults = [f"chain {chain['index']}: {chain['fault']}" for chain in report['chains'] if chain['fault']]
if report['unchained']:
    faults.append(f"{len(report['unchained'])} scan flops are on no chain")

print(f'chain-check: {netlist}')
print(f"chain-check: {CHAINS} chains of {' '.join(map(str, lengths))} flops, {report['scan_flops']} scan flops")
for fault in faults:
    print(f'chain-check: {fault}')
shortest, longest = min(lengths), max(lengths)
spread = (longest - shortest) / shortest if shortest else float('inf')
print(f'chain-check: longest {longest}, shortest {shortest}, {100 * spread:.2f}% apart (limit {100 * SPREAD:.0f}%)')
if faults or spread > SPREAD:
    print('chain-check: FAIL')
    sys.exit(1)
print('chain-check: PASS')
