# ----------------------------------------------------------------------------
# cone_plan.py  changed register cones between two synthesized netlists
# ----------------------------------------------------------------------------
# Both netlists come from the same hierarchical synthesis, once of the
# release's RTL and once of the patched copy. A module whose text differs is
# read by Yosys on its own, every register input and output port of it is
# traced back to registers and ports, and each such cone of the patched
# netlist is proved equal to the release's or not. The cones that differ,
# and the registers that are new, make up the plan that flow/prach_corr/eco_cones.tcl brings
# into the routed database: cells to add, nets to join and register inputs
# to move. Registers keep the names that synthesis gave them.

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r'^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)')
DATA_PINS  = {'D'}
CLOCK_PINS = {'CLK'}


def stop(message):
    print(f'cone_plan: {message}', file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Modules of a netlist
# ----------------------------------------------------------------------------
def read_modules(path):
    modules = {}
    text = open(path).read()
    # Attributes carry source paths, which differ between the two copies.
    text = re.sub(r'\(\*.*?\*\)', '', text)
    for match in re.finditer(r'^module\s+(\S+)\s*\(.*?^endmodule\s*$', text, re.S | re.M):
        name = match.group(1)
        modules[name.lstrip('\\')] = match.group(0)
    if not modules:
        stop(f'{path} holds no module')
    return modules


def instance_prefix(module, top):
    # Hierarchical synthesis names a unit MODULE$TOP.PATH; flat in the
    # database that is PATH/ with dots as hierarchy.
    if '$' not in module:
        stop(f'module {module} has no instance path in its name')
    path = module.split('$', 1)[1].split('.')
    if path[0] != top:
        stop(f'module {module} is not under {top}')
    return ''.join(part + '/' for part in path[1:])


def netlists_json(items, libs, work):
    # One Yosys session reads the cells once and writes every module.
    script = ''.join(f'read_liberty -lib {lib}\n' for lib in libs) + 'design -save cells\n'
    for tag, text in items:
        verilog = os.path.join(work, f'{tag}.v')
        with open(verilog, 'w') as handle:
            handle.write(text + '\n')
        script += f'design -load cells\nread_verilog {verilog}\nwrite_json {os.path.join(work, tag + ".json")}\n'
    run_yosys(script, os.path.join(work, 'netlists'))
    modules = {}
    for tag, _ in items:
        data = json.load(open(os.path.join(work, tag + '.json')))
        names = [name for name in data['modules']
                 if not data['modules'][name].get('attributes', {}).get('blackbox')]
        if len(names) != 1:
            stop(f'{tag}: expected one module, Yosys read {len(names)}')
        modules[tag] = data['modules'][names[0]]
    return modules


def run_yosys(script, stem):
    with open(stem + '.ys', 'w') as handle:
        handle.write(script)
    result = subprocess.run(['yosys', '-q', '-l', stem + '.log', '-s', stem + '.ys'],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        stop(f'yosys failed on {stem}.ys:\n{result.stdout[-2000:]}')
    return open(stem + '.log').read()


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, module):
        # Named nets first, so that a bit takes its register or port name.
        self.bit_name = {}
        ordered = sorted(module['netnames'].items(), key=lambda item: (item[1].get('hide_name', 0), item[0]))
        for name, net in ordered:
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, str) or bit in self.bit_name:
                    continue
                self.bit_name[bit] = name if len(net['bits']) == 1 else f'{name}[{index + net.get("offset", 0)}]'
        self.inputs = {}
        self.outputs = {}
        for name, port in module['ports'].items():
            for index, bit in enumerate(port['bits']):
                label = name if len(port['bits']) == 1 else f'{name}[{index + port.get("offset", 0)}]'
                (self.inputs if port['direction'] == 'input' else self.outputs)[label] = bit
                if port['direction'] not in ('input', 'output'):
                    stop(f'port {name} is {port["direction"]}')
        self.input_of_bit = {bit: label for label, bit in self.inputs.items()}
        self.cells  = module['cells']
        self.driver = {}
        self.loads  = {}
        for name, cell in self.cells.items():
            directions = cell.get('port_directions')
            if not directions:
                stop(f'cell {name} of type {cell["type"]} has no pin directions')
            for pin, bits in cell['connections'].items():
                for bit in bits:
                    if directions[pin] == 'output':
                        if isinstance(bit, str):
                            continue
                        if bit in self.driver:
                            stop(f'bit {bit} has two drivers')
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def sequential(self, cell):
        return bool(SEQUENTIAL.match(self.cells[cell]['type']))

    def roots(self):
        found = {}
        for name, cell in self.cells.items():
            if self.sequential(name):
                for pin in cell['connections']:
                    if pin in DATA_PINS:
                        found[f'reg:{name}/{pin}'] = cell['connections'][pin][0]
        for label, bit in self.outputs.items():
            found[f'out:{label}'] = bit
        return found

    def leaf(self, bit):
        if bit in ('0', '1'):
            return f'const:{bit}'
        if bit in self.driver:
            cell, pin = self.driver[bit]
            if self.sequential(cell):
                return f'reg:{cell}/{pin}'
            return None
        if bit in self.input_of_bit:
            return f'in:{self.input_of_bit[bit]}'
        stop(f'bit {bit} ({self.bit_name.get(bit)}) has no driver')

    def shape(self, bit, memo):
        # Hash of the cone's structure: cell types and pins down to its leaves
        if bit in memo:
            return memo[bit]
        leaf = self.leaf(bit)
        if leaf:
            text = leaf
        else:
            cell, pin = self.driver[bit]
            data = self.cells[cell]
            inputs = [f'{name}={self.shape(values[0], memo)}'
                      for name, values in sorted(data['connections'].items())
                      if data['port_directions'][name] == 'input']
            text = f'{data["type"]}.{pin}({",".join(inputs)})'
        memo[bit] = hashlib.sha1(text.encode()).hexdigest()
        return memo[bit]

    def cone(self, bit):
        cells, leaves, stack, seen = [], set(), [bit], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf:
                leaves.add(leaf)
                continue
            cell, _ = self.driver[current]
            if cell in cells:
                continue
            cells.append(cell)
            directions = self.cells[cell]['port_directions']
            for pin, bits in self.cells[cell]['connections'].items():
                if directions[pin] == 'input':
                    stack.extend(bits)
        return cells, leaves


