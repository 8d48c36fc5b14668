# Asahikawa-TSU

Asahikawa-TSU is the translucent tile sorter of a tile-based GPU. It takes translucent primitive references from the binner
tile by tile, sorts each tile by depth in one of four sort lanes (stable, ascending or descending), and hands the sorted
tiles to the fragment front end in arrival order. Tiles of more than 256 entries spill runs to the parameter buffer over a
256-bit AXI4 master and merge them back. The block is one flat level, `tsu`, on ASAP7 at 800 MHz, with 17 SRAM macros and
an APB register port on its own 100 MHz clock.

![Placement of tsu, run r05](runs/r05-placed.png)

Placement of run r05: lanes 0 to 3 in blue, orange, green and red, distributor purple, egress pink, AXI master cyan,
registers olive (flops by unit; other cells grey, macros hatched).

**The design is not signed off.** The block is placed on its designed floorplan with 16 scan chains stitched. A first
clock-tree stage exists but misses the insertion cap. Routing, GDS, the whole sign-off run, RTL freeze and the kit-update
ECO are still to come.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Egress rate, 256-entry tiles, 4 lanes | >= 1.0 entry a cycle | 1.00000, no idle staging or hand-over cycle | `signoff --only bench` (test=workload) |
| Core clock | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty | setup WNS +122.3 ps, TNS 0, ideal clocks with 320 ps insertion; merge recurrence +458.7 ps | r05, placed |
| Hold | 8 ps uncertainty, at FF | +7.8 ps after the first clock tree and repair (trial on a copy of r05) | r07 |
| Insertion delay on `clk` | <= 350 ps (320 at freeze) | **496 ps, missed** (open in signoff/pending) | r07, `scripts/insertion_delay.tcl` |
| SLVT share | <= 25% of cells | 0% (LVT only) | r04 and r05, `scripts/slvt_share.py` |
| Cells banned by the kit update | 0 at every stage | 0 | r03 and r04, `scripts/banned_cells.py` |
| Outline | rectangle 1.4:1 at 52% | 280.7 x 200.6 um core, 1.399, 52.0% | r05 floorplan |
| Pin edges | binner W, fragment E, AXI N, APB, clocks and scan S | as required | r05 floorplan |
| Signal layers | M1 to M7, M8 and M9 power only | grid to M9 built; not routed yet | r05 |
| Static IR drop | <= 3% per rail | not run | |
| Size | about 50,000 cells planned | 90,443 logic cells at four lanes; planned size corrected in the specification | r03 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | `signoff --only coverage` |

Figures of the physical runs are in [runs/](runs/README.rst). Sign-off figures will go to `runs/signoff.csv` once a whole
run gives meaningful ones.

## Known weaknesses

- Seven mutants survive the bench (numbers 17, 19, 30, 91, 98, 107 and 109 of the default draw). For each, the
  change was traced and no stimulus within the specification changes a port: the lane term of STATUS.IDLE is always
  covered by egress or the order queue, extra refetch-buffer reads are never used, and the rest touch state that is
  cleared or reloaded before it can matter. This rests on reasoning, not on a proof.
- Three branches are not covered (99.4%): the `test_mode` arm of the reset synchronizer, a clk-register access starting
  while the previous acknowledge is still high, and one arm of the lane's spill record gather.
- The lane's group overrun bound of 12 cycles, on which the fixed final-pass schedule rests, was searched exhaustively for
  runs of 8, 12 and 16 entries only.
- The bench does not write a spill base while its lane holds a tile, does not test a counter read in the cycle it
  increments, and does not wrap a counter. Spill and refetch throughput on large tiles is not measured.
- The metastability that the second `pclk` stage guards against cannot show in RTL simulation.
- Egress flops sit in the middle of the die, not in the east strip that the plan gives them (runs r04 and r05).

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; `tsu.sv` is the top.
- `tb/`: the self-checking testbench (`tsu_tb.sv`, the AXI slave model) and the macro simulation models in `tb/macros/`.
- `model/`: the Python reference model, its tests, and the generator of the cases in `tests/cases/`.
- `constraints/tsu.sdc`: constraints for the modes `func` and `shift`, by clock and interface.
- `flow/`: synthesis (ORFS with our own Yosys script), floorplan, power grid, scan swap and placement stages.
- `scripts/`: own checks (floorplan and scan, SLVT share, cells the kit update bans), the layout picture, and the CI steps.
- `signoff/`: the sign-off configuration `tsu.toml` and the locked limits.
- `doc/`: specification, interface, integration notes and the design review table.
- `runs/`: the table of runs, a record of each deciding run, and pictures.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout, Python 3
with pytest, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from a whole run
counts as signed off.

## Use

    make test          # the CI steps: model tests, signoff lock/design/bench/mutants/coverage,
                       # the flow through global placement, and signoff --early on the placed database
    make place         # synthesis, floorplan, power grid, global and detailed placement into build/tsu/
    make cts           # the clock-tree stage on the placed database
    make scan-shift    # a pattern through every scan chain of the placed netlist
    make insertion-delay
    make picture       # runs/placed.png from the placed database

The test command is `make test`. build/ holds every generated file and is never committed.
