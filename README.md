# Asahikawa-TSU

Asahikawa-TSU is the translucent tile sorter of a tile-based GPU. It takes translucent primitive references from the binner
tile by tile, sorts each tile by depth in one of four sort lanes (stable, ascending or descending), and hands the sorted
tiles to the fragment front end in arrival order. Tiles of more than 256 entries spill runs to the parameter buffer over a
256-bit AXI4 master and merge them back. The block is one flat level, `tsu`, on ASAP7 at 800 MHz, with 17 SRAM macros and
an APB register port on its own 100 MHz clock.

![Final layout of tsu, run r09](runs/r09-routed.png)

Final layout of run r09, flops by unit: lanes 0 to 3 in blue, orange, green and red, distributor purple, egress pink,
AXI master cyan, registers olive (other cells grey, macros hatched).

**The design is not signed off.** The RTL is frozen, with the outline. The block is placed on its designed floorplan with
16 scan chains, its clock tree is built from the `clk` pin, and it is routed with no marker and streamed to GDS. The whole
sign-off run of r09 ends in `SIGNOFF FAIL`: 22 checks pass, and rtl, ir, slack, clocks, electrical and sdc fail. Each
failing item is listed in `signoff/pending` with its figure, and the table below gives the main ones. A second run with
that list reads `SIGNOFF OPEN`, with 23 checks passed, the record of `runs/signoff.csv` among them. The figures below are
r09's; nothing later is signed off.

Run r11 carried every closure fix (names kept through synthesis, the frozen outline as fixed figures, scan-port
constraints, port buffers after stitching, a denser grid with a bump-pad feed model, cloned lane gates with an SLVT
trunk, and a repair stage on the routed, extracted database), but its detailed routing did not end: after five passes
719 markers were left, where r09 had 2. Run r12 rebuilt the same flow from synthesis with r09's M7 straps and more
room on M2 and M3 in global route. Its first two routing passes took 43 and 58 minutes, and its markers stayed just as
r11's had: 544 of the 682 left after the fifth pass were 'Rect Only' on the double-width clock trunk, since every
routing layer takes rectangles only. Detailed routing now draws the trunk at the default width with double spacing,
and r12 then routed with no marker in 3 h 24 min (`runs/r12-closure-rebuild.rst`). Routed and extracted, it reads setup +78.1 ps and hold -18.0 ps at FF on 88 endpoints. The repair stage's incremental route of 177 nets did not converge (2,903 markers after its first pass and 5,318 after its second, mostly M1 and M2 spacing, then DRT-1231 stops) and was stopped, so r12 has no final database and no sign-off run. The
repair stage now also puts a clock buffer in front of any port register more than 50 ps before the mean clock
arrival, since sign-off holds them within 62.5 ps; at r12's tree stage one register stood 56.8 ps early. That step has run
on the tree-stage database only, not yet on a routed one.

`make signoff` now runs, after the frozen block's sign-off run and own checks, its hand-off views and then the kit-update
ECO with its own sign-off run, checks and views (`eco/`, `signoff/tsu_eco.toml`). The ECO has run on a small routed
design only, and no ECO figure of `tsu` exists yet.

## RTL freeze

The RTL is frozen at commit 48112a1, the last change to `rtl/`. A later RTL change needs a reason from a report, a review
finding or a failing test. The outline is fixed with it: the die is 282.906 x 202.770 um and the core 280.746 x 200.610 um,
1.08 um in from each die edge. The sign-off configuration holds the die's width and height as goals.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | **`SIGNOFF FAIL`**, 22 checks passed, 6 failed (open in signoff/pending) | r09, `signoff run signoff/tsu.toml` |
| Egress rate, 256-entry tiles, 4 lanes | >= 1.0 entry a cycle | 1.00000, no idle staging or hand-over cycle | r09 sign-off (test=workload) |
| Core clock | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty | setup slack +111.7 ps at SS in func, extracted | r09 sign-off |
| Hold | 8 ps uncertainty, at FF | **-5.45 ps on 8 of 52,140 endpoints, missed** | r09 sign-off |
| Insertion delay on `clk` | <= 350 ps (320 at freeze) | **352.9 ps, missed**; SRAMs 346.9 ps, mean arrival 276.2 ps | r09, `scripts/insertion_delay.tcl` on the sign-off SPEF |
| Skew at the port registers | within 5% of the period of the mean | 51.3 ps at SS (limit 62.5 ps) | r09 sign-off |
| Clock slew | <= 60 ps at TT | **77.7 ps on 32 of 24,994 clock pins, missed** | r09 sign-off |
| Slew and port buffers | Liberty's and the SDC's limits, a buffer at each port | **10 pins over 320 ps; 20 ports without a buffer, missed** | r09 sign-off |
| Static IR drop | <= 3% per rail | **6.54% on VDD, 5.77% on VSS, missed** | r09 sign-off |
| Routing, DRC, LVS | no marker, no open or short | 0 router markers, 0 DRC violations beyond the stock ones, LVS clean | r09 sign-off |
| Power | reported | 84.89 mW at SS on the workload, 62.62 mW of it in the SRAMs | r09 sign-off |
| SLVT share | <= 25% of cells | 0% (LVT only) | r09, `scripts/slvt_share.py` |
| Cells banned by the kit update | 0 at every stage | 0 | r09, `scripts/banned_cells.py` |
| Outline | rectangle 1.4:1 at 52% | 280.746 x 200.610 um core, 1.3995, 52.0%; fixed at RTL freeze | r05 floorplan, r09 goals |
| Pin edges | binner W, fragment E, AXI N, APB, clocks and scan S | as required | r09, `scripts/check_floorplan.tcl` |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, 840,300 um of wire | r09 sign-off |
| Netlist against RTL | proved equal | **rtl fails on register names after synthesis's memory passes**; equiv with the synthesized netlist passes | r09 sign-off |
| Scan | 16 chains, shifted through | 16 chains pass on the final netlist, 1,660 or 1,661 flops on `clk`, 82 on `pclk` | r09, `tests/scan_shift` |
| Reset state | no control output unknown after reset | 20 outputs known in 46,722 samples | `make xprop` |
| Size | about 50,000 cells planned | 90,443 logic cells at four lanes; planned size corrected in the specification | r03 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | r09 sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | r09 sign-off |

