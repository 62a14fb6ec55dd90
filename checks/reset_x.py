#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Each run starts from unknown state with both resets at their minimum lengths, unless it lengthens one of
# them to change the order of release.
RUNS = [
    ("together", []),
    ("phases", ["+core_phase_ns=0.31", "+pclk_phase_ns=2.1"]),
    ("core_first", ["+apb_extra=6", "+core_phase_ns=0.52"]),
    ("apb_first", ["+core_extra=40", "+pclk_phase_ns=3.7"]),
]

HERE = Path(__file__).resolve().parent


def report(text):
    print(f"reset_x: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus simulation of the top after reset")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--root", type=Path, default=Path("."), help="folder that holds the RTL files")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    started = time.time()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Compile the RTL with the bench and the kit cell models
    design = json.loads(arguments.design.read_text())
    files = [arguments.root / name for name in design["files"]]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        print(f"reset_x: FAIL, missing {' '.join(missing)}")
        return 1
    simulation = arguments.out / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "reset_x_tb", "-o", str(simulation),
               str(HERE / "reset_x" / "kit_cells.v")] + [str(name) for name in files]
    command.append(str(HERE / "reset_x" / "reset_x_tb.sv"))
    report(f"compiling {len(files)} RTL files from {arguments.root}")
    result = subprocess.run(command, capture_output=True, text=True)
    (arguments.out / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not simulation.is_file():
        print(f"reset_x: FAIL, iverilog failed, see {arguments.out / 'iverilog.log'}")
        return 1

    # Run every case
    def run(case):
        name, plusargs = case
        log = arguments.out / f"{name}.log"
        result = subprocess.run(["vvp", "-n", str(simulation)] + plusargs, capture_output=True, text=True)
        log.write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        if result.returncode != 0:
            verdict = "FAIL"
        elif "RESET_X PASS" in lines and "RESET_X FAIL" not in lines:
            verdict = "PASS"
        else:
            verdict = "FAIL"
        return name, verdict, lines, log

    failed = []
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        for name, verdict, lines, log in pool.map(run, RUNS):
            summary = next((line for line in lines if " samples, " in line), "no summary")
            report(f"run {name}: {verdict}, {summary.removeprefix('reset_x: ')}")
            for line in [line for line in lines if line.startswith("reset_x: FAIL")][:3]:
                print(f"  {line}")
            if verdict != "PASS":
                failed.append(name)
                report(f"run {name}: log in {log}")

    elapsed = time.time() - started
    if failed:
        print(f"reset_x: FAIL, {len(failed)} of {len(RUNS)} runs left a control output unknown or wrong "
              f"({', '.join(failed)}) ({elapsed:.0f} s)")
        return 1
    print(f"reset_x: PASS, every output known from its edge of reset (the first, the result port the second) in {len(RUNS)} runs ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
