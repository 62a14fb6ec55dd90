"""Hand-off folder of the top and the tile"""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
SUFFIXES = {"SS": "ss", "FF": "ff", "TT": "tt"}
FLAT_LIBERTY_NOTE = ("Written by flow/lutmm/flat_views.tcl from flat timing of both levels, without derate, at the "
                     "budgets' driver and load. flow/handoff.py added the area of the abstract's outline and "
                     "cell_leakage_power from report_power of the final database and parasitics at this corner "
                     "(flow/leakage.tcl).")
TILE_LIBERTY_NOTE = ("Written by flow/lutmm_tile/timing_views.tcl from flat timing of the tile's final netlist and "
                     "parasitics, without derate: a late and an early clock-to-output arc on each output (the early one "
                     "with sdf_cond early, so that the timer keeps both), setup and hold over the clock pin's and the "
                     "data pin's slews. flow/handoff.py added cell_leakage_power from report_power of the final "
                     "database and parasitics at this corner (flow/leakage.tcl) and ordered each pin's timing groups "
                     "by related pin and timing type.")

# Hand-off files: level, name in the folder, the flow's file, make target that builds it, corners, content
# Every Liberty view is copied from the work folder, where it got its leakage.
FILES = [
    ("lutmm", "lutmm.gds", "lutmm/final.gds", "top", "", "layout, with the tile's layout merged into its sixteen instances"),
    ("lutmm", "lutmm.lef", "lutmm/views/lutmm.lef", "top-views", "", "abstract"),
    ("lutmm", "lutmm_ss.lib", "lutmm/views/lutmm_ss.lib", "top-views", "SS", "late timing view (read_liberty -max)"),
    ("lutmm", "lutmm_ss_early.lib", "lutmm/views/lutmm_ss_early.lib", "top-views", "SS", "early timing view (read_liberty -min)"),
    ("lutmm", "lutmm_ff.lib", "lutmm/views/lutmm_ff.lib", "top-views", "FF", "late timing view (read_liberty -max)"),
    ("lutmm", "lutmm_ff_early.lib", "lutmm/views/lutmm_ff_early.lib", "top-views", "FF", "early timing view (read_liberty -min)"),
    ("lutmm", "lutmm_tt.lib", "lutmm/views/lutmm_tt.lib", "top-views", "TT", "late timing view (read_liberty -max)"),
    ("lutmm", "lutmm_tt_early.lib", "lutmm/views/lutmm_tt_early.lib", "top-views", "TT", "early timing view (read_liberty -min)"),
    ("lutmm", "lutmm.v", "lutmm/final.v", "top", "", "netlist, with the tiles as instances of lutmm_tile"),
    ("lutmm", "lutmm.spef", "lutmm/final.spef", "top", "SS TT FF", "parasitics of the top's own nets, one extraction for every corner"),
    ("lutmm", "lutmm.func.sdc", "constraints/lutmm.func.sdc", "", "", "constraints, functional mode"),
    ("lutmm", "lutmm.shift.sdc", "constraints/lutmm.shift.sdc", "", "", "constraints, scan shift mode"),
    ("lutmm", "lutmm_spares.tsv", "lutmm/final.odb", "top", "", "spare cells of the top's own logic, those that a fix used marked"),
    ("lutmm_tile", "lutmm_tile.gds", "lutmm_tile/final.gds", "tile", "", "layout"),
    ("lutmm_tile", "lutmm_tile.lef", "lutmm_tile/views/lutmm_tile.lef", "tile-views", "", "abstract"),
    ("lutmm_tile", "lutmm_tile_ss.lib", "lutmm_tile/views/lutmm_tile_ss.lib", "tile-views", "SS", "timing view"),
    ("lutmm_tile", "lutmm_tile_ff.lib", "lutmm_tile/views/lutmm_tile_ff.lib", "tile-views", "FF", "timing view"),
    ("lutmm_tile", "lutmm_tile_tt.lib", "lutmm_tile/views/lutmm_tile_tt.lib", "tile-views", "TT", "timing view"),
    ("lutmm_tile", "lutmm_tile.v", "lutmm_tile/final.v", "tile", "", "netlist"),
    ("lutmm_tile", "lutmm_tile.spef", "lutmm_tile/final.spef", "tile", "SS TT FF", "parasitics, one extraction for every corner"),
    ("lutmm_tile", "lutmm_tile.func.sdc", "constraints/lutmm_tile.func.sdc", "", "", "constraints, functional mode"),
    ("lutmm_tile", "lutmm_tile.shift.sdc", "constraints/lutmm_tile.shift.sdc", "", "", "constraints, scan shift mode"),
    ("lutmm_tile", "lutmm_tile_spares.tsv", "lutmm_tile/final.odb", "tile", "", "spare cells of the tile, in every tile instance, those that a fix used marked"),
]