Run r09 built its layout with the flow of commit 7c03d62 and was signed off at commit 3ae3277 (SIGNOFF OPEN with the
pending list at 42c46ae); r05's floorplan is from b27acb2 and r03's synthesis from d8944aa. The bench, mutant and
coverage rows are r09's sign-off run, and the reset-state row is `make xprop`, which CI runs at every commit. No figure
of r11 or later is signed off yet.

Figures of the physical runs are in [runs/](runs/README.rst), and the main sign-off figures of r09 in
`runs/signoff.csv`.

## Known weaknesses

- Seven mutants survive the bench (numbers 17, 19, 30, 91, 98, 107 and 109 of the default draw). Each was run through
  all twelve runs with a monitor on every output, and no output changed in any cycle, valid or not. Traced in the RTL:
  - 17 drops the lane term of `STATUS.IDLE`. Every lane is idle by the time egress, the distributor and the AXI master
    are, and a `STATUS` read at every `clk` offset around the end of 240 short tiles read the same with and without it.
  - 19 holds the refetch buffer's chip enable high. The extra reads change only read data that no logic samples.
  - 30 removes the reset of the fragment skid buffer's ready. It differs only in core reset and the cycle after it,
    when egress holds no beat.
  - 91 pops a lane's egress FIFO without an egress record. Whenever a lane's egress FIFO holds an entry, egress holds
    at least one record, so the term never decides.
  - 98 removes the load and reset clear of lane 3's refetch unpack count. The count is 0 at every load, and a left-over
    count drains within 4 cycles of the 32-cycle core reset, also when `test=core_reset` resets the core in a lane 3
    refetch.
  - 107 keeps `insert_active` low. Insertion of a segment starts only while no segment is closing, pending or merging,
    none of these can start before it ends, and the wake signal keeps the lane clocked in mid-tile.
  - 109 gives lane 0's final-stream wait a reset value of 256. The wait is reloaded when the lane takes its first
    segment, before it can release a held stream.

  This rests on reasoning and simulation, not on a proof.
- Three branches are not covered (99.4%): the `test_mode` arm of the reset synchronizer, a clk-register access starting
  while the previous acknowledge is still high, and one arm of the lane's spill record gather.
- The lane's group overrun bound of 12 cycles, on which the fixed final-pass schedule rests, was searched exhaustively for
  runs of 8, 12 and 16 entries only.
- The counters' wrap is checked on the RTL only, by `tests/counter_wrap` (`make counter-wrap`). A patch on a copy of
  the bench presets TILES_IN, TILES_OUT and DROPPED near 2^32 in `test=registers` by force and release on their flops,
  and 8 APB reads check the counts at the preset and across the wrap. Without the preset all 8 fail, which CI shows.
  The sign-off bench itself wraps no counter: counting there takes at least 2^31 cycles (two dropped entries a cycle),
  and the bench may not reach inside `dut`, because it runs unchanged on gate-level and mutant netlists. The wrap is
  therefore not checked on any netlist or mutant, and the patch must follow any edit of the bench.
- The drop sweep of `test=registers` checks a counter read and a W1C clear in the cycle of a drop against each other, not
  against the execute cycle, which no port shows. It relies on a read and a write executing at the same offset from
  PSEL, since both cross the same handshake.
