# Load table from the SAT log
import re, sys

case = None
table = {}
for line in open(sys.argv[1]):
    match = re.match(r'CASE \\u_miss\.(mshr_set\[\d\]\[\d+\])\$_DFFE_PP_ install_id=(\d)', line)
    if match:
        case = match.groups()
    elif case and ('SUCCESS' in line or 'FAIL' in line):
        table.setdefault(case[0], []).append((int(case[1]), 'FAIL' in line))
        case = None
for register, results in sorted(table.items()):
    loads = [value for value, loaded in results if loaded]
    print('%-18s loads only for install_id %s' % (register, loads))
