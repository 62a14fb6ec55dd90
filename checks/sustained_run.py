#!/usr/bin/env python3
# Sustained 1-bit run at RTL and gate level

import argparse
import hashlib
import json
import os
import shutil
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from scan_flush import ChainError, Parser, build_cell_models  # noqa: E402

BENCH = "tb/lutmm_tb.sv"
PACKAGE = "rtl/lutmm_pkg.sv"
WATCH = HERE / "sustained" / "spine_watch.sv"
RTL_CELLS = HERE / "reset_x" / "kit_cells.v"
TILE = "lutmm_tile"
TILES = 16
BOUND = 5


def report(text):
    print(f"sustained run: {text}", flush=True)


class RunError(Exception):
    pass


# Find the net on each tile's part_valid pin
def tile_valid_nets(top):
    nets = {}
    for instance in top.instances:
        if instance.cell != TILE:
            continue
        match = re.search(r"g_tile\[(\d+)\]", instance.name)
        bits = instance.pins.get("part_valid")
        if match is None or not bits or len(bits) != 1:
            raise RunError(f"tile instance {instance.name} has no single part_valid net")
        nets[int(match.group(1))] = bits[0]
    if sorted(nets) != list(range(TILES)):
        raise RunError(f"found tiles {sorted(nets)}, {TILES} expected")
    return nets


def verilog_name(net):
    if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", net):
        return net
    if net.startswith("\\"):
        return net + " "
    return "\\" + net + " "


def sources(arguments, out):
    if arguments.level == "rtl":
        design = json.loads(Path("design.json").read_text())
        files = [Path(name) for name in design["files"]]
        missing = [str(name) for name in files if not name.is_file()]
        if missing:
            raise RunError(f"missing RTL {' '.join(missing)}")
        report(f"RTL of {design['top']}, {len(files)} files, the clock gate's cell from {RTL_CELLS}")
        return [str(RTL_CELLS)] + [str(name) for name in files], "part_valid", []

    # Read the netlists and model their cells
    modules = {}
    for netlist in arguments.netlists:
        if not netlist.is_file():
            raise RunError(f"netlist {netlist} does not exist")
        report(f"reading {netlist}")
        for name, module in Parser(netlist.read_text()).modules().items():
            if name in modules:
                raise RunError(f"module {name} is defined twice")
            modules[name] = module
    for name in ("lutmm", TILE):
        if name not in modules:
            raise RunError(f"module {name} is in none of the netlists")
    used = set()
    pinless = set()
    connected = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.cell not in modules:
                used.add(instance.cell)
                (connected if instance.pins else pinless).add(instance.cell)
    libraries = arguments.libs.split()
    if not libraries:
        raise RunError("no Liberty files given (--libs)")
    for library in libraries:
        if not Path(library).is_file():
            raise RunError(f"Liberty file {library} does not exist")
    models, _ = build_cell_models(arguments.yosys, libraries, used, pinless - connected, out)
    cells = sum(len(module.instances) for module in modules.values())
    report(f"{len(used)} cell types in {cells} instances of {len(modules)} modules, models in {models}")

    # Connect the watch to the tiles' valid nets
    nets = tile_valid_nets(modules["lutmm"])
    valid = "{" + ", ".join(verilog_name(nets[tile]) for tile in reversed(range(TILES))) + "}"
    netlists = [str(netlist) for netlist in arguments.netlists]
    if arguments.gate_tiles is not None:
        return mixed_tiles(arguments, out, models, netlists, used), valid, []
    control = out / "blocks.vlt"
    control.write_text(f'`verilator_config\nhier_block -module "{TILE}"\n')
    report(f"verilating {TILE} as a hierarchical block")
    return [PACKAGE, str(models)] + netlists, valid, ["--hierarchical", str(control)]


