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

# Kit cell models come from Liberty, as in the scan shift simulation.
import scan_shift

KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", re.M)

# Icarus reads none of the RTL's nested packed arrays with a variable index, so the RTL is elaborated by the
# same front end as synthesis and written out as plain Verilog. Every if, case and memory becomes a multiplexer
# or a register, so an unknown select gives an unknown result instead of taking one branch.
ELABORATE = (
    "read_verilog -lib {models}; "
    "read_slang --keep-hierarchy --compat=vcs --ignore-assertions --top tsu {sources}; "
    "hierarchy -check -top tsu; "
    "memory_map; bwmuxmap; pmuxtree; opt_clean; "
    "write_verilog -noattr {output}"
)


def fail(what, reason):
    print(f"XPROP FAIL {what}: {reason}")
    sys.exit(1)


def run(command, log, cwd):
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    return result


def rtl_sources(work, patch, what):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(what, f"missing {' '.join(missing)}")
    if not patch:
        return sources

    # A bad case is a patch on a copy of the RTL, so the checked-in files stay as they are.
    copy = work / "source"
    if copy.exists():
        shutil.rmtree(copy)
    for path in sources:
        target = copy / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    applied = run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(patch)], work / "patch.log", work)
    if applied.returncode != 0:
        fail(what, f"{patch} does not apply, see {work / 'patch.log'}")
    return [copy / path.relative_to(ROOT) for path in sources]


def parse(output):
    checked = {}
    first = {}
    traffic = ""
    ended = False
    for line in output.splitlines():
        match = re.match(r"XPROP CHECKED (\w+) (\d+) UNKNOWN (\d+)$", line)
        if match:
            checked[match[1]] = (int(match[2]), int(match[3]))
            continue
        match = re.match(r"XPROP UNKNOWN (\w+) at ([\d.]+) ns", line)
        if match:
            first.setdefault(match[1], match[2])
            continue
        if line.startswith("XPROP TRAFFIC "):
            traffic = line[len("XPROP TRAFFIC "):]
        if line.startswith("XPROP END"):
            ended = True
    return checked, first, traffic, ended


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="a gate-level netlist of tsu in place of the RTL")
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL before the run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    patch = Path(args.patch).resolve() if args.patch else None
    what = "netlist" if args.netlist else "rtl"
    if patch:
        what += f" with {patch.name}"
    if args.netlist and patch:
        fail(what, "a patch applies to the RTL only")
    if patch and not patch.is_file():
        fail(what, f"missing {patch}")
    macros = sorted((ROOT / "tb/macros").glob("*.v"))
    if not macros:
        fail(what, "no macro models in tb/macros")

    # DESIGN AND CELL MODELS
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            fail(what, f"missing {netlist}")
        design = [netlist]
    else:
        sources = rtl_sources(work, patch, what)
        design = [work / "tsu_elaborated.v"]
    try:
        if args.netlist:
            _, cells = scan_shift.read_netlist(netlist)
        else:
            cells = {master: True for path in sources for master in KIT_CELL.findall(path.read_text())}
        models = scan_shift.cell_models(cells, work)
    except SystemExit as error:
        fail(what, f"no cell models: {error}")

    if not args.netlist:
        script = ELABORATE.format(models=" ".join(str(path) for path in [models] + macros),
                                  sources=" ".join(str(path) for path in sources), output=design[0])
        elaborated = run(["yosys", "-q", "-m", "slang", "-p", script], work / "elaborate.log", work)
        if elaborated.returncode != 0 or not design[0].is_file():
            fail(what, f"elaboration failed, see {work / 'elaborate.log'}")

    # BUILD AND RUN
    program = work / "xprop.vvp"
    program.unlink(missing_ok=True)
    sources = [HERE / "xprop_tb.sv"] + design + [models] + macros
    built = run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", str(program)] + [str(path) for path in sources],
                work / "build.log", work)
    if built.returncode != 0 or not program.is_file():
        print(built.stdout[-3000:])
        fail(what, f"the testbench does not build, see {work / 'build.log'}")

    simulated = run(["vvp", "-n", str(program), f"+seed={args.seed}"], work / "run.log", work)
    for line in simulated.stdout.splitlines():
        if line.startswith("XPROP") and not line.startswith("XPROP CHECKED"):
            print(line)

    # VERDICT
    # Every check must have sampled its output, and the run must reach its end.
    checked, first, traffic, ended = parse(simulated.stdout)
    seconds = time.time() - start
    faults = [f"{name} unknown {count} times from {first.get(name, '?')} ns"
              for name, (_, count) in checked.items() if count]
    unsampled = [name for name, (samples, _) in checked.items() if samples == 0]
    if unsampled:
        faults.append(f"never sampled: {' '.join(unsampled)}")
    if simulated.returncode != 0 or not ended or not checked:
        faults.append(f"the run did not reach its end, see {work / 'run.log'}")
    if faults:
        fail(what, ", ".join(faults))
    samples = sum(samples for samples, _ in checked.values())
    print(f"XPROP PASS {what}: {len(checked)} outputs known in {samples} samples from reset on "
          f"({traffic}), {seconds:.1f} s")


if __name__ == "__main__":
    main()
