#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


# UNGATED SCAN OUTPUT
# A copy of the final netlist in which the AND that holds scan_out[0] low in functional mode has its scan_en input tied
# high, so that scan_out[0] follows the last flop of its chain in every mode, as it did before route repair gated it.
# Every chain still shifts, and the scan shift simulation's check that every scan_out stays low in the functional
# cycles (--scan-out-low) must fail.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
gate = re.search(r"^\s*(AND2\w+)\s+scan_out_gate_0\s*\((.*?)\);", text, re.S | re.M)
if gate is None:
    sys.exit(f"{args.netlist}: no AND2 instance scan_out_gate_0")
tied, count = re.subn(r"\.B\([^()]*\)", ".B(1'b1)", gate.group(2))
if count != 1:
    sys.exit(f"{args.netlist}: scan_out_gate_0 has {count} B pins")
start, end = gate.span(2)
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text[:start] + tied + text[end:])
print(f"scan output ungated: scan_out_gate_0 ({gate.group(1)}) has its scan_en input tied high")
