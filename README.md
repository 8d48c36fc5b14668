# Asahikawa-TSU

Asahikawa-TSU is the translucent tile sorter of a tile-based GPU. It takes translucent primitive references from the binner
tile by tile, sorts each tile by depth in one of four sort lanes (stable, ascending or descending), and hands the sorted
tiles to the fragment front end in arrival order. Tiles of more than 256 entries spill runs to the parameter buffer over a
256-bit AXI4 master and merge them back. The block is one flat level, `tsu`, on ASAP7 at 800 MHz, with 17 SRAM macros and
an APB register port on its own 100 MHz clock.

![Final layout of tsu, run r15](runs/r15-routed.png)

Final layout of run r15 after route repair (commit dd09627), flops by unit: lanes 0 to 3 in blue, orange, green and red,
distributor purple, egress pink, AXI master cyan, registers olive (other cells grey, macros hatched).

**The design is not signed off.** The RTL is frozen at commit 52a358a, with the outline. That commit changed the RTL
after layout had started, for four failing bench cases (see RTL freeze), so every routed layout before r20 is of the
RTL of commit 48112a1 and is no longer the frozen block.

Run r20 is the first layout of the frozen RTL, built by the flow from an empty build folder on the designed floorplan
with 16 scan chains and its clock tree from the `clk` pin (`runs/r20-rtl-52a358a.rst`). Its detailed route ended with
no marker in 2 h 11 min on 14 threads; as routed, with the flow's extraction, setup is +116.9 ps at SS and hold
-4.9 ps at FF. Route repair then gated the 16 scan outputs, split 3 slow clock leaves, buffered 3 nets over their slew
limit and repaired hold in func and in scan shift (186 cells), and the repaired placement was routed again in whole,
with no marker in 2 h 14 min. The final stage's report reads setup +125.9 ps and hold -7.5 ps at FF, on 3 endpoints
in egress, which route repair had timed from placement; every other endpoint keeps its 8 ps margin. They need a
repair routed incrementally, like the kit-update ECO's. r20 has no sign-off run, and the kit-update ECO has not run
on it.

On the RTL of commit 48112a1, run r15 (r12's route, repaired and routed again) is the best layout: `SIGNOFF OPEN`
with 26 checks passed, its three misses in `signoff/pending` (hold at FF -1.69 ps on one endpoint, a port register
72.1 ps from the port registers' mean against 62.5 ps, latest clock arrival 339.5 ps against the 320 ps target at
freeze). Its kit-update ECO (`eco/`, `signoff/tsu_eco.toml`, `doc/eco.rst`) added 67 cells, 0.06% of the frozen cells,
and its sign-off run ends in `SIGNOFF OPEN` with 28 checks passed, open on the port-register skew carried from r15
(`runs/r15-eco.rst`). r19, on the same RTL, routed with no marker and met both of r15's hold and skew misses (hold
+0.78 ps, skew 42.9 ps at SS), but its route repair's incremental route stopped at 530 markers
(`runs/r19-scan-enable-at-placement.rst`), which is why route repair now routes every net again. The table below gives
r15 and its ECO until r20 has a sign-off run.

`make signoff` runs, after the frozen block's sign-off run, its own checks and its hand-off views, the kit-update ECO
with its own sign-off run, checks and views, in three phases side by side. It has not run from a clean checkout: with
two whole detailed routes of about 2 h each, the ECO's route and three sign-off runs it takes about 8 h (see Known
weaknesses). There is no release 1.0.

## RTL freeze

The RTL is frozen at commit 52a358a, the last change to `rtl/`. A later RTL change needs a reason from a report, a review
finding or a failing test; that one has four, cases of `test=registers` and `test=both_resets` that fail on the RTL of
commit 48112a1 (a tile's direction and its TILES_IN count taken behind the binner skid buffer, and a core reset lost
from CORE_RESET_SEEN across `presetn`). Runs r12 to r19 are layouts of the RTL of 48112a1, and r20 is the first of 52a358a. The outline is fixed with it: the die is 282.906 x 202.770 um and the core 280.746 x 200.610 um,
1.08 um in from each die edge. The sign-off configuration holds the die's width and height as goals.

## Targets and results

