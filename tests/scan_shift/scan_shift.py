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
TEST_PORTS = {"clk", "pclk", "scan_in", "scan_out"}
HELD_HIGH = {"rst_n", "presetn", "test_mode", "scan_en"}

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
        chains.setdefault(int(chain), {"domain": domain, "masters": []})
        entry = chains[int(chain)]
        if entry["domain"] != domain or int(position) != len(entry["masters"]):
            sys.exit(f"{path}: chain {chain} is out of order at position {position}")
        entry["masters"].append(master)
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


def write_includes(ports, chains, work):
    connections = []
    for direction, width, name in ports:
        if name in TEST_PORTS:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({'1' if name in HELD_HIGH else '0'})")
        else:
            connections.append(f"    .{name}()")
    (work / "scan_shift_dut.svh").write_text("  tsu dut (\n" + ",\n".join(connections) + "\n  );\n")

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

    compile_start = time.time()
    built = subprocess.run(build, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "build.log").write_text(built.stdout)
    if built.returncode != 0:
        print(built.stdout[-4000:])
        sys.exit(f"scan shift: {args.simulator} build failed, see {work / 'build.log'}")
    print(f"scan shift: built in {time.time() - compile_start:.1f} s", flush=True)

    run_start = time.time()
    result = subprocess.run(run, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "run.log").write_text(result.stdout)
    print(result.stdout, end="")
    print(f"scan shift: simulated in {time.time() - run_start:.1f} s")
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and any(line.startswith("SCAN SHIFT PASS") for line in lines)
    passed = passed and not any("SCAN SHIFT FAIL" in line for line in lines)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