# Keep some tiles at gate level and give the others the tile's RTL
# A hierarchical model traces nothing inside a tile, and the build of a flat one of all sixteen tile
# netlists grew past 10 GB and was stopped. The gate tiles get the netlist under another module name.
def mixed_tiles(arguments, out, models, netlists, used):
    top_path, tile_path = netlists
    gates = f"{TILE}_gates"
    tile_text = Path(tile_path).read_text()
    tile_text, count = re.subn(rf"^module {TILE}\b", f"module {gates}", tile_text, count=1, flags=re.M)
    if count != 1:
        raise RunError(f"no module {TILE} in {tile_path}")
    top_text = Path(top_path).read_text()
    for tile in arguments.gate_tiles:
        pattern = rf"^(\s*){TILE}(\s+\\?g_tile\[{tile}\]\.u_tile\s)"
        top_text, count = re.subn(pattern, rf"\1{gates}\2", top_text, count=1, flags=re.M)
        if count != 1:
            raise RunError(f"no instance of tile {tile} in {top_path}")
    (out / "lutmm.v").write_text(top_text)
    (out / f"{gates}.v").write_text(tile_text)
    design = json.loads(Path(f"designs/{TILE}.json").read_text())
    files = [name for name in design["files"] if name != PACKAGE]
    cells = [] if "ICGx1_ASAP7_75t_R" in used else [str(RTL_CELLS)]
    report(f"tiles {', '.join(map(str, arguments.gate_tiles))} at gate level, the other tiles in RTL")
    return [PACKAGE, str(models)] + cells + files + [str(out / "lutmm.v"), str(out / f"{gates}.v")]


def build(arguments, out):
    files, valid, options = sources(arguments, out)
    bind = out / "bind.sv"
    bind.write_text("bind lutmm spine_watch watch (.clk_core(clk_core), .rst_core_n(rst_core_n), "
                    f".part_valid({valid}), .res_valid(res_valid));\n")
    binary = out / "obj" / "sustained_sim"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
               "--threads", "1", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "--top-module", "lutmm_tb", "-Mdir", str(out / "obj"), "-o", "sustained_sim"]
    # Trace every cell's pins, including the cells that synthesis named with an underscore
    if arguments.saif is not None:
        command += ["--trace-saif", "--trace-underscore", "--trace-depth", "5"]
    command += options + files + [BENCH, str(WATCH), str(bind)]

    # Build again only when the command or a source changed
    digest = hashlib.sha256(" ".join(command).encode())
    for source in command:
        if Path(source).is_file():
            digest.update(Path(source).read_bytes())
    stamp = out / "build.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        report("reusing the simulation built from the same sources")
        return binary
    report(f"building the {arguments.level} simulation on {arguments.threads} threads")
    stamp.unlink(missing_ok=True)

    # Start from an empty folder: after a build that stopped half way, verilator's hierarchical block
    # makes called each other without end
    shutil.rmtree(out / "obj", ignore_errors=True)
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "verilator.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not binary.is_file():
        raise RunError(f"verilator failed, see {out / 'verilator.log'}")
    stamp.write_text(digest.hexdigest())
    report(f"built in {time.time() - started:.0f} s")
    return binary


def run(arguments, out, binary):
    plusargs = ["+test=workload", f"+seed={arguments.seed}"] + arguments.plusarg
    if arguments.saif is not None:
        plusargs.append(f"+saif={arguments.saif.resolve()}")
    report(f"running {' '.join(plusargs)}")
    started = time.time()
    # Start the netlist from random state, and the RTL from zeros as the bench's own runs do
    # The RTL's assertions are disabled by a reset that random state leaves unknown before the first edge.
    start = "+verilator+rand+reset+2" if arguments.level == "gate" else "+verilator+rand+reset+0"
    result = subprocess.run([str(binary.resolve()), f"+verilator+seed+{arguments.seed}", start] + plusargs,
                            cwd=out, capture_output=True, text=True)
    log = out / ("simulation" + "".join("_" + re.sub(r"\W", "", plusarg) for plusarg in arguments.plusarg) + ".log")
    log.write_text(result.stdout + result.stderr)
    report(f"simulated in {time.time() - started:.0f} s, log {log}")
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("workload:", "FIGURE", "spine watch:", "top bench:", "ERROR", "BENCH")):
            print(f"  {line}", flush=True)
    return result.returncode, lines