| Target | Required | Run r15, RTL of 48112a1 | ECO of r15 |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | **`SIGNOFF OPEN`**, 26 checks passed; hold at FF, port-register skew and the insertion target open (signoff/pending) | **`SIGNOFF FAIL`**, 28 checks passed; port-register skew failed, since pending as the ECO's rows (second run with them: **`SIGNOFF OPEN`**, 28 passed, open: clocks) |
| Egress rate, 256-entry tiles, 4 lanes | >= 1.0 entry a cycle | 1.00000, no idle staging or hand-over cycle | 1.00000 |
| Core clock | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty | setup slack +78.0 ps at SS in func, extracted | +65.8 ps, updated kit's extraction |
| Hold | 8 ps uncertainty, at FF | **-1.69 ps at FF on 1 endpoint in func and shift (a scan hop onto a split clock leaf), missed** (r13: -2.26 ps on 2) | +3.84 ps, pass |
| Insertion delay on `clk` | <= 350 ps (320 at freeze) | 339.5 ps: **under the cap, 19.5 ps over the freeze target** (r12: 325.1 ps, before the leaf split); mean arrival at the port registers 242.2 ps | 345.4 ps, within the cap; mean at the port registers 244.9 ps |
| Skew at the port registers | within 5% of the period of the mean | **72.1 ps at SS (limit 62.5 ps), 2 of 1,054 registers, missed** (r12: 48.6 ps, before the leaf split) | **75.1 / 69.5 / 66.3 ps at SS / TT / FF, missed** |
| Clock slew | <= 60 ps at TT | 57.6 ps, no pin over (r12: 140.0 ps on 66 pins) | 56.1 ps, no pin over |
| Slew and port buffers | Liberty's and the SDC's limits, a buffer at each port | no pin over its limit; every port buffered | no pin over its limit |
| Static IR drop | <= 3% per rail | 2.42% (15.2 mV) on the worst rail, with the feed of `doc/integration.rst` | 2.42% (15.3 mV) on VDD, 2.29% on VSS |
| Routing, DRC, LVS | no marker, no open or short | routing passes, 0 DRC violations beyond the 83,393 stock ones, LVS clean; the router's last report names 0 markers | routing, DRC and LVS pass; the router's last report names 0 markers |
| Power | reported | 84.59 mW at SS on the workload | 84.89 mW |
| SLVT share | <= 25% of cells | 0.10% (104 SLVT clock buffers of 109,094 cells) | 0.10% (104 of 109,161) |
| Cells banned by the kit update | 0 at every stage | 0 | 0 |
| Changed cells in the ECO | <= 8% of the frozen standard cells | n/a | 67 added, none removed or resized: 0.06% |
| Outline | rectangle 1.4:1 at 52% | 282.906 x 202.770 um die, 57,364.8 um2 (goal 57,360 to 57,370); core 280.746 x 200.610 um | kept (frozen check) |
| Pin edges | binner W, fragment E, AXI N, APB, clocks and scan S | as required; macros locked | pins and pin order kept (frozen check) |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, 841,490 um of wire | 841,610 um of wire |
| Netlist against RTL | proved equal | rtl and equiv pass | rtl and equiv pass |
| Scan | 16 chains, shifted through | 16 chains pass on r15's final netlist; no flop takes `scan_in` and every `scan_out` stays low in functional cycles | not simulated on the ECO netlist; gate-level bench passes |
| Reset state | no control output unknown after reset | 20 outputs known in 46,722 samples (`make xprop`, on the RTL of 52a358a) | n/a |
| Size | about 50,000 cells planned | 88,630 logic cells at four lanes; planned size corrected in the specification | same logic |
| Mutants | 26 of 30, 14 of 20 in control | 90.0%, 80.0% in control (27 of 30, 16 of 20), on the RTL and bench of 52a358a | n/a |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches (470 of 473), on the RTL and bench of 52a358a | n/a |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, each checked | built; LEF, netlist and Liberty checks pass | built; LEF, netlist and Liberty checks pass |

The rows that come from the RTL and the bench alone (egress rate, reset state, mutants, coverage) are of the frozen RTL
of commit 52a358a; every other row is of r15, a layout of the RTL of commit 48112a1. Run r15 is r12's layout (built through global routing with the flow of commit 3e8705d, routed at commit 155fcdf), taken
through route repair, its route, the final stage and the sign-off run with the flow and constraints of commit dd09627
(SIGNOFF OPEN, recorded in `runs/signoff.csv`). Since the constraints changed after r12's route (commit b96cd05), a
clean `make signoff` rebuilds every stage and has not yet run. r13 and r14 are in `runs/`, r12's repaired layout and
its sign-off run in `runs/r12-closure-rebuild.rst`. The reset-state row is `make xprop`, which CI runs at every commit.

