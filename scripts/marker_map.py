"""Where the detailed router's markers lie: counts by band and 40 um column.

Usage: python3 scripts/marker_map.py REPORT [STRIP_TOP_UM] [ROW_TOP_UM]

REPORT is a marker file of OpenROAD's detailed_route (-output_drc, or the
route_drc.rpt-N.rpt files of -drc_report_iter_step). A marker belongs to
the south strip below STRIP_TOP_UM (16, the slices' south edge at the
top), to the north strip above ROW_TOP_UM (137) and to the slice row
between. Prints the counts by band, layer and kind, then by column.
"""
import collections
import re
import sys

path = sys.argv[1]
strip_top = float(sys.argv[2]) if len(sys.argv) > 2 else 16.0
row_top = float(sys.argv[3]) if len(sys.argv) > 3 else 137.0
bands, layers, kinds, grid = (collections.Counter() for _ in range(4))
kind = None
markers = 0
lines = 0
for line in open(path):
    lines += 1
    match = re.match(r"\s*violation type:\s*(.*)", line)
    if match:
        kind = match.group(1).strip()
        continue
    match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
    if not match:
        continue
    x = (float(match.group(1)) + float(match.group(3))) / 2
    y = (float(match.group(2)) + float(match.group(4))) / 2
    band = "south" if y < strip_top else ("north" if y > row_top else "row")
    bands[band] += 1
    layers[match.group(5)] += 1
    kinds[kind] += 1
    grid[(band, int(x // 40) * 40)] += 1
    markers += 1
if markers == 0 and lines:
    sys.exit(f"marker map: {lines} lines of {path} hold no marker that this script reads")
print("markers", markers)
print("bands", dict(bands))
print("layers", dict(layers.most_common()))
print("kinds", dict(kinds.most_common()))
for band in ("south", "row", "north"):
    cells = sorted(column for b, column in grid if b == band)
    print(band, " ".join(f"{column}:{grid[(band, column)]}" for column in cells))
