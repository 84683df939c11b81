# Cell count of a synthesized netlist: by type, in all, and without buffers and ties
import collections
import re
import sys

cells = collections.Counter()
for line in open(sys.argv[1]):
    match = re.match(r"\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\($", line)
    if match:
        cells[match.group(1)] += 1

total = sum(cells.values())
buffers = sum(count for cell, count in cells.items() if re.match(r"sg13g2_buf_", cell))
ties = sum(count for cell, count in cells.items() if re.match(r"sg13g2_tie(hi|lo)$", cell))
pads = sum(count for cell, count in cells.items() if cell.startswith("sg13g2_IOPad"))
macros = sum(count for cell, count in cells.items() if cell.startswith("RM_"))
flops = sum(count for cell, count in cells.items() if re.match(r"sg13g2_s?df", cell))

for cell, count in sorted(cells.items()):
    print(f"{cell:36s} {count:8d}")
print(f"{'cells':36s} {total:8d}")
print(f"{'cells without buffers and ties':36s} {total - buffers - ties:8d}")
print(f"{'logic cells (no pads, macros, buffers, ties)':36s} {total - buffers - ties - pads - macros:8d}")
print(f"{'flip-flops':36s} {flops:8d}")
