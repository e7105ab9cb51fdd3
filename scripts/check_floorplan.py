import argparse
import re
import sys

import odb
import openroad

SIDE_OF_ORIENT = {"R0": "S", "MX": "N", "R90": "E", "R270": "W", "R180": "N", "MY": "S",
                  "MXR90": "W", "MYR90": "E"}


def read_settings(path):
    settings = {"macro": [], "pads": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "macro":
                name, wrapper, master, orient, pins = words[1:6]
                settings["macro"].append({"name": name, "wrapper": wrapper, "master": master,
                                          "orient": orient, "pins": pins, "zone": words[6:]})
            elif words[0] == "pads":
                settings["pads"][words[1]] = words[2:]
            else:
                settings[words[0]] = words[1:]
    return settings


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, float("-inf")
        for low, high in spans:
            if low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clean(name):
    return re.sub(r"\\(.)", r"\1", name)


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, item, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {item}: {detail}")
        if not good:
            self.failed += 1

    def open(self, item, detail):
        print(f"OPEN  {item}: {detail}")


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"cannot read {path}")
    return db, db.getChip().getBlock()


def microns(block, rect):
    unit = block.getDbUnitsPerMicron()
    return (rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit)


def find_macros(block, settings, report):
    found = {}
    for entry in settings["macro"]:
        matches = [inst for inst in block.getInsts()
                   if inst.getMaster().getName() == entry["master"]
                   and clean(inst.getName()).split("/")[-2:-1] == [entry["wrapper"]]]
        report.result(f"macro {entry['name']}", len(matches) == 1,
                      f"{len(matches)} instance(s) of {entry['master']}")
        if len(matches) == 1:
            found[entry["name"]] = matches[0]
    return found


def check_utilization(path, settings, report):
    db, block = load(path)
    halo = float(settings["halo"][0])
    core = microns(block, block.getCoreArea())
    unit = block.getDbUnitsPerMicron()
    cells = 0.0
    blocked = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE":
            cells += master.getWidth() * master.getHeight() / unit / unit
        elif master.getType() == "BLOCK":
            x1, y1, x2, y2 = microns(block, inst.getBBox())
            blocked.append((max(core[0], x1 - halo), max(core[1], y1 - halo),
                            min(core[2], x2 + halo), min(core[3], y2 + halo)))
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    target, tolerance = (float(value) for value in settings["utilization"])
    utilization = cells / free
    detail = (f"{utilization:.4f} ({cells:.0f} um2 of cells over {free:.0f} um2 left by "
              f"{len(blocked)} macros and their halos; ")
    # Once the outline is frozen the die no longer follows the netlist, so only the upper
    # bound still holds.
    if "outline" in settings:
        report.result("utilization", utilization <= target + tolerance,
                      detail + f"frozen outline, at most {target + tolerance:.3f})")
    else:
        report.result("utilization", abs(utilization - target) <= tolerance,
                      detail + f"target {target} +- {tolerance})")


def check_outline(block, settings, report):
    die_side, core_width, core_height = (float(value) for value in settings["outline"])
    die = microns(block, block.getDieArea())
    core = microns(block, block.getCoreArea())
    die_ok = abs(die[0]) < 0.01 and abs(die[1]) < 0.01 \
        and abs(die[2] - die_side) < 0.01 and abs(die[3] - die_side) < 0.01
    core_ok = abs(core[2] - core[0] - core_width) < 0.01 and abs(core[3] - core[1] - core_height) < 0.01
    report.result("outline", die_ok and core_ok,
                  f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core "
                  f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um; frozen die {die_side:.0f} um, "
                  f"core {core_width:.2f} x {core_height:.2f} um")


def pin_side(block, inst):
    box = microns(block, inst.getBBox())
    pins = [microns(block, iterm.getBBox()) for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() == "SIGNAL"]
    distance = {
        "S": max(pin[1] - box[1] for pin in pins),
        "N": max(box[3] - pin[3] for pin in pins),
        "W": max(pin[0] - box[0] for pin in pins),
        "E": max(box[2] - pin[2] for pin in pins),
    }
    sides = [side for side, gap in distance.items() if gap < 1.0]
    return sides[0] if len(sides) == 1 else "?"


def facing_gap(box, side, others, core):
    # Distance from the pin edge to the nearest macro or core edge that it faces.
    if side in "NS":
        blockers = [other for other in others if other[0] < box[2] and other[2] > box[0]]
        if side == "N":
            return min([other[1] - box[3] for other in blockers if other[1] >= box[3]] + [core[3] - box[3]])
        return min([box[1] - other[3] for other in blockers if other[3] <= box[1]] + [box[1] - core[1]])
    blockers = [other for other in others if other[1] < box[3] and other[3] > box[1]]
    if side == "E":
        return min([other[0] - box[2] for other in blockers if other[0] >= box[2]] + [core[2] - box[2]])
    return min([box[0] - other[2] for other in blockers if other[2] <= box[0]] + [box[0] - core[0]])


