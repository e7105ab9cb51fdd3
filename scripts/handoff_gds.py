import sys
from collections import Counter
from pathlib import Path

import klayout.db

folder = Path(sys.argv[1])
failures = []

summary = folder / "work" / "database.tsv"
gds = folder / "brx_chip.gds"
for path in (summary, gds):
    if not path.is_file() or path.stat().st_size == 0:
        print(f"handoff: FAIL: {path} is missing or empty")
        sys.exit(1)

# DATABASE
die = None
masters = {}
for line in summary.read_text().splitlines():
    fields = line.split("\t")
    if fields[0] == "die":
        units = float(fields[5])
        die = [int(value) / units for value in fields[1:5]]
    elif fields[0] == "master":
        masters[fields[1]] = int(fields[2])
if die is None or not masters:
    print(f"handoff: FAIL: {summary} gives no die or masters")
    sys.exit(1)

# LAYOUT
layout = klayout.db.Layout()
try:
    layout.read(str(gds))
except RuntimeError as error:
    print(f"handoff: FAIL: brx_chip.gds cannot be read: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["brx_chip"]:
    failures.append(f"brx_chip.gds has the top cells {tops}, not brx_chip alone")
else:
    top = layout.top_cells()[0]
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    if any(abs(found - expected) > 0.001 for found, expected in zip(outline, die)):
        failures.append(f"brx_chip.gds spans {outline} um, the database's die {die} um")

    # Each instance of the database is one placement of its master in the top cell. The
    # routing's via cells (VIA_*) are placed there too, and fill and the seal ring are shapes.
    placed = Counter()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            placed[instance.cell.name] += instance.size()
    for master, count in sorted(masters.items()):
        if placed.get(master, 0) != count:
            failures.append(f"brx_chip.gds places {placed.get(master, 0)} {master}, the database {count}")
    for name, count in sorted(placed.items()):
        if name not in masters:
            failures.append(f"brx_chip.gds places {count} {name}, which the database does not use")

for failure in failures:
    print(f"handoff: FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"handoff: brx_chip.gds has top cell brx_chip on the die, and {sum(masters.values())} placements of "
      f"{len(masters)} masters as in the database")
