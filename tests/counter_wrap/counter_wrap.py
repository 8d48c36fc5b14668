#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "tests/scan_shift"))
sys.dont_write_bytecode = True

# The clock gate model is the one that the scan shift simulation writes from the cell's Liberty description.
from scan_shift import CLOCK_GATE

PATCH = HERE / "counter_wrap.patch"
CASE = "tests/cases/registers.hex"
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", re.M)
WRAP_CHECK = re.compile(r"WRAP CHECK (.+): register (\w+) reads (\w+), expected (\w+)$")
VERDICT = re.compile(r"registers: .*, (\d+) errors$")

# wrap_expect calls in the patch: 6 on TILES_IN and TILES_OUT, 3 on DROPPED
EXPECTED_CHECKS = 9
RUN_LIMIT_S = 1200

VERILATOR = [
    "verilator", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "tsu_tb", "-o", "bench",
    "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "2", "--output-split-cfuncs", "1000",
]

# Two compile jobs and -O1 keep the build near 1 GB.
MAKE = ["make", "-s", "-f", "Vbench.mk", "-j", "2", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]


def fail(what, reason):
    print(f"COUNTER WRAP FAIL {what}: {reason}")
    sys.exit(1)


def run(command, log, cwd, timeout=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        return None
    log.write_text(result.stdout)
    return result


def copy_bench(work, bench_files, what):
    # The patch goes onto a copy, so the bench in tb/ stays as sign-off runs it.
    copy = work / "source"
    if copy.exists():
        shutil.rmtree(copy)
    for path in bench_files + [ROOT / CASE]:
        target = copy / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    applied = run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(PATCH)], work / "patch.log", work)
    if applied.returncode != 0:
        fail(what, f"{PATCH.name} does not apply to tb/tsu_tb.sv, see {work / 'patch.log'}")
    return copy


def parse(output):
    checks = []
    errors = None
    verdict = None
    for line in output.splitlines():
        match = WRAP_CHECK.match(line)
        if match:
            checks.append((match[1], match[2], match[3], match[4]))
            continue
        match = VERDICT.match(line)
        if match:
            errors = int(match[1])
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
    return checks, errors, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--no-preset", action="store_true", help="run with +no_preset, where every wrap check must fail")
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    what = "rtl with +no_preset" if args.no_preset else "rtl"
    for tool in ("verilator", "make", "patch"):
        if not shutil.which(tool):
            fail(what, f"{tool} is not installed")
    if not PATCH.is_file():
        fail(what, f"missing {PATCH}")

    # SOURCES
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    bench_files = [ROOT / name for name in design["bench"]["files"]]
    macros = sorted((ROOT / "tb/macros").glob("*.v"))
    missing = [str(path) for path in rtl + bench_files + [ROOT / CASE] if not path.is_file()]
    if missing:
        fail(what, f"missing {' '.join(missing)}")
    if not macros:
        fail(what, "no macro models in tb/macros")
    copy = copy_bench(work, bench_files + macros, what)

    cells = sorted({master for path in rtl for master in KIT_CELL.findall(path.read_text())})
    unmodelled = [master for master in cells if not master.startswith("ICG")]
    if unmodelled:
        fail(what, f"no model for {' '.join(unmodelled)}")
    models = work / "cells.v"
    models.write_text("\n".join(CLOCK_GATE.format(name=master) for master in cells))

    # BUILD
    objects = work / "obj"
    program = objects / "bench"
    program.unlink(missing_ok=True)
    sources = ([copy / path.relative_to(ROOT) for path in macros] + [models] + rtl
               + [copy / path.relative_to(ROOT) for path in bench_files])
    verilated = run(VERILATOR + ["--Mdir", str(objects)] + [str(path) for path in sources], work / "verilate.log", work)
    if verilated.returncode != 0:
        print(verilated.stdout[-3000:])
        fail(what, f"Verilator failed, see {work / 'verilate.log'}")
    built = run(MAKE, work / "make.log", objects)
    if built.returncode != 0 or not program.is_file():
        print(built.stdout[-3000:])
        fail(what, f"the C++ build failed, see {work / 'make.log'}")
    built_s = time.time() - start

    # RUN
    plusargs = ["+test=registers"] + (["+no_preset"] if args.no_preset else [])
    simulated = run([str(program)] + plusargs, work / "run.log", copy, timeout=RUN_LIMIT_S)
    if simulated is None:
        fail(what, f"the run took more than {RUN_LIMIT_S} s, see {work / 'run.log'}")
    shown_errors = 0
    for line in simulated.stdout.splitlines():
        if line.startswith("ERROR"):
            shown_errors += 1
            if shown_errors > 5:
                continue
        if line.startswith(("WRAP CHECK", "ERROR", "registers:", "BENCH")):
            print(line)

    # VERDICT
    # Every wrap check must have run and read its value, and the bench must pass with no error.
    checks, errors, verdict = parse(simulated.stdout)
    run_s = time.time() - start - built_s
    faults = []
    wrong = [check for check in checks if check[2].lower() != check[3].lower()]
    if wrong:
        name, address, read, expected = wrong[0]
        faults.append(f"{len(wrong)} of {len(checks)} wrap checks read a wrong value "
                      f"(first: {name} reads {read}, expected {expected})")
    if len(checks) != EXPECTED_CHECKS:
        faults.append(f"{len(checks)} wrap checks ran, expected {EXPECTED_CHECKS}")
    if verdict is None or errors is None:
        faults.append(f"no bench verdict, see {work / 'run.log'}")
    elif verdict != "BENCH PASS" or errors != 0:
        faults.append(f"{verdict} with {errors} errors")
    if simulated.returncode != 0:
        faults.append(f"the simulation exited with {simulated.returncode}")
    if faults:
        fail(what, ", ".join(faults))
    registers = sorted({address for _, address, _, _ in checks})
    print(f"COUNTER WRAP PASS {what}: {len(checks)} of {EXPECTED_CHECKS} wrap checks on registers "
          f"{' '.join(registers)}, BENCH PASS with 0 errors, build {built_s:.1f} s, run {run_s:.1f} s")


if __name__ == "__main__":
    main()
