#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
TEST_PORTS = {"clk", "pclk", "scan_in", "scan_out", "scan_en", "test_mode"}
HELD_HIGH = {"rst_n", "presetn"}
MIN_FUNCTIONAL_CYCLES = {"clk": 16, "pclk": 4}
SCAN_IN_RUNS = ["held", "toggled", "inverted"]

# Yosys reads no statetable, so the clock gate's model is written from its Liberty description
# (latch_posedge_precontrol: the enable is latched while CLK is low, and GCLK = CLK & latch).
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      latched <= ENA | SE;
  assign GCLK = CLK & latched;
endmodule
"""


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        chain, domain, position, name, master = line.split()
        chains.setdefault(int(chain), {"domain": domain, "masters": [], "names": []})
        entry = chains[int(chain)]
        if entry["domain"] != domain or int(position) != len(entry["masters"]):
            sys.exit(f"{path}: chain {chain} is out of order at position {position}")
        entry["masters"].append(master)
        entry["names"].append(name)
    return chains


def read_netlist(path):
    text = Path(path).read_text()
    header = re.search(r"^module\s+tsu\b.*?;(.*?)^\s*(?:wire|[A-Za-z]\w*_ASAP7_\w+|fakeram)", text, re.S | re.M)
    if not header:
        sys.exit(f"{path}: no module tsu")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?(\w+)\s*;", header.group(1), re.M):
        ports.append((direction, (width or "").strip(), name))
    cells = {}
    for master, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells.setdefault(master, body.strip() != "")
    return ports, cells


def cell_models(cells, work):
    flavours = set()
    for master in cells:
        match = re.match(r".*_ASAP7_75t_(L|R|SL)$", master)
        if match:
            flavours.add(FLAVOURS[match.group(1)])
    libraries = []
    for flavour in sorted(flavours):
        for group in GROUPS:
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                sys.exit(f"no {group} {flavour} Liberty under {LIBERTY}")
            libraries.append(str(found[0]))
    models = work / "cells.v"
    commands = [f"read_liberty -ignore_miss_func -ignore_miss_data_latch {library}" for library in libraries]
    commands.append(f"write_verilog -noattr {models}")
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)

    text = models.read_text()
    written = set(re.findall(r"^module\s+(\w+)", text, re.M))
    extra = []
    for master, has_pins in sorted(cells.items()):
        if master in written or master.startswith("fakeram"):
            continue
        if master.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=master))
        elif not has_pins:
            extra.append(f"module {master};\nendmodule\n")
        else:
            sys.exit(f"no model for {master}")
    models.write_text(text + "\n" + "\n".join(extra))
    return models


def port_width(width):
    if not width:
        return 1
    msb, lsb = (int(index) for index in re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width).groups())
    return abs(msb - lsb) + 1


def write_includes(ports, chains, work):
    # Functional inputs are slices of one vector, held at 0 in shift and random in the functional cycles.
    connections = []
    functional_bits = 0
    for direction, width, name in ports:
        if name in TEST_PORTS:
            connections.append(f"    .{name}({name})")
        elif direction == "input" and name in HELD_HIGH:
            connections.append(f"    .{name}(1'b1)")
        elif direction == "input":
            bits = port_width(width)
            connections.append(f"    .{name}(functional_in[{functional_bits + bits - 1}:{functional_bits}])")
            functional_bits += bits
        else:
            connections.append(f"    .{name}()")
    (work / "scan_shift_dut.svh").write_text(
        f"  localparam int FUNCTIONAL_BITS = {functional_bits};\n"
        f"  logic [FUNCTIONAL_BITS-1:0] functional_in = '0;\n\n"
        "  tsu dut (\n" + ",\n".join(connections) + "\n  );\n"
    )

    count = max(chains) + 1
    if sorted(chains) != list(range(count)):
        sys.exit(f"chains are not numbered 0 to {count - 1}")
    lengths = [len(chains[chain]["masters"]) for chain in range(count)]
    # Every flop of the kit's scan family has only QN, so each one inverts the shifted bit.
    for chain in range(count):
        for master in chains[chain]["masters"]:
            if not master.startswith("SDFH"):
                sys.exit(f"chain {chain}: {master} is not an SDFH scan flop")
    inversions = lengths
    on_pclk = [1 if chains[chain]["domain"] == "pclk" else 0 for chain in range(count)]
    edges = max(lengths) + 128

    # Icarus takes no unpacked array parameters, so the chain table is set at time 0.
    table = ["int chain_length [CHAINS];", "int chain_inversions [CHAINS];", "bit chain_on_pclk [CHAINS];", "initial begin"]
    for chain in range(count):
        table.append(f"  chain_length[{chain}] = {lengths[chain]};")
        table.append(f"  chain_inversions[{chain}] = {inversions[chain]};")
        table.append(f"  chain_on_pclk[{chain}] = {on_pclk[chain]};")
    table.append("end")
    (work / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int EDGES = {edges};\n" + "\n".join(table) + "\n"
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-out-low", action="store_true",
                        help="check that every scan_out stays low in the functional cycles (gated by scan_en)")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    chains = read_chains(args.chains)
    ports, cells = read_netlist(args.netlist)
    models = cell_models(cells, work)
    write_includes(ports, chains, work)
    sources = [str(HERE / "scan_shift_tb.sv"), str(Path(args.netlist).resolve()), str(models)]
    sources += [str(path) for path in sorted((ROOT / "tb/macros").glob("*.v"))]
    print(f"scan shift: {len(chains)} chains, {len(cells)} cell types, models in {time.time() - start:.1f} s", flush=True)

    if args.simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-I" + str(work), "--Mdir", str(work / "obj"),
                 "-o", "scan_shift"] + sources
        run = [str(work / "obj/scan_shift"), f"+seed={args.seed}"]
    else:
        build = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(work), "-o", str(work / "scan_shift.vvp")] + sources
        run = ["vvp", "-n", str(work / "scan_shift.vvp"), f"+seed={args.seed}"]

    if args.scan_out_low:
        run.append("+scan_out_low=1")

    compile_start = time.time()
    built = subprocess.run(build, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "build.log").write_text(built.stdout)
    if built.returncode != 0:
        print(built.stdout[-4000:])
        sys.exit(f"scan shift: {args.simulator} build failed, see {work / 'build.log'}")
    print(f"scan shift: built in {time.time() - compile_start:.1f} s", flush=True)

    # The runs of one binary differ only in scan_in during the functional cycles. The SRAMs and clock-gate
    # latches are not on the chains, so a run cannot be replayed from a reload in the same simulation.
    shift_passed = True
    for number, label in enumerate(SCAN_IN_RUNS):
        unload = work / f"unload_{label}.txt"
        unload.unlink(missing_ok=True)
        run_start = time.time()
        result = subprocess.run(run + [f"+scan_in_run={number}"], cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        (work / f"run_{label}.log").write_text(result.stdout)
        lines = result.stdout.splitlines()
        if number == 0:
            print(result.stdout, end="")
        else:
            print("".join(line + "\n" for line in lines if not line.startswith("chain ")), end="")
        print(f"scan shift: simulated with scan_in {label} in {time.time() - run_start:.1f} s", flush=True)
        run_passed = result.returncode == 0 and any(line.startswith("SCAN SHIFT PASS") for line in lines)
        shift_passed = shift_passed and run_passed and not any("SCAN SHIFT FAIL" in line for line in lines)

    functional_passed = compare_unloads(chains, work)
    sys.exit(0 if shift_passed and functional_passed else 1)


def read_unload(path, chains):
    if not path.exists():
        return None, f"no unload in {path}"
    lines = path.read_text().splitlines()
    cycles = lines[0].split() if lines else []
    if len(cycles) != 3 or cycles[0] != "cycles":
        return None, f"{path} has no cycle count"
    unload = {"cycles": {"clk": int(cycles[1]), "pclk": int(cycles[2])}, "changed": 0, "bits": {}}
    for line in lines[1:]:
        chain, changed, bits = line.split()
        unload["changed"] += int(changed)
        unload["bits"][int(chain)] = bits
    for chain, entry in chains.items():
        if len(unload["bits"].get(chain, "")) != len(entry["masters"]):
            return None, f"{path}: chain {chain} unload is not {len(entry['masters'])} bits"
    return unload, None


def compare_unloads(chains, work):
    failures = []
    unloads = {}
    for label in SCAN_IN_RUNS:
        unloads[label], error = read_unload(work / f"unload_{label}.txt", chains)
        if error:
            failures.append(error)
    if failures:
        print(f"SCAN FUNC FAIL: {'; '.join(failures)}")
        return False

    for label, unload in unloads.items():
        for domain, minimum in MIN_FUNCTIONAL_CYCLES.items():
            if unload["cycles"][domain] < minimum:
                failures.append(f"{unload['cycles'][domain]} functional {domain} cycles with scan_in {label}")
        if unload["changed"] == 0:
            failures.append(f"no flop changed state in the functional cycles with scan_in {label}")

    held = unloads["held"]
    flops = 0
    unknown = 0
    differing = 0
    for chain in sorted(chains):
        length = len(chains[chain]["masters"])
        flops += length
        for label, unload in unloads.items():
            unknowns = sum(bit not in "01" for bit in unload["bits"][chain])
            unknown += unknowns
            if unknowns == length:
                failures.append(f"chain {chain} unloads all unknown with scan_in {label}")
        for label in SCAN_IN_RUNS[1:]:
            # Bit k of the unload is the flop k places before scan_out.
            bits = unloads[label]["bits"][chain]
            positions = sorted(length - 1 - index for index in range(length)
                               if held["bits"][chain][index] != bits[index])
            if positions:
                differing += len(positions)
                named = ", ".join(f"{position} ({chains[chain]['names'][position]})" for position in positions[:4])
                failures.append(f"chain {chain}, scan_in {label}: {len(positions)} of {length} flops differ from "
                                f"scan_in held, at position {named}{' and more' if len(positions) > 4 else ''}")

    print(f"scan func: {held['cycles']['clk']} clk and {held['cycles']['pclk']} pclk cycles with scan_en and "
          f"test_mode at 0, {held['changed']} of {flops} flops changed state, {unknown} unknown bits in "
          f"{len(SCAN_IN_RUNS)} unloads")
    if failures:
        for failure in failures:
            print(f"scan func: {failure}")
        print(f"SCAN FUNC FAIL: {differing} flop states differ from scan_in held, {len(failures)} faults")
        return False
    print(f"SCAN FUNC PASS: {len(chains)} chains, all {flops} flops equal with scan_in held, toggled and inverted")
    return True


if __name__ == "__main__":
    main()