The ECO column is the kit-update ECO of r15's final database with the flow of commit e2044e3 and its sign-off run of
`signoff/tsu_eco.toml` (`runs/r15-eco.rst`). Figures of the physical runs are in [runs/](runs/README.rst), and the
main sign-off figures of r15 and of its ECO in `runs/signoff.csv`; the layout picture is r15's (`make picture`).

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
- The direction case at the end of `test=registers` holds egress until the binner stalls, writes DESCENDING, and then
  requires every tile whose first beat transferred before the write to leave ascending and every later one descending.
  The bench cannot see the execute cycle, so it requires that no beat transfers during the whole access; a first beat
  in the execute cycle itself is not tested. Only one tile waits in the binner skid buffer at the write, and that tile
  alone tells the RTL of 48112a1 from that of 52a358a.
- `test=both_resets` now runs six rounds. Its case has six 600-entry tiles, which the first rounds use up, so the run
  delivers 7 of the 32 tiles it accepts (16 of 36 before the two power-up rounds were added).
- CORE_RESET_SEEN is set at the `pclk` edge after the one at which CORE_IN_RESET rises, as the interface states, so one
  access starting at that edge reads RESET_STATUS 0x2 in a core reset alone. A probe outside the bench saw it in 20 of
  80 phase steps; the bench does not check that edge.
- The lane's group overrun bound of 12 cycles, on which the fixed final-pass schedule rests, was searched exhaustively for
  runs of 8, 12 and 16 entries only.
- The counters' wrap is checked on the RTL only, by `tests/counter_wrap` (`make counter-wrap`). A patch on a copy of
  the bench presets TILES_IN, TILES_OUT and DROPPED near 2^32 in `test=registers` by force and release on their flops,
  and 9 APB reads check the counts at the preset and across the wrap. Without the preset the first 8 fail and the run
  stops at the bench's error limit before the ninth, which CI shows.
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
- The flow's own final report now extracts with the kit's via resistance and reads each corner's SPEF, and on r12 it
  agrees with sign-off: setup +78.1 ps at SS and hold -18.0 ps at FF in both (r09's flow report read +261.7 and
  -42.1 ps against sign-off's +111.7 and -5.45). Global-route estimates still read hold 26 ps better than the routed,
  extracted layout (+7.9 against -18.0 ps), and the flow's repair at global route keeps a margin of only 10 ps.
- CI took 1,209 s in its last passing run before the scan enables moved to placement, just over its 20-minute aim
  (`runs/ci-time.rst`). Stack samples of the placer's electrical repair showed it estimating the scan enable's
  25,220-pin net again and again. The scan flops' SE pins now stay open through global placement and go to `scan_en`
  when the placement stage starts: global placement took 4 min 12 s in place of 17 min 52 s on trial se1, and CI now
  runs the flow through placement. A local `make test` of commit 0db196e from an empty build folder passed all 23
  steps in 777 s. No routed layout has been built with this change yet; its placement differs from r17's.
- r18's database held 10,078 hold buffers (BUFx2) before route repair, about 9% of its cells: 765 from global route
  and the rest from the tree stage's hold repair with its 10 ps margin. `make hold-study` (scripts/hold_study.tcl and
  hold_study.py) takes the tree stage's 7,724 hold buffers out of r19's tree-stage database and sorts the paths at the
  fast corner by cause. r19's study listed the endpoints under 0 ps, not under the 10 ps margin, since its bound was
  read in ps as 10^-11 (the script now converts it): 1,886 endpoints, 1,295 from registers and 591 from input ports, worst
  -54.7 ps (-73.7 ps at the slow corner, which the repair also meets). 1,250 of the register paths cross from one clock
  gate's branch to another's, mostly between gates on the same tap, and the capture clock comes 42.3 ps after the
  launch clock on average; 1,232 of them would meet the margin with no skew. The tree builder builds each gate's
  subtree on its own (`-no_insertion_delay`), so a gate with many registers behind it gets more buffer levels than its
  neighbours: the skew is between gates' subtrees, not within them. The input ports' registers (axi_rdata 256,
  bin_data 247, bin_tile 32, APB 39) are clocked 42.6 ps after the input delays' reference register on average, against
  a minimum input delay of 0. Trial gb1, on r19's placement from a working copy of the flow, levelled the clock groups
  before the tree stage's repair: each gate or free tap clocked early got a chain of BUFx4 ahead of it (582 buffers,
  group means from 218.5-311.5 ps to 284.7-317.0 ps, latest register unchanged). The tree stage's repair then added
  5,026 hold buffers in place of 7,724, with setup at +73.1 ps against +84.9. It is not in the flow and has not been
  routed (`runs/r19-scan-enable-at-placement.rst`).
