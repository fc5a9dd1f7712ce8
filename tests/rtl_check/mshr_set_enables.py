# MSHR set registers: which install_id loads each netlist word
import json, re, sys

netlist, library, script = sys.argv[1:4]
text = open(netlist).read()
cells = re.findall(r'\n\s*DFFHQNx1_ASAP7_75t_L\s+(\S+)\s*\(\s*\.CLK\(([^)]*)\),\s*\.D\(([^)]*)\),\s*\.QN\(([^)]*)\)', text)
flops = {name: (clock, d, qn) for name, clock, d, qn in cells}
print('flip-flops read:', len(flops))

# install_id and its unnamed copies share a D net
owner = [flops['\\u_miss.install_id[%d]$_DFFE_PP_' % bit] for bit in range(3)]
copies = [[name for name, (clock, d, qn) in flops.items() if d == owner[bit][1] and re.fullmatch(r'_\d+_', name)] for bit in range(3)]
print('install_id copies:', copies)

lines = []
for vt in ('LVT', 'RVT', 'SLVT'):
    for kind, date in (('AO', '211120'), ('INVBUF', '220122'), ('OA', '211120'), ('SIMPLE', '211120')):
        lines.append('read_liberty -ignore_miss_func %s/asap7sc7p5t_%s_%s_SS_nldm_%s.lib.gz' % (library, kind, vt, date))
    lines.append('read_liberty -lib %s/asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib' % (library, vt))
for macro in ('fakeram_256x128', 'fakeram_256x64', 'fakeregfile_64x64'):
    lines.append('read_liberty -lib %s/%s.lib' % (library, macro))
lines += ['read_verilog %s' % netlist, 'hierarchy -top rcc_slice', 'flatten']

# a stored 0 stays 0 unless the word loads for this install_id
registers = sorted(n for n in flops if re.fullmatch(r'\\u_miss\.mshr_set\[\d\]\[(0|8|16|24)\]\$_DFFE_PP_', n))
for register in registers:
    clock, d, qn = flops[register]
    for value in range(8):
        sets = []
        for bit in range(3):
            level = 1 - ((value >> bit) & 1)
            sets.append('-set %s %d' % (owner[bit][2], level))
            sets += ['-set %s %d' % (flops[c][2], level) for c in copies[bit]]
        lines.append('log CASE %s install_id=%d' % (register, value))
        lines.append('sat -ignore_unknown_cells %s -set %s 1 -prove %s 0' % (' '.join(sets), qn, d))
open(script, 'w').write('\n'.join(lines) + '\n')
print('cases written:', 8 * len(registers))
