import argparse
import collections
import fnmatch
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gds_fill  # noqa: E402

BOUNDARY = (189, 4)

# Sign-off takes the kit's I/O cells, bond pads and SRAMs as black boxes and does not
# count markers that lie inside them: the bond pad against its I/O cell breaks Pad.fR,
# and the 64x64 SRAM has Metal1 pin shapes off the 5 nm grid.
BLACK_BOXES = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad_*"]
MARKER_POINT = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")


def die_box(layout, top):
    index = layout.find_layer(*BOUNDARY)
    if index is not None and not top.shapes(index).is_empty():
        return db.Region(top.shapes(index)).bbox()
    return top.bbox()


def seal_ring(layout, top, die, work):
    """Draw the kit's seal ring over the whole die and flatten it into the top cell."""
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    ring_file = pathlib.Path(work) / "sealring.gds"
    dbu = layout.dbu
    command = [
        "klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "tech" / "scripts" / "sealring.py"),
        "-rd", f"width={die.width() * dbu}", "-rd", f"height={die.height() * dbu}",
        "-rd", f"offset_x={die.left * dbu}", "-rd", f"offset_y={die.bottom * dbu}",
        "-rd", f"output={ring_file}",
    ]
    result = subprocess.run(command, env=environment, cwd=work, capture_output=True, text=True)
    if result.returncode != 0 or not ring_file.exists():
        sys.exit(f"sealring.py failed:\n{result.stdout}{result.stderr}")

    ring = db.Layout()
    ring.read(str(ring_file))
    if abs(ring.dbu - dbu) > 1e-9:
        sys.exit(f"seal ring database unit {ring.dbu} differs from the design's {dbu}")
    ring_top = ring.top_cell()
    for index in ring.layer_indexes():
        shapes = db.Region(ring_top.begin_shapes_rec(index))
        if not shapes.is_empty():
            top.shapes(layout.layer(ring.get_info(index))).insert(shapes)


def finish(arguments):
    start = time.time()
    layout = db.Layout()
    layout.read(arguments.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{arguments.input} has {len(tops)} top cells")
    top = tops[0]
    die = die_box(layout, top)
    print(f"read {arguments.input}: top cell {top.name}, die {die.width() * layout.dbu:.2f} x "
          f"{die.height() * layout.dbu:.2f} um ({time.time() - start:.0f} s)")

    # SEAL RING
    with tempfile.TemporaryDirectory() as work:
        seal_ring(layout, top, die, work)
    print(f"seal ring drawn ({time.time() - start:.0f} s)")

    # FILL
    if not arguments.no_fill:
        for line in gds_fill.fill(layout, top, die, arguments.threads, arguments.block_cells):
            print(f"fill {line}")
        print(f"fill placed ({time.time() - start:.0f} s)")

    # WRITE
    pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(arguments.output, options)
    print(f"wrote {arguments.output} ({time.time() - start:.0f} s)")


def is_black_box(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in BLACK_BOXES)


def black_box_area(path):
    layout = db.Layout()
    layout.read(path)
    boxes = db.Region()
    for instance in layout.top_cell().each_inst():
        if is_black_box(instance.cell.name):
            boxes.insert(instance.bbox())
    return boxes.merged(), layout.dbu


def marker_box(item, dbu):
    points = [
        db.DPoint(float(x), float(y))
        for value in item.iter("value")
        for x, y in MARKER_POINT.findall(value.text or "")
    ]
    box = db.DBox()
    for point in points:
        box += point
    return box.to_itype(dbu)


def drc_summary(arguments):
    black_boxes, dbu = black_box_area(arguments.gds)
    markers = collections.Counter()
    inside = collections.Counter()
    failed = 0
    for report in map(pathlib.Path, arguments.reports):
        log = report.with_suffix(".log")
        if not report.exists() or not log.exists() or "completed in" not in log.read_text():
            print(f"FAIL   {report.stem} did not finish, see {log}")
            failed += 1
            continue
        # Deep runs report a marker in the cell that holds it, tiled runs in the top cell.
        for item in ElementTree.parse(report).getroot().iter("item"):
            rule = item.findtext("category").strip("'")
            box = marker_box(item, dbu)
            if is_black_box(item.findtext("cell")):
                inside[rule] += 1
            elif not box.empty() and (db.Region(box.enlarged(1, 1)) - black_boxes).is_empty():
                inside[rule] += 1
            else:
                markers[rule] += 1
    for rule, count in sorted(inside.items()):
        print(f"noted  {rule:24s} {count} inside black boxes")
    for rule, count in sorted(markers.items()):
        print(f"FAIL   {rule:24s} {count}")
        failed += 1
    print(f"{failed} failures in {len(arguments.reports)} reports")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    finish_parser = commands.add_parser("finish")
    finish_parser.add_argument("input")
    finish_parser.add_argument("output")
    finish_parser.add_argument("--threads", type=int, default=4)
    finish_parser.add_argument("--no-fill", action="store_true")
    finish_parser.add_argument("--block-cells", nargs="*", default=["RM_IHPSG13_*"])
    summary_parser = commands.add_parser("drc-summary")
    summary_parser.add_argument("--gds", required=True)
    summary_parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "finish":
        finish(arguments)
    else:
        sys.exit(drc_summary(arguments))


if __name__ == "__main__":
    main()