# Sign-off's power figures, copied into power.csv
SIGNOFF_POWER = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw", "macro_power_mw"]

# Per-corner power of the steady window, from the lines of runs/power_corners.tcl
CORNER_LINE = re.compile(r"^power: (SS|TT|FF) the top's own cells ([0-9.]+) mW, a tile ([0-9.]+) mW, the macro ([0-9.]+) mW$")


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_leakage(path, level=None):
    if not os.path.isfile(path):
        fail(f"missing leakage figure {path}")
    with open(path) as handle:
        figure = json.load(handle)
    if level and figure["level"] != level:
        fail(f"{path} is the leakage of {figure['level']}, not {level}")
    return figure


def source_path(args, name, source):
    """The flow's file of a table row, and the file that the folder copies."""
    flow_file = source if source.startswith("constraints/") else os.path.join(args.build, source)
    copied = os.path.join(args.work, name) if name.endswith((".lib", "_spares.tsv")) else flow_file
    return flow_file, copied


def order_timing_groups(text):
    """Sort each run of adjacent timing groups by related pin and timing type."""
    lines = text.split("\n")
    ordered = []
    index = 0
    while index < len(lines):
        start = re.match(r"(\s*)timing\(\) \{$", lines[index])
        if not start:
            ordered.append(lines[index])
            index += 1
            continue
        groups = []
        while index < len(lines) and lines[index] == start.group(1) + "timing() {":
            end = lines.index(start.group(1) + "}", index)
            groups.append(lines[index:end + 1])
            index = end + 1

        def key(group):
            body = "\n".join(group)
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            return (related.group(1) if related else "", kind.group(1) if kind else "")

        for group in sorted(groups, key=key):
            ordered.extend(group)
    return "\n".join(ordered)


def add_leakage(args):
    """Copy a timing view with the level's leakage at its corner."""
    with open(args.view) as handle:
        text = handle.read()

    # write_timing_model gives the groups of a pin with two clocks (scan_en at the top) in an order that
    # varies from run to run, so order them to let a rebuild give the same file
    text = order_timing_groups(text)
    figure = read_leakage(args.leakage)
    corner = CORNERS[figure["corner"]]

    # Check the view against the figure
    library = re.search(r'^library\s*\(\s*"?(\w+?)"?\s*\)', text, re.MULTILINE)
    if not library or library.group(1) not in (f"{figure['level']}_{SUFFIXES[corner]}", f"{figure['level']}_{SUFFIXES[corner]}_early"):
        fail(f"{args.view} is not the {corner} view of {figure['level']}")
    if "cell_leakage_power" in text:
        fail(f"{args.view} already has a cell_leakage_power")
    unit = re.search(r'leakage_power_unit\s*:\s*"?(1|10|100)\s*([munpf]?W)"?\s*;', text)
    if not unit:
        fail(f"{args.view} has no leakage_power_unit")
    scale = int(unit.group(1)) * {"W": 1, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}[unit.group(2)]

    # The top's report must hold every block's own leakage, so the blocks' views must carry theirs
    if args.block_leakage:
        block = read_leakage(args.block_leakage)
        expected = block["leakage_w"] * figure["blocks"]
        if figure["blocks"] == 0 or abs(figure["macro_leakage_w"] - expected) > 1e-3 * expected:
            fail(f"{figure['level']} counts {figure['macro_leakage_w']:.6e} W in {figure['blocks']} blocks, "
                 f"{expected:.6e} W expected from {args.block_leakage}")

    # Insert the figure after the cell's area, and say so in the library's comment
    cell = re.search(rf'^([ \t]*)cell\s*\(\s*"?{figure["level"]}"?\s*\)\s*\{{[ \t]*\n', text, re.MULTILINE)
    if not cell:
        fail(f"{args.view} has no cell {figure['level']}")
    area = re.compile(r"[ \t]*area\s*:[^\n]*\n").match(text, cell.end())
    at = area.end() if area else cell.end()
    indent = cell.group(1) + "  "
    line = f"{indent}cell_leakage_power : {figure['leakage_w'] / scale:.1f};\n"

    # Give a view without an area the outline of its abstract
    if not area and args.abstract:
        with open(args.abstract) as handle:
            size = re.search(rf"^MACRO {figure['level']}\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;",
                             handle.read(), re.MULTILINE | re.DOTALL)
        if not size:
            fail(f"{args.abstract} gives no SIZE of {figure['level']}")
        line = f"{indent}area : {float(size.group(1)) * float(size.group(2)):.3f};\n" + line
    text = text[:at] + line + text[at:]
    if "flow/lutmm/flat_views.tcl" in text[:2000]:
        note = FLAT_LIBERTY_NOTE
    elif "flow/lutmm_tile/timing_views.tcl" in text[:2000]:
        note = TILE_LIBERTY_NOTE
    else:
        fail(f"{args.view} names neither generator of the views")
    text, count = re.subn(r'^(\s*comment\s*:\s*)"[^"]*"\s*;', rf'\1"{note}";', text, count=1, flags=re.MULTILINE)
    if count != 1:
        fail(f"{args.view} has no library comment")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"handoff: {args.out}, cell_leakage_power {figure['leakage_w'] * 1e3:.4f} mW at {corner}")