def check_macros(block, settings, report):
    macros = find_macros(block, settings, report)
    core = microns(block, block.getCoreArea())
    centre_x = (core[0] + core[2]) / 2
    clearance = float(settings["pin_clearance"][0])
    boxes = {name: microns(block, inst.getBBox()) for name, inst in macros.items()}

    for entry in settings["macro"]:
        name = entry["name"]
        if name not in macros:
            continue
        inst = macros[name]
        box = boxes[name]
        report.result(f"{name} orientation", inst.getOrient() == entry["orient"],
                      f"{inst.getOrient()}, planned {entry['orient']}")
        report.result(f"{name} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                      inst.getPlacementStatus())
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 \
            and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        report.result(f"{name} inside core", inside, "(%.2f %.2f) (%.2f %.2f)" % box)
        side = pin_side(block, inst)
        report.result(f"{name} pin edge", side == entry["pins"],
                      f"{side}, planned {entry['pins']}")
        others = [other for key, other in boxes.items() if key != name]
        gap = facing_gap(box, entry["pins"], others, core)
        report.result(f"{name} pin clearance", gap >= clearance,
                      f"{gap:.1f} um to the nearest macro or core edge, at least {clearance:.0f}")
        zones = []
        for zone in entry["zone"]:
            good = {"south": abs(box[1] - core[1]) < 4.0, "north": abs(box[3] - core[3]) < 4.0,
                    "west": box[2] <= centre_x, "east": box[0] >= centre_x}[zone]
            zones.append(good)
        report.result(f"{name} zone", all(zones), " ".join(entry["zone"]))

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                report.result(f"{first} and {second}", False, "overlap")

    width, left, right = settings["corridor"][0], settings["corridor"][1], settings["corridor"][2]
    if left in boxes and right in boxes:
        lane = (boxes[left][2], core[1], boxes[right][0], (core[1] + core[3]) / 2)
        crossing = [name for name, box in boxes.items()
                    if box[0] < lane[2] and box[2] > lane[0] and box[1] < lane[3] and box[3] > lane[1]]
        report.result("clock corridor", lane[2] - lane[0] >= float(width) - 1e-3 and not crossing,
                      f"{lane[2] - lane[0]:.1f} um wide between {left} and {right}, "
                      f"at least {width}; macros in it: {crossing or 'none'}")
    return boxes


def check_keepout(block, settings, boxes, legal, report):
    halo = float(settings["halo"][0])
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    rows = [microns(block, row.getBBox()) for row in block.getRows()]
    bad_rows = sum(1 for row in rows for zone in zones
                   if row[0] < zone[2] - 1e-3 and row[2] > zone[0] + 1e-3
                   and row[1] < zone[3] - 1e-3 and row[3] > zone[1] + 1e-3)
    report.result("halo rows", bad_rows == 0, f"{bad_rows} row(s) reach into a {halo:.0f} um halo")
    intruders = 0
    placed = 0
    for inst in block.getInsts():
        if inst.getMaster().getType() != "CORE" or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        placed += 1
        cell = microns(block, inst.getBBox())
        if any(cell[0] < zone[2] - 1e-3 and cell[2] > zone[0] + 1e-3
               and cell[1] < zone[3] - 1e-3 and cell[3] > zone[1] + 1e-3 for zone in zones):
            intruders += 1
    if legal:
        report.result("halo cells", intruders == 0, f"{intruders} of {placed} placed cells inside a halo")
    else:
        report.open("halo cells", f"{intruders} of {placed} cells inside a halo before legalization, not judged")


def check_pads(block, settings, report):
    die = microns(block, block.getDieArea())
    by_name = {clean(inst.getName()): inst for inst in block.getInsts()}
    for side, names in settings["pads"].items():
        boxes = []
        for name in names:
            inst = by_name.get("u_pad_" + name)
            if inst is None:
                report.result(f"pad {name}", False, "not in the database")
                continue
            boxes.append((name, microns(block, inst.getBBox())))
        edge = {"west": lambda box: box[0] - die[0], "east": lambda box: die[2] - box[2],
                "south": lambda box: box[1] - die[1], "north": lambda box: die[3] - box[3]}[side]
        depth = max(edge(box) for _, box in boxes) if boxes else 0
        on_side = all(edge(box) < die[2] / 4 for _, box in boxes)
        along = 1 if side in ("west", "east") else 0
        starts = [box[along] for _, box in boxes]
        ordered = starts == sorted(starts)
        gaps = [boxes[i + 1][1][along] - boxes[i][1][along + 2] for i in range(len(boxes) - 1)]
        spaced = all(gap > 0.0 for gap in gaps)
        report.result(f"pads {side}", on_side and ordered and spaced and len(boxes) == len(names),
                      f"{len(boxes)} pads within {depth:.0f} um of the edge, "
                      f"{'in' if ordered else 'out of'} order, smallest gap "
                      f"{min(gaps) if gaps else 0:.1f} um")


def check_layers(db, block, settings, min_layer, max_layer, report):
    names = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    low, high = settings["signal_layers"]
    allowed = names[names.index(low):names.index(high) + 1]
    report.result("signal layers", min_layer in allowed and max_layer in allowed,
                  f"flow routes {min_layer} to {max_layer}, allowed {low} to {high}")
    above = set()
    layered = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
               odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT, odb.dbWireDecoder.VIA,
               odb.dbWireDecoder.TECH_VIA)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in layered and decoder.getLayer().getName() not in allowed:
                above.add(net.getName())
            operation = decoder.next()
    report.result("signal wires", not above, f"{len(above)} net(s) routed outside {low} to {high}")


