#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import json
import re
import struct
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path


class Missing(Exception):
    pass


def fail(message):
    print(f"results: FAIL: {message}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} is missing or empty")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def ns(value, digits=3):
    return "." if value is None else f"{value:.{digits}f}"


def quote(text):
    return "``" + text.replace("``", "''") + "``"


def table(header, rows):
    cells = [list(map(str, header))] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def literal(text):
    return "::\n\n" + "\n".join("    " + line if line else "" for line in text.rstrip().split("\n"))


# SIGN-OFF TIMING OUTPUT
def read_sta(path):
    rows = {"slack": [], "sink": [], "register": [], "port": [], "call": []}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in rows:
                rows[fields[0]].append(fields)
    if not rows["slack"] or not rows["port"]:
        raise Missing(f"{path} has no slack or port rows")
    return rows


def timing_summary(rows):
    late = [float(row[4]) for row in rows["slack"] if row[1] == "max"]
    early = [float(row[4]) for row in rows["slack"] if row[1] == "min"]
    negative = [value for value in late if value < 0]
    return {
        "wns": min(late) if late else None,
        "tns": sum(negative),
        "failing": len(negative),
        "endpoints": len(late),
        "hold": min(early) if early else None,
        "hold_failing": sum(1 for value in early if value < 0),
    }


def clock_arrivals(rows):
    clocks = {}
    for row in rows["sink"]:
        clocks.setdefault(row[1], []).append(float(row[3]))
    return clocks


# IR MAP PICTURE
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