- Tests: the scan shift simulation now also checks, on the final netlist, that toggling every `scan_in` through 64
  functional cycles changes no flop (`make scan-shift-sees-bad` shows it failing on a stuck scan enable). Only 3 of the
  16 chains begin on a flop with a free-running clock, so the first flop of the other 13 is covered only when its gate
  opens.
- Insertion delay reads 339.5 ps on r15's layout, under the 350 ps cap but 19.5 ps over the 320 ps target at freeze
  that was to leave room for the kit update's wire capacitance (325.1 ps on r12 before the clock leaf split). The
  updated kit's extraction of r15 reads 345.4 ps before the ECO's repair, and the ECO's sign-off extraction the same
  after it, 4.6 ps under the cap. Lifting the latest pins' clock buffers one stage was tried on r15's layout (r17,
  stopped before its route); r16 showed that such lifts, timed from placement, come out later once routed.
- Routing time rules out a clean `make signoff` within one working session of this machine. A whole detailed route
  takes 1 h 40 min to 2 h 11 min on 14 threads at a peak of 44.1 to 45.0 GB of the machine's 47 (r17 to r20), and
  nothing sizable can run beside it. r20's stages before routing took 46 minutes, its route extraction and route repair
  11. Route repair's changes are routed by a second whole detailed route (commit 9dd4924), since the incremental route
  did not converge on r17, r18 or r19. On r20 that route reached 0 markers in 2 h 14 min and left hold at -7.5 ps on
  3 endpoints that route repair had timed from placement, so one more, incrementally routed repair is still needed. With the frozen block's sign-off run and views, the ECO's repair, route and
  sign-off run and its views, the whole target comes to about 8 h. It fits a session only if route repair finds
  nothing to change, so that the second route is skipped: on r20 it changed 16 scan-out gates (made there by design),
  3 clock leaves over 60 ps at the slow corner, 3 nets over their slew limit, and hold on 160 endpoints at -4.9 ps
  and on 3 in scan shift. A route that holds the kept wires and routes only the changed nets took 26 to 39 minutes
  (`flow/route_held.tcl`), but on r16 it left 296 routing and 91 DRC violations that its router did not report
  (`runs/r16-closing-stage-held-route.rst`), so no stage uses it.
- The resizer's printed count of functional hold buffers is not a count of what it makes: in r19's route repair it
  found 226 endpoints and printed 17 buffers, and the database gained 225 (r18: 228 endpoints, 19 printed, and with
  scan shift's 171 the database gained 396 where 190 were printed). Route repair now prints each step's cells as
  counted in the database. The cause in the tool has not been traced.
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
  feed points, the layout picture, the tree stage's hold study, and the CI steps.
- `tests/`: the model's cases, the scan shift simulation, the four-state reset check and the counter wrap check, each
  with its bad input.
- `signoff/`: the sign-off configurations `tsu.toml` and `tsu_eco.toml`, the locked limits and the pending list.
- `eco/`: the kit-update script, which derives the updated kit from the installed one into build/kit/, and the ECO stage
  on the frozen routed database with its make fragment.
- `doc/`: specification, interface, integration notes, the kit-update ECO note and the design review table.
- `runs/`: the table of runs, a record of each deciding run, and pictures.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator 5, KLayout, Python 3
with pytest, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from a whole run
counts as signed off.

## Use

    make test          # the CI steps: model tests, signoff lock/design/bench/mutants/coverage, the four-state
                       # reset check, the flow through placement, the own checks on bad inputs,
                       # and signoff --early on the globally placed database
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
    make hold-study    # the tree stage's hold paths without its hold buffers, sorted by cause

The test command is `make test`. build/ holds every generated file and is never committed.