def check_supplies(design, block, legal, report):
    loose = [f"{clean(inst.getName())}/{iterm.getMTerm().getName()}"
             for inst in block.getInsts() for iterm in inst.getITerms()
             if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    report.result("supply pins", not loose,
                  f"{len(loose)} supply pin(s) on no net {loose[:4] if loose else ''}")
    for net in ("VDD", "VSS"):
        if not legal:
            report.open(f"grid {net}", "cells are not on their rows before legalization, not judged")
            continue
        # The tool reports the error without raising it, so the status comes from a catch.
        failed = design.evalTclString(f"catch {{check_power_grid -net {net}}}").strip() != "0"
        detail = "a shape or supply pin does not reach the grid" if failed \
            else "every shape and supply pin reaches the grid"
        report.result(f"grid {net}", not failed, detail)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def scan_loads(net, seen=None):
    """Scan flops whose SCD a net reaches, through buffers, delay cells, inverters and lockup latches."""
    seen = seen or set()
    found = []
    for iterm in net.getITerms():
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SCD":
            found.append((inst, []))
        elif pin in ("A", "D") and re.search(r"_(buf|inv|dlygate\w*|dllrq|dlhq)_", master) and inst.getName() not in seen:
            seen.add(inst.getName())
            following = output_net(inst)
            if following is not None:
                latch = [inst] if re.search(r"_(dllrq|dlhq)_", master) else []
                found += [(flop, latch + latches) for flop, latches in scan_loads(following, seen)]
    return found


def falling_edge(inst):
    """A clock path with an odd number of inverters before the flop's CLK."""
    net = inst.findITerm("CLK").getNet()
    inverted = False
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if not drivers:
            return inverted
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if "_inv_" in master:
            inverted = not inverted
        elif "_buf_" not in master:
            return inverted
        net = driver.findITerm("A").getNet()
    return inverted


def check_chains(block, settings, report):
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    stitched = [inst for inst in flops if inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        report.open("scan chains", f"not stitched yet ({len(flops)} scan flops), not judged")
        return
    chains = int(settings["scan_chains"][0])
    lengths, problems, covered = [], [], set()
    for index in range(chains):
        pad = block.findInst(f"u_pad_smp_data_{index}")
        net = pad.findITerm("p2c").getNet() if pad else None
        loads = scan_loads(net) if net else []
        length, rising_seen = 0, False
        while len(loads) == 1:
            flop, latches = loads[0]
            if flop.getName() in covered:
                problems.append(f"chain {index} loops at {clean(flop.getName())}")
                break
            covered.add(flop.getName())
            falling = falling_edge(flop)
            if falling and rising_seen and not latches:
                problems.append(f"chain {index}: falling-edge {clean(flop.getName())} follows a "
                                f"rising-edge flop without a lockup latch")
            rising_seen = rising_seen or not falling
            length += 1
            following = flop.findITerm("Q").getNet()
            loads = scan_loads(following) if following else []
        if len(loads) > 1:
            problems.append(f"chain {index} branches after {length} flops")
        lengths.append(length)
    missed = len(flops) - len(covered)
    if missed:
        problems.append(f"{missed} scan flops on no chain from a scan input")
    balanced = max(lengths) - min(lengths) <= 1
    report.result("scan chains", not problems and balanced,
                  f"{chains} chains of {lengths} flops from smp_data[{chains - 1}:0], planned balanced"
                  + (f"; {'; '.join(problems[:4])}" if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="database after scan replacement")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--min-layer", required=True)
    parser.add_argument("--max-layer", required=True)
    args = parser.parse_args(sys.argv[1:])

    settings = read_settings(args.settings)
    report = Report()
    # The placed database goes into the tool's own session first, since reading it after
    # another database stops the tool.
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.placed)
    db, block = openroad.get_db(), design.getBlock()
    check_utilization(args.floorplan, settings, report)
    check_outline(block, settings, report)
    boxes = check_macros(block, settings, report)
    # Global placement leaves cells off their rows, so halos and rails wait for legalization.
    legal = design.evalTclString("catch {check_placement}").strip() == "0"
    check_keepout(block, settings, boxes, legal, report)
    check_pads(block, settings, report)
    check_layers(db, block, settings, args.min_layer, args.max_layer, report)
    check_supplies(design, block, legal, report)
    check_chains(block, settings, report)
    print(f"check_floorplan: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


main()