def signoff_reports(build):
    reports = {}
    for level in ("lutmm", "lutmm_tile"):
        path = os.path.join(build, "signoff", level, "report.json")
        if os.path.isfile(path):
            with open(path) as handle:
                reports[level] = (path, json.load(handle))
    return reports


def write_folder(args):
    """Copy the views, netlists, parasitics and constraints, and write the power figures and README."""
    for level in ("lutmm", "lutmm_tile"):
        os.makedirs(os.path.join(args.out, level), exist_ok=True)

    # Copy the files
    spares = {}
    for level, name, source, _, _, _ in FILES:
        _, copied = source_path(args, name, source)
        if not os.path.isfile(copied):
            fail(f"missing {copied}")
        if name.endswith("_spares.tsv"):
            spares[level] = read_spares(copied)
        shutil.copyfile(copied, os.path.join(args.out, level, name))
        print(f"handoff: {level}/{name} from {copied}")

    # Leakage at each corner from the flow's report, and sign-off's power at the workload
    rows = []
    leakage = {}
    for level in ("lutmm_tile", "lutmm"):
        for corner, suffix in SUFFIXES.items():
            figure = read_leakage(os.path.join(args.work, f"{level}_{suffix}.leakage"), level)
            leakage[level, corner] = figure
            rows.append([level, corner, "", "leakage_mw", f"{figure['leakage_w'] * 1e3:.4f}",
                         f"report_power of {level}'s final database and parasitics (flow/leakage.tcl)"])
    reports = signoff_reports(args.build)
    runs = {"lutmm": args.top_run, "lutmm_tile": args.tile_run}
    for level in ("lutmm_tile", "lutmm"):
        if level not in reports:
            fail(f"no sign-off report of {level} in {args.build}/signoff, so no power at the workload")
        path, report = reports[level]
        window = steady_window(report, path)
        for figure in SIGNOFF_POWER:
            if figure in report["figures"]:
                rows.append([level, "TT", "func", figure, f"{report['figures'][figure]:.4f}",
                             f"sign-off power check of {runs[level]} in {window}, {path}, verdict {report['verdict']}"])

    # The project's own figures at each corner, over the same window of the top's workload
    for row in read_corners(args.corners):
        rows.append([row["level"], row["corner"], "func", "power_mw", row["power_mw"], row["source"]])
    with open(os.path.join(args.out, "power.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "corner", "mode", "figure", "value", "source"])
        writer.writerows(rows)
    print(f"handoff: power.csv, {len(rows)} figures")

    write_readme(args, leakage, reports, spares)


def read_spares(path):
    """The spares of a level's list, and those that a fix used."""
    with open(path) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows or "used" not in rows[0] or any(row["used"] not in ("yes", "no") for row in rows):
        fail(f"{path} does not mark each spare used or not (column used, yes or no)")
    used = [row["instance"] for row in rows if row["used"] == "yes"]
    print(f"handoff: {path}, {len(rows)} spares, {len(used)} used")
    return len(rows), used


def steady_window(report, path):
    """The workload's window as the level's sign-off report names it."""
    figures = report["figures"]
    if "bench_steady_from_ns" not in figures or "bench_steady_to_ns" not in figures:
        fail(f"{path} has no steady window (bench_steady_from_ns, bench_steady_to_ns)")
    return (f"the steady window of the sustained 1-bit run, {figures['bench_steady_from_ns']:.3f} to "
            f"{figures['bench_steady_to_ns']:.3f} ns")


def read_corners(path):
    if not os.path.isfile(path):
        fail(f"missing the per-corner power table {path} (make integration-power writes it)")
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if sorted({row["corner"] for row in rows}) != ["FF", "SS", "TT"]:
        fail(f"{path} does not give SS, TT and FF")
    return rows


def write_corners(args):
    """Write the per-corner power table from the logs of make integration-power."""
    rows = []
    for log in args.logs:
        found = [CORNER_LINE.match(line.strip()) for line in open(log)]
        found = [match for match in found if match]
        if len(found) != 1:
            fail(f"{log} holds {len(found)} power lines, one expected")
        corner, own, tile, macro = found[0].groups()
        source = f"runs/power_corners.tcl on the final netlists and SPEF of {args.run}, steady window of the sustained 1-bit run"
        rows += [["lutmm", corner, macro, source], ["lutmm_tile", corner, tile, source + ", tile 0 at gate level"],
                 ["lutmm_own", corner, own, source]]
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by make integration-power (flow/handoff.py corners) from runs/power_corners.tcl on {args.run}.\n")
        handle.write("# lutmm is the macro, lutmm_tile one tile and lutmm_own the top's own cells; do not edit.\n")
        writer = csv.writer(handle)
        writer.writerow(["level", "corner", "power_mw", "source"])
        writer.writerows(rows)
    print(f"handoff: {args.out}, {len(rows)} figures of {args.run}")


def write_readme(args, leakage, reports, spares):
    top_power = reports["lutmm"][1]["figures"]
    tile_power = reports["lutmm_tile"][1]["figures"]
    lines = [
        "# Coaming-LUTMM hand-off",
        "",
        "Coaming-LUTMM (cell lutmm) is the lookup-table GEMM engine that the chip instantiates eight times, once",
        "beside each HBM3E stack. It contains sixteen instances of its tile (cell lutmm_tile), whose layout is",
        f"merged into lutmm.gds. The top comes from run {args.top_run} and the tile from run {args.tile_run}, and",
        "MANIFEST.tsv gives the checksum, commit and make target of every file.",
        "",
        "## Files",
        "",
        "| file | content | corners |",
        "|---|---|---|",
    ]
    for level, name, _, _, corners, content in FILES:
        if name.endswith(".lib"):
            content += ", with leakage"
        lines.append(f"| {level}/{name} | {content} | {corners or 'all'} |")
    lines += [
        "| power.csv | leakage at each corner, sign-off's power at the workload, and the project's power of the same window by corner | |",
        "| readback.rpt | the views read back against the netlists and parasitics | SS FF TT |",
        "",
        "## Corners and parasitics",
        "",
        "The timing views are written one corner a session: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF",
        "(0.77 V, 0 C). The top has a late and an early view at each corner, written from flat timing of both",
        "levels: read the late one with read_liberty -max and the early one with read_liberty -min. The",
        "integration notes give their clock tree paths and derates. The kit's extraction rules hold one set",
        "of RC, so each level's SPEF is one extraction that serves SS, TT and FF alike. The top's SPEF holds",
        "the top's own nets only. To time the macro flat, read the tile's SPEF once for each tile instance",
        "(read_spef -path).",
        "",
        "## Power",
        "",
        "Each Liberty view carries the level's leakage at its corner as cell_leakage_power. The figures come",
        "from report_power on the final database with its parasitics, one corner a session, and the top's",
        "include its sixteen tiles. Sign-off measures power only at TT, so it cannot give the SS and FF",
        "figures.",
        "",
        "| level | SS (mW) | TT (mW) | FF (mW) |",
        "|---|---|---|---|",
    ]
    for level in ("lutmm", "lutmm_tile"):
        figures = [f"{leakage[level, corner]['leakage_w'] * 1e3:.4f}" for corner in ("SS", "TT", "FF")]
        lines.append(f"| {level} | {' | '.join(figures)} |")
    top_own = (leakage["lutmm", "TT"]["leakage_w"] - leakage["lutmm", "TT"]["macro_leakage_w"]) * 1e3
    lines += [
        "",
        "At TT, sign-off's own leakage figures weigh each cell's states by the workload's activity. They are",
        f"{tile_power['leakage_power_mw']:.4f} mW for the tile and {top_power['leakage_power_mw']:.4f} mW for the top's "
        f"own cells, against {leakage['lutmm_tile', 'TT']['leakage_w'] * 1e3:.4f} and {top_own:.4f} mW here.",
        "",
        "The dynamic power at the workload's activity is given in power.csv, from sign-off's power check at TT",
        "in the functional mode, and in runs/signoff.csv of the repository. Both levels are measured in the",
        "steady window of the sustained 1-bit run. The top's figure",
        f"({top_power['power_mw']:.1f} mW) comes from the top bench's workload run. It counts each tile at",
        f"the power of the tile bench's sustained run ({tile_power['power_mw']:.2f} mW), which sign-off reports as",
        "macro_power_mw, and sign-off's static drop at both levels is measured at these figures. power.csv also",
        "gives the project's own figures of the same window at SS, TT and FF (runs/power_corners.tcl), with the",
        "run that made them.",
        "",
        "## Constraints",
        "",
        "The SDC files are the project's constraints of each mode, as sign-off reads them. Their port budgets",
        "count from the mean clock arrival at the registers, which at_mean_arrival finds from the sign-off",
        "command's sdc.tcl. Without that command, give each set_input_delay and set_output_delay the clock",
        "and a -reference_pin at the register nearest the mean arrival.",
        "",
        "## Timing views and their limits",
        "",
        "The top's views come from flat timing of both levels' final netlists and parasitics",
        "(flow/lutmm/flat_views.tcl), behind the budgets' driver (BUFx4_ASAP7_75t_R on every input) and at",
        "their load (5 fF on every output): read lutmm_CORNER.lib with read_liberty -max and",
        "lutmm_CORNER_early.lib with -min. Their setup and hold constraints are scalars at that driver, and",
        "their clock-to-output arcs tables over the load.",
        "",
        "The tile's views come from flat timing of the tile's final netlist and parasitics",
        "(flow/lutmm_tile/timing_views.tcl), one file a corner with both sides: each output has a late and an",
        "early clock-to-output arc, the early one marked sdf_cond \"early\" so that the timer keeps both, and",
        "each input setup and hold constraints, over the clock pin's slew, the data pin's slew and the load.",
        "",
        "No view carries a derate. readback.rpt compares each view with the netlist and SPEF at each corner.",
        "The hand-off orders each pin's timing groups by related pin and timing type.",
        "",
        "## Spare cells",
        "",
        "lutmm_spares.tsv and lutmm_tile_spares.tsv list each level's spare cells, as the spares check",
        "(checks/spares.tcl) read them from the final database and passed them: instance, cell, kind, cluster,",
        "the cell's centre in µm in the level's own coordinates, for a flop the clock port and the clock",
        "tree's leaf net on its CLK, and whether a metal-only fix has used the spare (used, yes or no). The",
        "tile's spares stand in each of the sixteen tile instances, under the instance's name",
        "(g_tile[3].u_tile/spare_table_0_nand2_1). A spare marked no is free: every input is tied at its",
        "cluster's TIELOx1 (data) or TIEHIx1 (SETN, RESETN) and its output is open. A spare marked yes is wired",
        "into the logic by a fix, on the nets that the fix's list gives and the check compared with the",
        "database. No spare is on a scan chain. A later fix reconnects free spares by wiring alone, as the",
        "integration notes describe under Spare cells.",
        "",
        "| level | spares | used |",
        "|---|---|---|",
    ]
    for level in ("lutmm", "lutmm_tile"):
        count, used = spares[level]
        lines.append(f"| {level} | {count} | {', '.join(used) if used else 'none'} |")
    lines += [
        "",
        "## Checking the folder",
        "",
        "To check the files against the manifest, run:",
        "",
        "    awk -F '\\t' '$1 !~ /^(#|file$)/ {print $3 \"  \" $1}' MANIFEST.tsv | sha256sum -c",
        "",
    ]
    with open(os.path.join(args.out, "README.md"), "w") as handle:
        handle.write("\n".join(lines))
    print("handoff: README.md")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def write_manifest(args):
    """List every file with its size, checksum, run, commit and the make target behind it."""
    try:
        commit = git("rev-parse", "HEAD")
        changes = [line for line in git("status", "--porcelain").splitlines() if line]
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    tree = "clean" if not changes else f"modified ({len(changes)} paths)"

    # Record which sign-off run read each source
    reports = signoff_reports(args.build)
    signed = {}
    for level, (path, report) in reports.items():
        for digest in report.get("inputs", {}).values():
            signed.setdefault(digest, []).append(f"{level} {report['verdict']}")
    runs = {"lutmm": args.top_run, "lutmm_tile": args.tile_run}

    rows = []
    for level, name, source, target, corners, content in FILES:
        path = os.path.join(args.out, level, name)
        if not os.path.isfile(path):
            fail(f"missing {path}")
        flow_file, _ = source_path(args, name, source)
        made_by = f"make {target}" if target else "checkout"
        if name.endswith(".lib"):
            made_by += ", cell_leakage_power added by make handoff"
        if name.endswith("_spares.tsv"):
            made_by += ", listed by the spares check in make handoff"
        sign_off = ", ".join(signed.get(sha256(flow_file), [])) or "-"
        rows.append([f"{level}/{name}", os.path.getsize(path), sha256(path), level, corners or "all",
                     made_by, flow_file, runs[level], commit, tree, sign_off])
    for name, content in (("README.md", "guide"), ("power.csv", "power figures"), ("readback.rpt", "read-back report")):
        path = os.path.join(args.out, name)
        if not os.path.isfile(path):
            fail(f"missing {path}")
        rows.append([name, os.path.getsize(path), sha256(path), "", "", "make handoff", "", "", commit, tree, "-"])

    with open(os.path.join(args.out, "MANIFEST.tsv"), "w") as handle:
        handle.write(f"# Coaming-LUTMM hand-off, written by make handoff (flow/handoff.py)\n")
        handle.write(f"# commit {commit}, working tree {tree}\n")
        handle.write(f"# runs: top {args.top_run}, tile {args.tile_run}\n")
        columns = ["file", "bytes", "sha256", "level", "corners", "made by", "from", "run", "commit", "tree", "sign-off input"]
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"handoff: MANIFEST.tsv, {len(rows)} files, commit {commit[:7]}, working tree {tree}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty", help="copy a timing view with its leakage")
    liberty.add_argument("--view", required=True)
    liberty.add_argument("--leakage", required=True)
    liberty.add_argument("--block-leakage", help="leakage of the hardened block at the same corner")
    liberty.add_argument("--abstract", help="LEF whose outline gives the area of a view without one")
    liberty.add_argument("--out", required=True)
    for name in ("folder", "manifest"):
        command = commands.add_parser(name)
        command.add_argument("--build", required=True)
        command.add_argument("--work", required=True)
        command.add_argument("--out", required=True)
        command.add_argument("--top-run", default="not named")
        command.add_argument("--tile-run", default="not named")
        command.add_argument("--corners", default="runs/power_corners.csv")
    corners = commands.add_parser("corners", help="write the per-corner power table from integration-power's logs")
    corners.add_argument("--run", required=True)
    corners.add_argument("--out", required=True)
    corners.add_argument("logs", nargs="+")
    args = parser.parse_args()
    if args.command == "liberty":
        add_leakage(args)
    elif args.command == "corners":
        write_corners(args)
    elif args.command == "folder":
        write_folder(args)
    else:
        write_manifest(args)


if __name__ == "__main__":
    main()
