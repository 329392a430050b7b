#!/usr/bin/env python3
"""Trace the scan chains of a flat tsu netlist from scan_out back to scan_in."""
import argparse
import glob
import json
import os
import re
import sys

IDENT = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def net_name(text):
    """One bit of a connection, in a canonical spelling; None for constants and concatenations."""
    text = text.strip()
    if not text or text.startswith('{') or re.match(r"^[0-9]*'[bhd]", text):
        return None
    if text.startswith('\\'):
        name, _, rest = text.partition(' ')
        rest = rest.replace(' ', '')
        return name + ' ' + rest if rest else name
    return text.replace(' ', '')


def cell_directions(model_files):
    """Output pins of every cell model, keyed by cell name."""
    outputs = {}
    for path in model_files:
        text = strip_comments(open(path).read())
        for match in re.finditer(r'\bmodule\s+(\w+)\s*(\([^;]*\))?\s*;(.*?)\bendmodule', text, re.S):
            name, header, body = match.group(1), match.group(2) or '', match.group(3)
            pins = set()
            for declaration in re.finditer(r'\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([^;]*);', body):
                pins.update(pin.strip() for pin in declaration.group(1).split(','))
            for declaration in re.finditer(r'\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)', header):
                pins.add(declaration.group(1))
            outputs[name] = pins
    return outputs


def read_netlist(path, top):
    text = strip_comments(open(path).read())
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule', text, re.S)
    if not match:
        sys.exit(f'scan chains: no module {top} in {path}')
    body = match.group(1)

    ports = {}
    for direction in ('input', 'output'):
        for declaration in re.finditer(r'\b' + direction + r'\b\s*(?:wire)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);', body):
            names = [name.strip() for name in declaration.group(4).split(',') if name.strip()]
            for name in names:
                if declaration.group(1):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f'{name}[{bit}]'] = direction
                else:
                    ports[name] = direction

    alias = {}
    for assignment in re.finditer(r'\bassign\s+(.*?)\s*=\s*(.*?)\s*;', body, re.S):
        left, right = net_name(assignment.group(1)), net_name(assignment.group(2))
        if left and right:
            alias[left] = right

    instances = []
    pattern = re.compile(r'(' + IDENT + r')\s+(' + IDENT + r')\s*\((\s*\..*?)\)\s*;', re.S)
    for found in pattern.finditer(body):
        cell, name, connections = found.group(1), found.group(2), found.group(3)
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\s*\d+\s*\])?)|[^()]*?)\s*\)', connections):
            pins[pin.group(1)] = net_name(pin.group(2))
        instances.append((cell, name.strip(), pins))
    return ports, alias, instances


def resolve(alias, net):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


def base_cell(cell):
    return re.sub(r'_ASAP7_75t_(R|L|SL)$', '', cell)


