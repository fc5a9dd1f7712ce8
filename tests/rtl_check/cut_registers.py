# Register cut points for a next-state comparison
import json, re, sys
from collections import defaultdict

def load(path):
    design = json.load(open(path))
    name = [n for n, m in design['modules'].items() if n == 'rcc_slice_miss'][0]
    return design, design['modules'][name]

def bit_names(module):
    names = defaultdict(list)
    for net, info in module['netnames'].items():
        bits = info['bits']
        for i, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            names[bit].append(net if len(bits) == 1 else '%s[%d]' % (net, i + info.get('offset', 0)))
    return names

def registers(module, side):
    names = bit_names(module)
    found = {}
    for cell_name, cell in module['cells'].items():
        if cell['type'] != '$_DFF_P_':
            continue
        q = cell['connections']['Q'][0]
        d = cell['connections']['D'][0]
        if side == 'gold':
            reg = sorted(re.sub(r'\s', '', n.lstrip('\\')) for n in names[q] if not n.startswith('$'))
        else:
            inner = [n for n in names[q] if n.endswith('.IQ')]
            reg = re.sub(r'(\$_[A-Z0-9_]+_)?\.IQ$', '', inner[0]) if inner else None
            if reg and reg.startswith('\\'):
                reg = reg[1:]
        found[cell_name] = (reg, q, d, cell['connections']['C'][0])
    return found

def gate_to_gold(reg):
    # Yosys widened mshr_set to two 32-bit words of four MSHRs each
    match = re.fullmatch(r'mshr_set\[(\d)\]\[(\d+)\]', reg)
    if match:
        word, bit = int(match.group(1)), int(match.group(2))
        return 'mshr_set[%d][%d]' % (4 * word + bit // 8, bit % 8)
    match = re.fullmatch(r'install_id\[(\d)\]', reg)
    if match:
        return 'fill_owner[%s]' % match.group(1)
    return reg

def cut(module, regs, rename, substitute):
    for cell_name in regs:
        del module['cells'][cell_name]
    def fix(bits):
        return [substitute.get(b, b) if not isinstance(b, str) else b for b in bits]
    for cell in module['cells'].values():
        for port, bits in cell['connections'].items():
            cell['connections'][port] = fix(bits)
    for port in module['ports'].values():
        port['bits'] = fix(port['bits'])
    for net in module['netnames'].values():
        net['bits'] = fix(net['bits'])
    for cell_name, (reg, q, d, c) in regs.items():
        if cell_name in rename:
            key = rename[cell_name]
            module['ports']['q:' + key] = {'direction': 'input', 'bits': [q]}
            module['ports']['d:' + key] = {'direction': 'output', 'bits': [substitute.get(d, d) if not isinstance(d, str) else d]}

gold_design, gold = load('gold_flat.json')
gate_design, gate = load('gate_flat.json')
gold_regs = registers(gold, 'gold')
gate_regs = registers(gate, 'gate')

# gold names, resolved after the gate names
gold_key = {}

# gate names, clones folded onto their twins
gate_key = {}
substitute = {}
by_d = defaultdict(list)
for cell, (reg, q, d, c) in gate_regs.items():
    by_d[(d, c)].append(cell)
for cell, (reg, q, d, c) in gate_regs.items():
    if reg and re.fullmatch(r'_\d+_', reg):
        twins = [t for t in by_d[(d, c)] if t != cell and not re.fullmatch(r'_\d+_', gate_regs[t][0] or '_0_')]
        if twins:
            substitute[q] = gate_regs[twins[0]][1]
            print('clone', reg, '-> twin of', gate_regs[twins[0]][0])
            continue
    gate_key[cell] = gate_to_gold(reg) if reg else None

gate_by_key = {k: c for c, k in gate_key.items()}
for cell, (names, q, d, c) in gold_regs.items():
    hits = [n for n in names if n in gate_by_key]
    gold_key[cell] = hits[0] if hits else (names[0] if names else cell)
gold_by_key = {k: c for c, k in gold_key.items()}
common = sorted(set(gold_by_key) & set(gate_by_key))
only_gold = sorted(set(gold_by_key) - set(gate_by_key))
only_gate = sorted(set(gate_by_key) - set(gold_by_key))
print('registers: gold %d, gate %d, matched %d' % (len(gold_regs), len(gate_regs), len(common)))
print('only in gold:', only_gold[:20], len(only_gold))
print('only in gate:', only_gate[:20], len(only_gate))
if only_gold or only_gate:
    sys.exit(1)

cut(gold, gold_regs, {c: k for c, k in gold_key.items()}, {})
cut(gate, {c: v for c, v in gate_regs.items() if c in gate_key or gate_regs[c][1] in substitute}, {c: k for c, k in gate_key.items()}, substitute)
json.dump(gold_design, open('gold_cut.json', 'w'))
json.dump(gate_design, open('gate_cut.json', 'w'))
print('cut designs written')
