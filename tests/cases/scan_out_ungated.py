#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


# UNGATED SCAN OUTPUTS
# A copy of the final netlist in which every AND that holds a scan_out low in functional mode (scan_out_gate_N) has its
# scan_en input tied high, so that each scan_out follows the last flop of its chain in every mode, as it did before
# route repair gated them. Every chain still shifts, and the scan shift simulation's check that every scan_out stays
# low in the functional cycles (--scan-out-low) must fail.
#
# Up to r15 only scan_out_gate_0 was ungated. On r19's final netlist the last flop of chain 0 held its scan output low
# through every functional cycle of all three loads, so that copy passed the check; with every gate ungated, the
# check fails wherever any chain's last flop shows a 1.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = Path(args.netlist).read_text()
pieces = []
position = 0
gates = 0
for gate in re.finditer(r"^\s*(AND2\w+)\s+scan_out_gate_\d+\s*\((.*?)\);", text, re.S | re.M):
    tied, count = re.subn(r"\.B\([^()]*\)", ".B(1'b1)", gate.group(2))
    if count != 1:
        sys.exit(f"{args.netlist}: {gate.group(0).split('(')[0].strip()} has {count} B pins")
    start, end = gate.span(2)
    pieces += [text[position:start], tied]
    position = end
    gates += 1
if gates == 0:
    sys.exit(f"{args.netlist}: no AND2 instance scan_out_gate_N")
pieces.append(text[position:])
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text("".join(pieces))
print(f"scan outputs ungated: {gates} scan-out gates have their scan_en input tied high")