# Give the SAIF file the dumped window's length and the bench's instance alone
# The simulator writes the whole run's length as the duration, though it counts only from $dumpvars, and
# puts the package's constants in a second top instance, which the timer's SAIF reader rejects.
def tidy_saif(path, window_ns):
    text = path.read_text()
    scale = re.search(r"^\(TIMESCALE (\d+)(fs|ps|ns)\)$", text, re.M)
    duration = re.search(r"^\(DURATION \d+\)$", text, re.M)
    if scale is None or duration is None:
        return [f"no TIMESCALE or DURATION in {path}"]
    unit = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[scale.group(2)]
    text = text[:duration.start()] + f"(DURATION {round(window_ns / unit)})" + text[duration.end():]
    kept = []
    position = 0
    for match in re.finditer(r"^ \(INSTANCE (\S+)\n.*?^ \)\n", text, re.M | re.S):
        if match.group(1) != "lutmm_tb":
            kept.append(text[position:match.start()])
            position = match.end()
    kept.append(text[position:])
    text = "".join(kept)
    if not re.search(r"^ \(INSTANCE lutmm_tb$", text, re.M):
        return [f"no instance lutmm_tb in {path}"]
    path.write_text(text)
    report(f"SAIF duration set to the window, {window_ns:.3f} ns, and the bench's instance kept alone")
    return []


def judge(arguments, status, lines):
    failures = []
    if status != 0:
        failures.append(f"the simulation ended with exit {status}")
    if arguments.saif is not None:
        start = next((line for line in lines if line.startswith("spine watch: activity window from")), "")
        end = next((line for line in lines if line.startswith("spine watch: activity window ends")), "")
        if not start or not end:
            failures.append("the activity window did not end")
        elif not arguments.saif.is_file() or arguments.saif.stat().st_size == 0:
            failures.append(f"no activity in {arguments.saif}")
        else:
            window_ns = float(end.split(" at ")[1].split()[0]) - float(start.split(" from ")[1].split()[0])
            failures += tidy_saif(arguments.saif, window_ns)
            return failures, f"activity of the steady window, {window_ns:.3f} ns, in {arguments.saif}"
        return failures, ""

    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        failures.append("the bench did not pass")
    rate = figures.get("reductions_per_cycle")
    latency = figures.get("result_latency_cycles")
    if rate is None or latency is None:
        failures.append("the bench printed no FIGURE lines")
    elif rate < 1.0:
        failures.append(f"{rate:.4f} reductions per cycle, under 1.0")

    # Hold every result to the spine bound
    watch = next((line for line in lines if " tile results reached res_valid" in line), None)
    other = next((line for line in lines if " cycles with unequal tile valids" in line), None)
    spine = None
    if watch is None or other is None:
        failures.append("the spine watch printed no summary")
    else:
        results, shortest, longest = map(int, re.findall(r"-?\d+", watch)[:3])
        unequal, orphans, waiting = map(int, re.findall(r"\d+", other)[:3])
        spine = (results, shortest, longest)
        if results == 0:
            failures.append("no tile result reached res_valid")
        elif longest > BOUND:
            failures.append(f"a tile result took {longest} cycles to res_valid, over {BOUND}")
        if unequal or orphans or waiting:
            failures.append(f"{unequal} cycles of unequal tile valids, {orphans} results without a tile result, "
                            f"{waiting} tile results never delivered")
    if failures:
        return failures, ""
    return [], (f"{rate:.4f} reductions per cycle, result latency {latency:.0f} cycles, tile output to res_valid "
                f"{spine[1]} to {spine[2]} cycles over {spine[0]} results")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rtl", "gate"])
    parser.add_argument("netlists", type=Path, nargs="*", help="top and tile netlists, for the gate level")
    parser.add_argument("--libs", default=os.environ.get("SLOW_LIBS", ""))
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusarg", action="append", default=[], help="another bench argument, such as +credits=8")
    parser.add_argument("--saif", type=Path, help="write the steady window's activity here and stop at its end")
    parser.add_argument("--gate-tiles", type=lambda text: [int(tile) for tile in text.split(",")],
                        help="tiles to keep at gate level in a flat model, the others in RTL, such as 0")
    arguments = parser.parse_args()
    started = time.time()
    tag = f"sustained run {arguments.level}"
    try:
        if arguments.level == "gate" and len(arguments.netlists) != 2:
            raise RunError("the gate level needs the top and the tile netlist")
        arguments.out.mkdir(parents=True, exist_ok=True)
        binary = build(arguments, arguments.out)
        status, lines = run(arguments, arguments.out, binary)
        failures, summary = judge(arguments, status, lines)
    except (RunError, ChainError, ValueError, OSError) as error:
        print(f"{tag}: FAIL, {error}")
        return 1
    elapsed = time.time() - started
    if failures:
        print(f"{tag}: FAIL, {'; '.join(failures)} ({elapsed:.0f} s)")
        return 1
    print(f"{tag}: PASS, {summary} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