COLOURS = [(0.0, (13, 8, 135)), (0.25, (126, 3, 168)), (0.5, (204, 71, 120)),
           (0.75, (248, 149, 64)), (1.0, (240, 249, 33))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


def drop_map(voltage_csv, supply, die, bins):
    grid = [[None] * bins for _ in range(bins)]
    with open(need(voltage_csv)) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            x = float(row["X location"])
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
            drop = voltage if voltage < supply / 2 else supply - voltage
            column = min(int(x / die * bins), bins - 1)
            line = min(int((die - y) / die * bins), bins - 1)
            if grid[line][column] is None or drop > grid[line][column]:
                grid[line][column] = drop
    if all(value is None for line in grid for value in line):
        raise Missing(f"{voltage_csv} holds no voltages")
    return grid


def ir_picture(path, maps, sources, die, bins, scale):
    gap = 8
    width = bins * len(maps) + gap * (len(maps) - 1)
    pixels = bytearray([255] * (width * bins * 3))
    for index, (net, grid) in enumerate(maps):
        left = index * (bins + gap)
        for y in range(bins):
            for x in range(bins):
                value = grid[y][x]
                rgb = (225, 225, 225) if value is None else colour(value / scale)
                offset = (y * width + left + x) * 3
                pixels[offset:offset + 3] = bytes(rgb)
        # Feed points as white squares with a black edge.
        for x_um, y_um in sources[net]:
            centre_x = left + min(int(x_um / die * bins), bins - 1)
            centre_y = min(int((die - y_um) / die * bins), bins - 1)
            for dy in range(-3, 4):
                for dx in range(-3, 4):
                    px, py = centre_x + dx, centre_y + dy
                    if left <= px < left + bins and 0 <= py < bins:
                        edge = max(abs(dx), abs(dy)) == 3
                        offset = (py * width + px) * 3
                        pixels[offset:offset + 3] = bytes((0, 0, 0) if edge else (255, 255, 255))
    write_png(path, width, bins, pixels)


# SDC COMMENTS
def exception_reason(lines, number):
    index = number - 2
    while index >= 0 and lines[index].strip() and not lines[index].lstrip().startswith("#"):
        index -= 1
    comment = []
    while index >= 0 and lines[index].lstrip().startswith("#"):
        comment.insert(0, lines[index].lstrip()[1:].strip())
        index -= 1
    comment = [line for line in comment if not re.fullmatch(r"[A-Z0-9 ,/-]+", line)]
    return " ".join(comment)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--clock-structure", required=True)
    parser.add_argument("--hold-share", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()
    try:
        write(args)
    except Missing as error:
        fail(str(error))


def write(args):
    signoff = Path(args.signoff)
    root = Path(args.root)
    report = json.loads(need(signoff / "report.json").read_text())
    figures = report["figures"]
    checks = report["checks"]
    config = tomllib.loads(need(root / "signoff/brx_chip.toml").read_text())
    limits = tomllib.loads(need(root / config["include"]).read_text())
    corners = [corner["name"] for corner in limits["corner"]]
    roles = {corner["name"]: corner["role"] for corner in limits["corner"]}
    modes = [mode["name"] for mode in config["mode"]]
    run = args.run
    source = f"{run}, commit {args.commit}"
    scripts_commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"],
                                    capture_output=True, text=True).stdout.strip() or "unknown"
    text = []

    def add(*parts):
        text.extend(parts)

    def figure(name):
        if name not in figures:
            raise Missing(f"{signoff}/report.json has no figure {name}")
        return figures[name]

    def item(check, name):
        for entry in checks.get(check, {}).get("items", []):
            if entry["name"] == name:
                return entry
        raise Missing(f"{signoff}/report.json has no item {check}:{name}")

    database = next((digest for name, digest in report["inputs"].items() if name.endswith(".odb")), None)
    gds = next((digest for name, digest in report["inputs"].items() if name.endswith(".gds")), None)
    if sha256(need(args.odb)) != database:
        raise Missing(f"{args.odb} is not the database that sign-off read")
    for spef in sorted((signoff / "parasitics").glob("*.spef")):
        if sha256(need(Path(args.spef_dir) / spef.name)) != sha256(spef):
            raise Missing(f"{args.spef_dir}/{spef.name} is not sign-off's extraction")
    for name, digest in report["inputs"].items():
        if name.startswith("constraints/") and sha256(need(root / name)) != digest:
            raise Missing(f"{name} differs from the file that sign-off read, so its comments cannot be quoted")

    statuses = {}
    for name, check in checks.items():
        statuses.setdefault(check["status"], []).append(name)

    sta = {}
    for mode in modes:
        for corner in corners:
            sta[mode, corner] = read_sta(signoff / "timing" / mode / corner / "sta.tsv")

    # SRAM VIEWS
    # A corner that times an SRAM with another corner's Liberty gives estimates there.
    sram_views = {}
    for corner in corners:
        script = need(signoff / "timing" / modes[0] / corner / "sta.tcl").read_text()
        for macro in (entry["name"] for entry in config.get("macro", [])):
            found = re.findall(rf"/{re.escape(macro)}_([A-Za-z0-9_]+)\.lib", script)
            if not found:
                raise Missing(f"sign-off read no Liberty for {macro} at {corner}")
            sram_views[macro, corner] = found[0]
    estimated = sorted({corner for (macro, corner), view in sram_views.items()
                        if view.split("_")[0] != roles[corner][:len(view.split("_")[0])]})
    kit_views = {}
    for macro in (entry["name"] for entry in config.get("macro", [])):
        kit_views[macro] = sorted(path.name[len(macro) + 1:-4]
                                  for path in Path(args.kit, "ihp-sg13g2/libs.ref/sg13g2_sram/lib").glob(f"{macro}_*.lib"))

    # HEADER
    add(".. Generated by scripts/results_doc.py (make results) from the sign-off output. Do not edit.",
        "",
        "=================",
        "Gigha-BRX results",
        "=================",
        "",
        f"These are the results of {source}, for chip integration. The file is generated by "
        "``scripts/results_doc.py`` (``make results``) from the files that the sign-off command "
        f"wrote for that run in ``{signoff.parent.name}/{signoff.name}/`` of the build folder (report.json, the timing, power "
        "and IR folders) and from ``runs/signoff.csv``, with the project's clock tree report and "
        f"hold-buffer check (the scripts of commit {scripts_commit}) run on the same database and "
        f"extraction. Every figure below is from {source}.",
        "")
    add(f"The sign-off verdict of that run is **{report['verdict']}**, so the chip is not signed off. "
        + ", ".join(f"{len(names)} {status}" for status, names in sorted(statuses.items()))
        + " (" + "; ".join(f"{status}: {', '.join(sorted(names))}" for status, names in sorted(statuses.items())
                           if status not in ("pass",)) + ").",
        "")
    add(table(["input", "sha256"], [["final database", f"``{database}``"], ["GDS", f"``{gds}``"]]), "")
    add(table(["corner", "SRAM views that sign-off read", "kit views of every SRAM"],
              [[corner, ", ".join(f"``{view}``" for view in sorted({view for (macro, other), view in sram_views.items()
                                                                      if other == corner})),
                ", ".join(sorted(set.intersection(*(set(views) for views in kit_views.values()))))]
               for corner in corners]), "")
    if estimated:
        add(f"The SRAMs are timed from another corner's view at {', '.join(estimated)}, so every timing "
            "figure of those corners is an estimate.", "")
    else:
        add("Every corner has SRAM views of its own, so no timing figure rests on a typical-only SRAM "
            "model. The fast SRAM views are characterized at -55 C and the cells at -40 C. The SRAMs are "
            "LEF abstracts in the IR analysis, so its figures are estimates for the macros.", "")

    # CLOCKS
    add("Clocks", "======", "")
    clock_text = need(args.clock_report).read_text()
    add("The project's clock tree report (``scripts/clock_tree_report.tcl``) times each corner and mode "
        "in a session of its own with sign-off's extraction, and counts the half-rate flops among the "
        f"``clk_core`` sinks from the pad ({source}).")
    summary = clock_summary(clock_text)
    if summary is None:
        add("", literal(clock_text), "")
    else:
        preamble, header, rows, rest = summary
        if preamble:
            add(f"In its own words: {preamble}")
        add("")
        add(table(header, rows), "")
        if rest.strip():
            add("The report's other lines:", "", literal(rest), "")

    structure = need(args.clock_structure).read_text().strip().split("\n")
    structure_rows = [line.split("\t") for line in structure[1:]]
    if not structure_rows:
        raise Missing(f"{args.clock_structure} has no clock roots")
    add("The tree's structure on the final database, walked from each root through buffers, "
        "inverters, clock gates and multiplexers to the registers and SRAM clock pins (every input of "
        f"a multiplexer is followed, so a mode's trees overlap) ({source}):", "")
    add(table(["clock", "root", "registers", "SRAM pins", "buffer levels", "buffers", "inverters",
               "clock gates", "muxes", "other"],
              [[f"``{row[0]}``", f"``{row[1]}``", row[2], row[3], f"{row[4]} to {row[5]}", row[6], row[7],
                row[8], row[9], row[10]] for row in structure_rows]), "")
    add("Buffer levels count the buffers and inverters from the root to a sink. Other cells are those "
        "that neither buffer, gate nor end the clock, such as the forwarded clock's output pad. The "
        "cells of each walk:", "")
    for row in structure_rows:
        masters = [entry.split("=") for entry in row[11].split()]
        cells = ", ".join(f"{int(count):,} ``{name}``" for name, count in masters)
        add(f"- ``{row[0]}``: {cells}.")
    add("")

    add("Sign-off's own clock arrivals at every clock pin of each clock, from its timing output "
        f"(``sink`` rows of ``sta.tsv``), and the worst clock-pin slew ({source}):", "")
    arrival_rows = []
    for mode in modes:
        for corner in corners:
            rows = sta[mode, corner]
            for clock, values in sorted(clock_arrivals(rows).items()):
                arrival_rows.append([mode, corner, f"``{clock}``", len(values), ns(min(values)), ns(max(values)),
                                     ns(max(values) - min(values)), ns(sum(values) / len(values))])
    add(table(["mode", "corner", "clock", "pins", "earliest (ns)", "latest (ns)", "spread (ns)", "mean (ns)"],
              arrival_rows), "")
    slew_rows = []
    for mode in modes:
        for corner in corners:
            registers = sta[mode, corner]["register"]
            worst = max(registers, key=lambda row: float(row[6]))
            slew_rows.append([mode, corner, f"{float(worst[6]) * 1000:.0f}", f"``{worst[1]}``"])
    add(table(["mode", "corner", "worst clock-pin slew (ps)", "pin"], slew_rows), "")
    add("Sign-off judges the clock-pin slew at the typical corner and the port registers' distance from "
        "their clock's mean arrival. Its items:", "")
    clock_items = [entry for entry in checks["clocks"]["items"] if not entry["name"].startswith("tree/")]
    add(table(["item", "result", "figure"],
              [[entry["name"], entry["status"], quote(entry["text"])] for entry in clock_items]), "")

    # TIMING
    add("Timing", "======", "")
    add("Setup and hold slack from sign-off's timing output, with its extraction, the derates and the "
        "clock uncertainty of the SDC. WNS is the worst late slack of any check (setup, recovery, "
        "output), TNS sums the negative late slack over the endpoints, and hold is the worst early "
        f"slack ({source}):", "")
    timing_rows = []
    for mode in modes:
        for corner in corners:
            summary = timing_summary(sta[mode, corner])
            setup_figure = figure(f"setup_slack_{mode}_{corner}_ns")
            hold_figure = figure(f"hold_slack_{mode}_{corner}_ns")
            if abs(summary["wns"] - setup_figure) > 1e-4 or abs(summary["hold"] - hold_figure) > 1e-4:
                raise Missing(f"sta.tsv of {mode} {corner} disagrees with report.json on the worst slack")
            timing_rows.append([mode, corner, ns(summary["wns"]), ns(summary["tns"]),
                                f"{summary['failing']} of {summary['endpoints']}", ns(summary["hold"]),
                                summary["hold_failing"]])
    add(table(["mode", "corner", "WNS (ns)", "TNS (ns)", "late checks failing", "hold (ns)",
               "hold failing"], timing_rows), "")
    failing = [entry for entry in checks["slack"]["items"] if entry["status"] != "pass"]
    if failing:
        add("Sign-off's failing slack items:", "")
        for entry in failing:
            add(f"- ``{entry['name']}``: {quote(entry['text'])}")
        add("")

    # PORT BUDGETS
    add("Port budgets", "------------", "")
    add("The budgets are the specification's, as the limits give them, against the pins. The slack is "
        "the worst at any endpoint whose worst path starts or ends at a port of the group; a port's "
        "path that is not the worst at its endpoint does not show there. Input delays are relative to "
        "the clock edge at the pin, output delays are the receiver's setup and hold "
        f"({source}):", "")
    budget_rows = []
    grouped = set()
    for port in limits["timing"].get("port", []):
        if "input_ns" not in port and "output_ns" not in port:
            continue
        names = port["name"] if isinstance(port["name"], list) else [port["name"]]
        for mode in port.get("modes", modes):
            budget = []
            if "input_ns" in port:
                budget.append(f"in {port['input_ns'][0]} to {port['input_ns'][1]} ns"
                              + (", both edges" if port.get("both_edges") else ""))
            if "output_ns" in port:
                budget.append(f"out {port['output_ns'][0]} to {port['output_ns'][1]} ns")
            if "load_ff" in port:
                budget.append(f"{port['load_ff'] / 1000:g} pF")
            late_cells = []
            early_cells = []
            for corner in corners:
                rows = sta[mode, corner]
                # Held ports and clock inputs have no budget. An input's paths start at the
                # port, an output's end there.
                members = {row[1] for row in rows["port"]
                           if any(fnmatch.fnmatchcase(row[1], pattern) for pattern in names)
                           and row[4] != "1" and not (row[2] == "input" and row[5] == "1")}
                inputs = {row[1] for row in rows["port"] if row[1] in members and row[2] == "input"} if "input_ns" in port else set()
                outputs = {row[1] for row in rows["port"] if row[1] in members and row[2] == "output"} if "output_ns" in port else set()
                grouped |= {(mode, member) for member in inputs | outputs}
                late = [float(row[4]) for row in rows["slack"] if row[1] == "max" and (row[5] in outputs or row[6] in inputs)]
                early = [float(row[4]) for row in rows["slack"] if row[1] == "min" and (row[5] in outputs or row[6] in inputs)]
                late_cells.append(ns(min(late)) if late else ".")
                early_cells.append(ns(min(early)) if early else ".")
            budget_rows.append([mode, ", ".join(f"``{name}``" for name in names), "; ".join(budget),
                                " / ".join(late_cells), " / ".join(early_cells)])
    add(table(["mode", "ports", "budget", "setup slack, " + " / ".join(roles[c] for c in corners) + " (ns)",
               "hold slack (ns)"], budget_rows), "")
    others = []
    for mode in modes:
        rows = sta[mode, corners[0]]
        for row in rows["port"]:
            if (mode, row[1]) in grouped:
                continue
            if row[4] == "1":
                others.append(f"``{row[1]}`` is held by case analysis in {mode}")
            elif row[5] == "1":
                others.append(f"``{row[1]}`` carries a clock in {mode}")
            else:
                late = [float(slack[4]) for slack in rows["slack"] if slack[1] == "max" and row[1] in (slack[5], slack[6])]
                others.append(f"``{row[1]}`` has no budget in {mode}"
                              + (f", worst late slack {ns(min(late))} ns at {corners[0]}" if late else ", no timed path"))
    if others:
        add("Ports outside the budgets, from the same output: " + "; ".join(others) + ".", "")

    # EXCEPTIONS
    add("Timing exceptions", "-----------------", "")
    add("Every exception that sign-off read, with the reason that the SDC gives above it. Sign-off's "
        f"exceptions check: {item('exceptions', 'reasons')['text']}; {item('exceptions', 'paths')['text']}.", "")
    exception_rows = []
    seen = set()
    for mode in modes:
        for row in sta[mode, corners[0]]["call"]:
            if row[1] not in ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                              "set_disable_timing"):
                continue
            location = row[2]
            file_name, number = location.rsplit(":", 1)
            relative = Path(file_name).relative_to(Path(file_name).parents[1])
            if (str(relative), number) in seen:
                continue
            seen.add((str(relative), number))
            lines = need(root / relative).read_text().split("\n")
            command = lines[int(number) - 1].strip()
            exception_rows.append([mode, f"{relative.name}:{number}", command,
                                   exception_reason(lines, int(number))])
    if not exception_rows:
        add("Sign-off read no exception.", "")
    groups = []
    for mode_name, place, command, reason in exception_rows:
        if groups and groups[-1][0] == (mode_name, reason):
            groups[-1][1].append((place, command))
        else:
            groups.append(((mode_name, reason), [(place, command)]))
    for (mode_name, reason), commands in groups:
        add(reason, "")
        for place, command in commands:
            add(f"- ``{command}`` ({mode_name}, {place})")
        add("")
    for note in checks["exceptions"].get("notes", []):
        add(f"Sign-off notes: {note}.", "")

    # IR DROP
    add("IR drop", "=======", "")
    die = figure("die_width_um")
    units = 1000.0
    final_def = signoff / "layout/final.def"
    if final_def.exists():
        with open(final_def) as handle:
            for line in handle:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                    break
    ir_rows = []
    sources = {}
    maps = []
    for entry in checks["ir"]["items"]:
        if not entry["name"].startswith("drop/"):
            continue
        net = entry["name"].split("/", 1)[1]
        script = need(signoff / "ir" / f"{net}.tcl").read_text()
        volts = float(re.search(r'set ::so::volts "([0-9.]+)"', script).group(1))
        boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]',
                           re.search(r"set ::so::sources (.*)", script).group(1))
        if not boxes:
            raise Missing(f"{net}.tcl names no feed point")
        sources[net] = [((int(x0) + int(x1)) / 2 / units, (int(y0) + int(y1)) / 2 / units)
                        for layer, x0, y0, x1, y1 in boxes]
        log = need(signoff / "ir" / f"{net}.log").read_text()
        power = re.search(r"Total power\s*:\s*(\S+)", log)
        average = re.search(r"Average IR drop\s*:\s*(\S+)", log)
        worst = re.search(r"Worstcase IR drop\s*:\s*(\S+)", log)
        if not (power and average and worst):
            raise Missing(f"{net}.log has no IR report")
        points = ", ".join(f"{layer} ({(int(x0) + int(x1)) / 2 / units:.1f}, {(int(y0) + int(y1)) / 2 / units:.1f})"
                           for layer, x0, y0, x1, y1 in boxes)
        percent = float(re.match(r"([0-9.]+)", entry["text"]).group(1))
        limit = re.search(r"at most ([0-9.]+)", entry["text"])
        ir_rows.append([net, f"{float(worst.group(1)) * 1000:.2f}",
                        f"{percent:.2f}%" + (f" ({limit.group(1)}%)" if limit else ""),
                        f"{float(average.group(1)) * 1000:.2f}", f"{float(power.group(1)) * 1000:.1f}", points])
        maps.append((net, drop_map(signoff / "ir" / f"{net}.voltage.csv", volts, die, 160)))
    if not ir_rows:
        raise Missing("report.json has no IR drop item")
    add(f"Static drop on each core rail, from sign-off's IR analysis ({source}). The activity is that of "
        f"the power check, {item('power', 'total')['text']}. The feed points are the centres of the "
        "source boxes that the analysis used (um):", "")
    add(table(["rail", "worst (mV)", "worst (limit)", "average (mV)", "power (mW)", "feed points"], ir_rows), "")
    add("The power is what each analysis spreads over its rail, the workload's total without the pads.", "")
    for note in checks["ir"].get("notes", []):
        add(f"- {note[0].upper() + note[1:]}.")
    add("- Drop inside the SRAMs is not included, since they are abstracts in this analysis, so the figures are "
        "estimates for the macros.", "")
    scale = max(max(value for line in grid for value in line if value is not None) for net, grid in maps)
    ir_picture(args.picture, maps, sources, die, 160, scale)
    picture = Path(args.picture).name
    add(f".. figure:: {picture}", "",
        f"   Worst drop in each {die / 160:.0f} um square of the die, {' and '.join(net for net, grid in maps)} from left to "
        f"right, on one scale from 0 (dark blue) to {scale * 1000:.1f} mV (yellow), with the feed points "
        f"as white squares; grey has no cell pin ({source}).", "")

    # POWER AND AREA
    add("Power", "=====", "")
    add(f"Power on the bench's sustained workload, {item('power', 'total')['text']}, "
        f"over {figure('workload_ns') / 1000:.1f} us ({source}):", "")
    power_rows = [[name.replace("_", " "), f"{figure(key):.2f}"] for name, key in (
        ("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"), ("clock network", "clock_power_mw"),
        ("registers", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
        ("SRAMs", "macro_power_mw"), ("pads", "pad_power_mw"))]
    add(table(["group", "power (mW)"], power_rows), "")
    for note in checks["power"].get("notes", []):
        add(f"Sign-off notes: {note}.", "")

    add("Area and cells", "==============", "")
    hold_text = need(args.hold_share).read_text()
    share = re.search(r"hold-buffer share ([0-9.]+)% \(limit under ([0-9.]+)%\)", hold_text)
    if not share:
        raise Missing(f"{args.hold_share} has no hold-buffer share")
    named = re.search(r"named hold\*(?: \((.*)\))?\s+(\d+)\s+([0-9.]+)", hold_text)
    unnamed = re.search(r"delay cells \S+ under other names\s+(\d+)\s+([0-9.]+)", hold_text)
    if not (named and unnamed):
        raise Missing(f"{args.hold_share} has no counts of hold buffers")
    record = {}
    with open(need(args.record)) as handle:
        for row in csv.DictReader(handle):
            record[row["figure"]] = row["value"]
    area_rows = [
        ["die", f"{figure('die_width_um'):,.0f} x {figure('die_height_um'):,.0f} um, {figure('die_area_um2') / 1e6:.3f} mm2"],
        ["core", f"{figure('core_width_um'):,.2f} x {figure('core_height_um'):,.2f} um, {figure('core_area_um2') / 1e6:.3f} mm2"],
        ["SRAM area", f"{figure('macro_area_um2') / 1e6:.3f} mm2"],
        ["standard-cell area (sign-off)", f"{figure('cell_area_um2') / 1e6:.3f} mm2"],
        ["utilization (sign-off's placement figure)", f"{figure('utilisation_pct'):.1f}%"],
        ["placed cells (no fillers)", f"{figure('placed_cells'):,.0f}"],
        ["synthesized cells", f"{figure('synth_cells'):,.0f}"],
        ["logic cells (buffers and ties aside)", f"{figure('logic_cells'):,.0f}"],
        ["registers", f"{figure('registers'):,.0f}"],
        ["hold buffers", f"{share.group(1)}% of the standard-cell area (limit under {share.group(2)}%)"],
        ["wire length", f"{figure('wire_length_um') / 1e6:.2f} m, {figure('vias'):,.0f} vias"],
    ]
    add(f"From sign-off's placement, size and routing figures and the project's hold-buffer check ({source}):", "")
    add(table(["figure", "value"], area_rows), "")
    add(f"The hold-buffer check counts {int(named.group(2)):,} cells named ``hold*`` ({named.group(1) or 'no master'}), "
        f"{float(named.group(3)):,.0f} um2, and {int(unnamed.group(1)):,} delay cells under other names, "
        f"{float(unnamed.group(2)):,.0f} um2.", "")
    add("The specification's utilization is measured at the floorplan on the scan netlist, by the "
        "floorplan check. Sign-off's figure is that of the final database, with the tree and the "
        "repairs.", "")
    for name, value in record.items():
        if name in figures and abs(float(value) - figures[name]) > 1e-4 * max(1.0, abs(figures[name])):
            raise Missing(f"runs/signoff.csv gives {name} {value}, report.json {figures[name]}: another run's record")
    add(f"``runs/signoff.csv``, written by the run's ``--record``, holds these figures, which equal "
        f"report.json's ({source}):", "")
    add(table(["figure", "value"], [[f"``{name}``", value] for name, value in sorted(record.items())]), "")

    Path(args.out).write_text("\n".join(text).rstrip() + "\n")
    print(f"results: wrote {args.out} and {args.picture} for {source}")


def clock_summary(report_text):
    lines = report_text.split("\n")
    for index, line in enumerate(lines):
        if line.split()[:2] == ["corner", "mode"]:
            break
    else:
        return None
    names = re.findall(r"[a-z_]+ \([a-z]+\)|\S+ mean|\S+", lines[index])
    rows = []
    position = index + 1
    while position < len(lines) and lines[position].strip():
        values = lines[position].split()
        if len(values) != len(names):
            return None
        rows.append(values)
        position += 1
    if not rows:
        return None
    header = [name.replace("srams", "SRAMs").replace("sram mean", "SRAM mean") for name in names]
    preamble = " ".join(line.strip() for line in lines[:index] if line.strip())
    return preamble, header, rows, "\n".join(lines[position:]).strip()


if __name__ == "__main__":
    main()
