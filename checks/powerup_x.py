#!/usr/bin/env python3
# Four-state power-up simulation of the final netlists

import argparse
import hashlib
import os
import resource
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from scan_flush import ChainError, Parser, build_cell_models  # noqa: E402

BENCH = HERE / "powerup_x" / "powerup_x_tb.sv"
PACKAGE = Path("rtl/lutmm_pkg.sv")
TOP = "lutmm"
TILE = "lutmm_tile"

# The interface specification gives STATUS bit 4 a known value once both clocks have run for three pclk
# cycles with rst_core_n low. Each run starts from unknown state. A lead of 0.2 ns puts the fall of
# rst_core_n just before a pclk edge, so the core's clear misses that edge; 3.0 ns lets it meet the edge.
RUNS = [
    ("together", ["+order=together"]),
    ("core_late_tight", ["+order=core_late", "+fall_lead_ns=0.2"]),
    ("core_late_loose", ["+order=core_late", "+fall_lead_ns=3.0", "+core_phase_ns=0.3"]),
]


def report(text):
    print(f"powerup_x: {text}", flush=True)


class RunError(Exception):
    pass


def peak_memory_gb():
    return resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024


# Read the netlists and model their cells from the kit's Liberty
def sources(arguments, out):
    modules = {}
    for netlist in arguments.netlists:
        if not netlist.is_file():
            raise RunError(f"netlist {netlist} does not exist")
        report(f"reading {netlist}")
        for name, module in Parser(netlist.read_text()).modules().items():
            if name in modules:
                raise RunError(f"module {name} is defined twice")
            modules[name] = module
    for name in (TOP, TILE):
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
    models, cells = build_cell_models(arguments.yosys, libraries, used, pinless - connected, out)

    # Count the cells and flops of the whole hierarchy
    tiles = sum(1 for instance in modules[TOP].instances if instance.cell == TILE)
    if tiles == 0:
        raise RunError(f"{TOP} holds no {TILE}")

    def count(module, clocked):
        return sum(1 for instance in module.instances if instance.cell in cells
                   and (not clocked or "CLK" in cells[instance.cell]["inputs"]))

    total = count(modules[TOP], False) + tiles * count(modules[TILE], False)
    flops = count(modules[TOP], True) + tiles * count(modules[TILE], True)
    report(f"{TOP} with {tiles} x {TILE}: {total} cells, {flops} of them clocked, {len(used)} cell types, "
           f"models in {models}")
    return [str(PACKAGE), str(models)] + [str(netlist) for netlist in arguments.netlists]


def compile_bench(arguments, out):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RunError(f"{tool} is not installed")
    files = sources(arguments, out)
    simulation = out / "powerup_x.vvp"
    command = ["iverilog", "-g2012", "-s", "powerup_x_tb", "-o", str(simulation)] + files + [str(BENCH)]

    # Compile again only when the command or a source changed
    digest = hashlib.sha256(" ".join(command).encode())
    for source in files + [str(BENCH)]:
        digest.update(Path(source).read_bytes())
    stamp = out / "compile.sha256"
    if simulation.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        report("reusing the simulation compiled from the same sources")
        return simulation
    stamp.unlink(missing_ok=True)
    report("compiling the netlists with the bench in Icarus")
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise RunError(f"iverilog ran past {arguments.timeout} s")
    (out / "iverilog.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not simulation.is_file():
        raise RunError(f"iverilog failed, see {out / 'iverilog.log'}")
    stamp.write_text(digest.hexdigest())
    report(f"compiled in {time.time() - started:.0f} s, peak memory so far {peak_memory_gb():.1f} GB")
    return simulation


def run(arguments, out, simulation, case):
    name, plusargs = case
    plusargs = plusargs + [f"+core_low_pclk={arguments.core_low_pclk}"]
    log = out / f"{name}.log"
    started = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(simulation)] + plusargs, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"vvp ran past {arguments.timeout} s\n")
        return name, "FAIL", [f"powerup_x: FAIL vvp ran past {arguments.timeout} s"], log, time.time() - started
    log.write_text(" ".join(plusargs) + "\n" + result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and "POWERUP_X PASS" in lines and "POWERUP_X FAIL" not in lines
    return name, "PASS" if passed else "FAIL", lines, log, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Four-state power-up simulation of the top's final netlist")
    parser.add_argument("netlists", type=Path, nargs=2, help="top and tile netlists")
    parser.add_argument("--libs", default=os.environ.get("SLOW_LIBS", ""))
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the compile and for each run")
    parser.add_argument("--core-low-pclk", type=int, default=3,
                        help="pclk periods with rst_core_n low before the first checked read")
    arguments = parser.parse_args()
    started = time.time()
    try:
        arguments.out.mkdir(parents=True, exist_ok=True)
        simulation = compile_bench(arguments, arguments.out)
    except (RunError, ChainError, ValueError, IndexError, OSError) as error:
        print(f"powerup_x: FAIL, {error}")
        return 1

    # Run every case, each from unknown state
    report(f"{len(RUNS)} runs on {arguments.threads} threads, rst_core_n low for {arguments.core_low_pclk} "
           "pclk cycles before the first checked read")
    failed = []
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        for name, verdict, lines, log, seconds in pool.map(
                lambda case: run(arguments, arguments.out, simulation, case), RUNS):
            summary = next((line for line in lines if " reads checked, " in line), "no summary")
            report(f"run {name}: {verdict} in {seconds:.0f} s, {summary.removeprefix('powerup_x: ')}")
            first = next((line for line in lines if line.startswith("powerup_x: read 0 ")), "")
            if first:
                print(f"  {first.removeprefix('powerup_x: ')}")
            for line in [line for line in lines if line.startswith("powerup_x: FAIL")][:4]:
                print(f"  {line}")
            if verdict != "PASS":
                failed.append(name)
                report(f"run {name}: log in {log}")

    elapsed = time.time() - started
    memory = peak_memory_gb()
    if failed:
        print(f"powerup_x: FAIL, {len(failed)} of {len(RUNS)} runs read STATUS unknown or wrong "
              f"({', '.join(failed)}) ({elapsed:.0f} s, peak {memory:.1f} GB)")
        return 1
    print(f"powerup_x: PASS, STATUS known and CREDIT_STALL, CREDIT_ERR 0 at the first read in {len(RUNS)} runs "
          f"({elapsed:.0f} s, peak {memory:.1f} GB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