def cone_module(netlist, name, bit, cells, leaf_names):
    lines = [f'module {name} ({", ".join(sorted(leaf_names.values()))}, y);']
    lines += [f'  input {signal};' for signal in sorted(leaf_names.values())]
    lines.append('  output y;')

    def net(bit_value):
        leaf = netlist.leaf(bit_value)
        if leaf and leaf.startswith('const:'):
            return "1'b" + leaf[-1]
        if leaf:
            return leaf_names[leaf]
        return f'n_{bit_value}'

    wires = set()
    for cell in cells:
        for pin, bits in netlist.cells[cell]['connections'].items():
            for value in bits:
                if not isinstance(value, str) and not netlist.leaf(value):
                    wires.add(value)
    lines += [f'  wire n_{value};' for value in sorted(wires)]
    for index, cell in enumerate(cells):
        connections = ', '.join(f'.{pin}({net(bits[0])})'
                                for pin, bits in sorted(netlist.cells[cell]['connections'].items()))
        lines.append(f'  {netlist.cells[cell]["type"]} c{index} ({connections});')
    lines.append(f'  assign y = {net(bit)};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def cone_pairs(old, new, tag, number):
    old_roots = old.roots()
    new_roots = new.roots()
    missing = sorted(set(old_roots) - set(new_roots))
    if missing:
        stop(f'{tag}: the patched netlist lacks {", ".join(missing)}; removing a register is not supported')
    added, proofs, modules = [], [], []
    old_memo, new_memo = {}, {}
    same = 0
    for index, root in enumerate(sorted(new_roots)):
        if root not in old_roots:
            added.append(root)
            continue
        # A cone of the same cells on the same leaves needs no proof.
        if old.shape(old_roots[root], old_memo) == new.shape(new_roots[root], new_memo):
            same += 1
            continue
        old_cells, old_leaves = old.cone(old_roots[root])
        new_cells, new_leaves = new.cone(new_roots[root])
        leaves = sorted((old_leaves | new_leaves) - {'const:0', 'const:1'})
        names = {leaf: f'x{position}' for position, leaf in enumerate(leaves)}
        key = f'{number}_{index}'
        modules.append(cone_module(old, f'gold_{key}', old_roots[root], old_cells, names))
        modules.append(cone_module(new, f'gate_{key}', new_roots[root], new_cells, names))
        proofs.append((key, root))
    return added, proofs, same, ''.join(modules)


def prove(cones, proofs, libs, work):
    # Each cone pair is a miter of its own; a proof must end in one verdict.
    verilog = os.path.join(work, 'cones.v')
    with open(verilog, 'w') as handle:
        handle.write(cones)
    script = ''.join(f'read_liberty -ignore_miss_func {lib}\n' for lib in libs)
    script += f'read_verilog {verilog}\n'
    for key, _ in proofs:
        script += f'log CONE {key}\n'
        script += f'miter -equiv -flatten -make_assert gold_{key} gate_{key} miter_{key}\n'
        script += f'sat -prove-asserts miter_{key}\n'
    log = run_yosys(script, os.path.join(work, 'proofs'))
    verdicts = {}
    current = None
    for line in log.splitlines():
        marker = re.match(r'^CONE (\S+)$', line.strip())
        if marker:
            current = marker.group(1)
            continue
        if 'SAT proof finished - no model found: SUCCESS' in line:
            verdicts.setdefault(current, []).append('equal')
        elif 'SAT proof finished - model found: FAIL' in line:
            verdicts.setdefault(current, []).append('differs')
    differs = set()
    for key, root in proofs:
        verdict = verdicts.get(key, [])
        if len(verdict) != 1:
            stop(f'no single proof result for {root} ({verdict})')
        if verdict[0] == 'differs':
            differs.add(key)
    return differs


def db_name(name):
    # The database keeps brackets of an escaped Verilog name behind a backslash.
    return name.replace('[', '\\[').replace(']', '\\]')


def net_name(prefix, name):
    return prefix + 'eco_' + re.sub(r'[\[\]]', '_', name)


def plan_module(module, old, new, changed, added, top):
    prefix = instance_prefix(module, top)

    # Cells of every cone that changed, and of the new registers
    cells = []
    for root in changed + added:
        bit = new.roots()[root]
        cone_cells, _ = new.cone(bit)
        cells += [cell for cell in cone_cells if cell not in cells]
    new_registers = [root.split(':', 1)[1].rsplit('/', 1)[0] for root in added]
    cells += [cell for cell in new_registers if cell not in cells]
    for cell in cells:
        if new.sequential(cell) and cell not in new_registers:
            stop(f'{module}: sequential cell {cell} inside a cone')
    old_registers = {name for name in old.cells if old.sequential(name)}

    def reference(bit):
        leaf = new.leaf(bit)
        if leaf is None:
            return {'kind': 'net', 'name': net_name(prefix, new.bit_name.get(bit, f'n{bit}'))}
        kind, rest = leaf.split(':', 1)
        if kind == 'const':
            stop(f'{module}: constant {rest} in a cone needs a tie cell, which is not supported')
        if kind == 'reg':
            cell, pin = rest.rsplit('/', 1)
            if cell in new_registers:
                return {'kind': 'net', 'name': net_name(prefix, new.bit_name.get(bit, f'n{bit}'))}
            if cell not in old_registers:
                stop(f'{module}: register {cell} is in neither netlist')
            return {'kind': 'pin', 'candidates': [[prefix + db_name(cell), pin]]}
        # A module input: a pin of the release's netlist that reads it, or
        # reads it through buffers, since repair may have removed the first.
        candidates, bits, seen = [], [old.inputs[rest]], set()
        while bits:
            current = bits.pop(0)
            for cell, pin in old.loads.get(current, []):
                candidates.append([prefix + db_name(cell), pin])
                if old.cells[cell]['type'].startswith('BUF') and cell not in seen:
                    seen.add(cell)
                    bits += [value for output, values in old.cells[cell]['connections'].items()
                             if old.cells[cell]['port_directions'][output] == 'output' for value in values]
        if not candidates:
            stop(f'{module}: input {rest} is read by no cell of the release, so its net is unknown')
        return {'kind': 'clock' if rest == 'clk' else 'pin', 'port': rest, 'candidates': candidates}

    plan_cells = []
    for cell in cells:
        data = new.cells[cell]
        directions = data['port_directions']
        pins = {}
        for pin, bits in sorted(data['connections'].items()):
            if len(bits) != 1:
                stop(f'{module}: pin {cell}/{pin} is a bus')
            bit = bits[0]
            if directions[pin] == 'output':
                if isinstance(bit, str):
                    continue
                pins[pin] = {'kind': 'net', 'name': net_name(prefix, new.bit_name.get(bit, f'n{bit}')),
                             'driver': True}
            else:
                pins[pin] = reference(bit)
        # Synthesis numbers cells afresh, so a new gate could take the name of
        # another in the database; registers keep theirs.
        name = prefix + db_name(cell if cell in new_registers else 'eco_' + cell)
        plan_cells.append({'name': name, 'master': data['type'], 'pins': pins,
                           'register': cell in new_registers})

    moves = []
    for root in changed:
        kind, rest = root.split(':', 1)
        if kind == 'out':
            stop(f'{module}: output {rest} changed; moving a port driver is not supported')
        cell, pin = rest.rsplit('/', 1)
        moves.append({'inst': prefix + db_name(cell), 'pin': pin, 'net': reference(new.roots()[root])})

    # New registers sit beside the changed register that reads them or, if
    # none does, beside a register of their own cone.
    for register in new_registers:
        near = []
        for root in changed:
            _, leaves = new.cone(new.roots()[root])
            if any(leaf.startswith(f'reg:{register}/') for leaf in leaves):
                near.append(prefix + db_name(root[4:].rsplit('/', 1)[0]))
        _, own = new.cone(new.roots()[f'reg:{register}/D'])
        near += [prefix + db_name(leaf[4:].rsplit('/', 1)[0]) for leaf in sorted(own)
                 if leaf.startswith('reg:') and leaf[4:].rsplit('/', 1)[0] in old_registers]
        if not near:
            stop(f'{module}: new register {register} has no register beside it')
        entry = next(item for item in plan_cells if item['name'] == prefix + db_name(register))
        entry['near'] = near
    return {'module': module, 'prefix': prefix, 'changed': changed, 'added': added,
            'cells': plan_cells, 'moves': moves}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='release synthesis netlist')
    parser.add_argument('--new', required=True, help='patched synthesis netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--plan', required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    os.makedirs(args.work, exist_ok=True)
    old = read_modules(args.old)
    new = read_modules(args.new)
    if sorted(old) != sorted(new):
        stop('the two netlists hold different modules: '
             + ', '.join(sorted(set(old) ^ set(new))))
    changed = [name for name in sorted(new) if old[name] != new[name]]
    if not changed:
        stop('the two netlists are equal; nothing to change')
    if args.top in changed:
        stop(f'the top module {args.top} changed; only units below it are supported')

    tags = {module: re.sub(r'[^A-Za-z0-9_]', '_', module) for module in changed}
    items = []
    for module in changed:
        items += [(tags[module] + '_old', old[module]), (tags[module] + '_new', new[module])]
    netlists = netlists_json(items, args.lib, args.work)

    cones, proofs, pairs = '', [], {}
    for number, module in enumerate(changed):
        before = Netlist(netlists[tags[module] + '_old'])
        after  = Netlist(netlists[tags[module] + '_new'])
        if sorted(before.inputs) != sorted(after.inputs) or sorted(before.outputs) != sorted(after.outputs):
            stop(f'{module}: the ports differ; a port change is not a cone ECO')
        added, module_proofs, same, text = cone_pairs(before, after, module, number)
        cones += text
        proofs += module_proofs
        pairs[module] = (before, after, added, module_proofs, same)
    differs = prove(cones, proofs, args.lib, args.work)

    plans = []
    for module in changed:
        before, after, added, module_proofs, same = pairs[module]
        roots = [root for key, root in module_proofs if key in differs]
        plan = plan_module(module, before, after, roots, added, args.top)
        plan['cones_same_structure'] = same
        plan['cones_proved'] = len(module_proofs)
        plans.append(plan)

    with open(args.plan, 'w') as handle:
        json.dump({'generator': 'scripts/eco/cone_plan.py', 'modules': plans}, handle, indent=1)
    for plan in plans:
        print(f'{plan["module"]}: {plan["cones_same_structure"]} cones of the same structure, '
              f'{plan["cones_proved"]} proved by SAT, {len(plan["changed"])} changed, {len(plan["added"])} new registers, '
              f'{len(plan["cells"])} cells to add')
        for root in plan['changed']:
            print(f'  changed {root}')
        for root in plan['added']:
            print(f'  new     {root}')
    print(f'cone_plan: {len(changed)} of {len(new)} modules differ; plan in {args.plan}')


if __name__ == '__main__':
    main()
