#!/usr/bin/env python3
# Credit stall cases at RTL and gate level

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import sustained_run  # noqa: E402
from scan_flush import ChainError  # noqa: E402

BENCH = "tb/lutmm_tb.sv"
LAST_LINE = "stall: every case ran"


def report(text):
    print(f"stall run: {text}", flush=True)


class RunError(Exception):
    pass


def sources(arguments, out):
    if arguments.level == "rtl":
        design = json.loads(Path("design.json").read_text())
        files = [arguments.rtl / Path(name).name for name in design["files"]]
        missing = [str(name) for name in files if not name.is_file()]
        if missing:
            raise RunError(f"missing RTL {' '.join(missing)}")
        report(f"RTL of {design['top']} from {arguments.rtl}, {len(files)} files")
        return [str(sustained_run.RTL_CELLS)] + [str(name) for name in files], []

    # Netlists with their cell models and the tile as a hierarchical block, as the sustained run builds them
    sustained_run.report = report
    arguments.gate_tiles = None
    files, _, options = sustained_run.sources(arguments, out)
    return files, options


def build(arguments, out):
    files, options = sources(arguments, out)
    binary = out / "obj" / "stall_sim"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
               "--threads", "1", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "--top-module", "lutmm_tb", "-Mdir", str(out / "obj"), "-o", "stall_sim"]
    command += options + files + [BENCH]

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
    plusargs = ["+test=stall", f"+seed={arguments.seed}"]
    report(f"running {' '.join(plusargs)}")
    started = time.time()
    # Start the netlist from random state, and the RTL from zeros as the bench's own runs do
    start = "+verilator+rand+reset+2" if arguments.level == "gate" else "+verilator+rand+reset+0"
    result = subprocess.run([str(binary.resolve()), f"+verilator+seed+{arguments.seed}", start] + plusargs,
                            cwd=out, capture_output=True, text=True)
    log = out / "simulation.log"
    log.write_text(result.stdout + result.stderr)
    report(f"simulated in {time.time() - started:.0f} s, log {log}")
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("stall:", "top bench:", "ERROR", "BENCH")):
            print(f"  {line}", flush=True)
    return result.returncode, lines


def judge(status, lines):
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        return f"the bench failed, {len(errors)} errors, the first: {errors[0]}"
    if status != 0:
        return f"the simulation ended with exit {status}"
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        return "the bench did not pass"
    if LAST_LINE not in lines:
        return "the stall test did not reach its end"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rtl", "gate"])
    parser.add_argument("netlists", type=Path, nargs="*", help="top and tile netlists, for the gate level")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="folder of the RTL files, for the RTL level")
    parser.add_argument("--libs", default=os.environ.get("SLOW_LIBS", ""))
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()
    tag = f"stall run {arguments.level}"
    try:
        if arguments.level == "gate" and len(arguments.netlists) != 2:
            raise RunError("the gate level needs the top and the tile netlist")
        arguments.out.mkdir(parents=True, exist_ok=True)
        binary = build(arguments, arguments.out)
        status, lines = run(arguments, arguments.out, binary)
        failure = judge(status, lines)
    except (RunError, sustained_run.RunError, ChainError, ValueError, OSError) as error:
        print(f"{tag}: FAIL, {error}")
        return 1
    elapsed = time.time() - started
    if failure:
        print(f"{tag}: FAIL, {failure} ({elapsed:.0f} s)")
        return 1
    summary = next((line for line in lines if line.startswith("top bench:") and "results checked" in line), "")
    print(f"{tag}: PASS, {summary.removeprefix('top bench: ')} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
