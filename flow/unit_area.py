import re
import sys
from collections import defaultdict

# Yosys stat of the hierarchical synthesis: every kept module is named after its
# instance path, so each section is charged to the unit at the head of that path.
path = sys.argv[1]
section = None
cells = defaultdict(int)
flops = defaultdict(int)
area = defaultdict(float)
for line in open(path):
    header = re.match(r"=== (.+) ===", line)
    if header:
        module, _, instance = header.group(1).partition("$brx_chip.")
        if " " in module:
            section = None
        elif not instance:
            section = "(top)"
        else:
            parts = instance.split(".")
            section = parts[1] if parts[0] == "u_core" and len(parts) > 1 else "(core)"
        continue
    row = re.match(r"\s+(\d+)\s+([\d.E+]+)\s+(sg13g2_\w+)$", line)
    if section is None or not row:
        continue
    count, cell_area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
    if cell.startswith(("sg13g2_buf_", "sg13g2_IOPad")):
        continue
    cells[section] += count
    area[section] += cell_area
    if re.match(r"sg13g2_(s?dfr|dl)", cell):
        flops[section] += count

print(f"{'unit':<14} {'cells':>8} {'flops':>7} {'area um2':>10}")
for unit in sorted(cells, key=lambda name: -area[name]):
    print(f"{unit:<14} {cells[unit]:>8} {flops[unit]:>7} {area[unit]:>10.0f}")
print(f"{'total':<14} {sum(cells.values()):>8} {sum(flops.values()):>7} {sum(area.values()):>10.0f}")