- On 1024-entry tiles back to back (`test=spill`, tiles 12 to 19) the block accepts 0.35980 entries a cycle and delivers
  0.36007. Insertion stops for each spill's merges while the tile's entries fill the staging SRAM, which held the
  binner back in 14,576 of the 22,768 cycles. The slowest final pass of a spilled tile runs at 0.96604 entries a cycle
  with a parameter buffer that answers in 4 cycles. The specification gives a rate for 256-entry tiles only, so these
  figures are printed and not held to a limit; the interface notes give the rate for large tiles.
- The metastability that the second `pclk` stage guards against cannot show in RTL simulation.
- The egress packer and skid buffer sit in the east strip (median x 273 to 275 um of 280.7), and the lane FIFOs of egress
  between the lanes (median x 180 um), as the specification now gives them (run r11).
- The flow's own final report of r09 extracted without via resistance and read setup and hold far from sign-off's
  (setup +261.7 ps, hold -42.1 ps, where sign-off reads +111.7 and -5.45 ps). The flow now gives every cut layer its
  resistance before extraction, but no routed run has yet compared the two.
- CI takes about 40 minutes against its 20-minute aim (`runs/ci-time.rst`). Global placement now stops after its first
  routability pass, but 19.5 of its 26.8 minutes go to the electrical repair inside the placer's timing-driven pass,
  and the early sign-off run on the placed database adds 5 minutes after it.
- Tests: the scan shift simulation now also checks, on the final netlist, that toggling every `scan_in` through 64
  functional cycles changes no flop (`make scan-shift-sees-bad` shows it failing on a stuck scan enable). Only 3 of the
  16 chains begin on a flop with a free-running clock, so the first flop of the other 13 is covered only when its gate
  opens.
- The insertion figure from placement estimates (353.9 ps) and the one from the routed layout with sign-off's extraction
  (352.9 ps) agree, but an extraction of the same layout without via resistance read 237.0 ps.
- Detailed routing took 2 hours 22 minutes in r09 at a peak of 37.9 GB, and r12's first five passes 3 hours 10
  minutes at up to 42.6 GB, so two runs cannot share the machine, and a whole `make signoff` with the ECO may not fit
  in one working day. r11's and r12's slow tails were 'Rect Only' markers on the double-width trunk; whether drawing it
  at the default width ends the route as quickly as r09's is not yet seen.
- In the four-state check the RTL passes through Yosys first, because Icarus reads none of its nested packed arrays
  with a variable index, and the gate-level netlist shows unknowns that come from X pessimism in synthesized adders.
  Only the RTL run is judged.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; `tsu.sv` is the top.
- `tb/`: the self-checking testbench (`tsu_tb.sv`, the AXI slave model) and the macro simulation models in `tb/macros/`.
- `model/`: the Python reference model, its tests, and the generator of the cases in `tests/cases/`.
- `constraints/tsu.sdc`: constraints for the modes `func` and `shift`, by clock and interface.
- `flow/`: synthesis (ORFS with our own Yosys script), floorplan, power grid, scan swap, placement, clock tree, global
  and detailed routing, the final stage, and the hand-off views.
- `scripts/`: own checks (floorplan and pins, SLVT share, cells the kit update bans, insertion delay and skew), the IR
  feed points, the layout picture, and the CI steps.
- `tests/`: the model's cases, the scan shift simulation, the four-state reset check and the counter wrap check, each
  with its bad input.
- `signoff/`: the sign-off configurations `tsu.toml` and `tsu_eco.toml`, the locked limits and the pending list.
- `eco/`: the kit-update script, which derives the updated kit from the installed one into build/kit/, and the ECO stage
  on the frozen routed database with its make fragment.
- `doc/`: specification, interface, integration notes and the design review table.
- `runs/`: the table of runs, a record of each deciding run, and pictures.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout, Python 3
with pytest, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from a whole run
counts as signed off.

## Use

    make test          # the CI steps: model tests, signoff lock/design/bench/mutants/coverage, the four-state
                       # reset check, the flow through global placement, the own checks on bad inputs,
                       # and signoff --early on the placed database
    make place         # synthesis, floorplan, power grid, global and detailed placement into build/tsu/
    make cts           # the clock tree, then setup and hold repair
    make global-route  # global route and repair on its parasitics
    make gds           # detailed route, fill, the final database and the GDS in build/tsu/final/
    make signoff       # everything above, the whole sign-off run, the own checks and the views on the final layout,
                       # then the kit-update ECO with its own sign-off run, checks and views
    make views         # the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode)
    make views-check   # each view checked once against the final database
    make kit           # the updated kit in build/kit/, from the installed one
    make eco           # the kit-update ECO on the final database, into build/tsu_eco/
    make eco-signoff   # the ECO's GDS, sign-off run, changed-cell share, insertion delay, cell checks and views
    make xprop         # the four-state reset check alone
    make counter-wrap  # the counters' wrap on the RTL, preset by a patch to a copy of the bench
    make picture       # the layout picture, from the final database or from PICTURE_DB

The test command is `make test`. build/ holds every generated file and is never committed.