def trace(netlist, models, top, chains):
    ports, alias, instances = read_netlist(netlist, top)
    outputs = {}
    for cell, pins in cell_directions(models).items():
        outputs[base_cell(cell)] = pins

    drivers = {}
    scan_flops = []
    for cell, name, pins in instances:
        kind = base_cell(cell)
        if kind.startswith('SDF'):
            scan_flops.append(name)
        for pin, net in pins.items():
            if net is not None and pin in outputs.get(kind, ()):
                drivers[resolve(alias, net)] = (cell, name, pins)

    report = {'netlist': os.path.abspath(netlist), 'chains': [], 'scan_flops': len(scan_flops)}
    on_chain = {}
    for index in range(chains):
        chain = {'index': index, 'flops': 0, 'latches': 0, 'inversions': 0, 'fault': None, 'clocks': []}
        start = f'scan_in[{index}]'
        if f'scan_out[{index}]' not in ports or start not in ports:
            chain['fault'] = f'port scan_out[{index}] or scan_in[{index}] is missing'
            report['chains'].append(chain)
            continue
        net = resolve(alias, f'scan_out[{index}]')
        elements = []
        visited = set()
        while True:
            if net == start:
                break
            if net in visited:
                chain['fault'] = f'loop at net {net}'
                break
            visited.add(net)
            if net is None:
                chain['fault'] = 'a constant drives the chain'
                break
            if net not in drivers:
                chain['fault'] = f'port {net} drives the chain' if ports.get(net) == 'input' else f'net {net} has no driver'
                break
            cell, name, pins = drivers[net]
            kind = base_cell(cell)
            if kind.startswith('SDF'):
                chain['flops'] += 1
                chain['inversions'] += 1
                elements.append((name, pins.get('CLK'), 'flop'))
                if name in on_chain:
                    chain['fault'] = f'flop {name} also sits in chain {on_chain[name]}'
                    break
                on_chain[name] = index
                net = pins.get('SI')
            elif kind.startswith(('DLL', 'DHL')):
                chain['latches'] += 1
                elements.append((name, pins.get('CLK'), 'latch'))
                net = pins.get('D')
            elif kind.startswith(('BUF', 'HB')):
                net = pins.get('A')
            elif kind.startswith('INV'):
                chain['inversions'] += 1
                net = pins.get('A')
            else:
                chain['fault'] = f'{cell} {name} drives the chain at {net}'
                break
            net = resolve(alias, net) if net is not None else None
        elements.reverse()
        chain['clocks'] = sorted({clock for _, clock, _ in elements if clock})
        chain['elements'] = [name for name, _, kind in elements if kind == 'flop']
        report['chains'].append(chain)

    report['unchained'] = sorted(set(scan_flops) - set(on_chain))
    return report


def cut_link(netlist, copy, chain):
    """Tie the scan input of the chain's middle flop low."""
    flops = chain['elements']
    victim = flops[len(flops) // 2]
    text = open(netlist).read()
    start = re.search(r'\s' + re.escape(victim) + r'\s*\(', text).end()
    end = text.index(';', start)
    instance, count = re.subn(r'\.SI\s*\([^()]*\)', ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f'scan chains: no SI pin on {victim}')
    open(copy, 'w').write(text[:start] + instance + text[end:])
    print(f"cut chain {chain['index']} at the scan input of {victim}, flop {len(flops) // 2 + 1} of {len(flops)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', default='tsu')
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--models', default=None, help='folder of cell models')
    parser.add_argument('--json', help='write the chain report here')
    parser.add_argument('--plusargs', help='write the simulation plusargs here')
    parser.add_argument('--cut', type=int, metavar='CHAIN', help='write a copy with the middle link of this chain cut')
    parser.add_argument('--cut-netlist', help='the copy with the cut link')
    arguments = parser.parse_args()

    models = sorted(glob.glob(os.path.join(arguments.models, '*.v'))) if arguments.models else \
        sorted(glob.glob(os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v')))
    report = trace(arguments.netlist, models, arguments.top, arguments.chains)

    for chain in report['chains']:
        state = f"FAULT {chain['fault']}" if chain['fault'] else 'closed'
        print(f"chain {chain['index']}: {chain['flops']} flops, {chain['latches']} lockup latches, "
              f"{chain['inversions']} inversions, {state}")
    print(f"scan flops {report['scan_flops']}, on no chain {len(report['unchained'])}")

    if arguments.json:
        with open(arguments.json, 'w') as handle:
            json.dump(report, handle, indent=1)
    if arguments.plusargs:
        with open(arguments.plusargs, 'w') as handle:
            for chain in report['chains']:
                handle.write(f"+length{chain['index']}={chain['flops']} +invert{chain['index']}={chain['inversions'] % 2}\n")

    if arguments.cut is not None:
        cut_link(arguments.netlist, arguments.cut_netlist, report['chains'][arguments.cut])

    if any(chain['fault'] for chain in report['chains']) or report['unchained']:
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
