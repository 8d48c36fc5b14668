# Asahikawa-TSU

Asahikawa-TSU is the translucent tile sorter of a tile-based GPU. It takes translucent primitive references from the binner
tile by tile, sorts each tile by depth in one of four sort lanes (stable, ascending or descending), and hands the sorted
tiles to the fragment front end in arrival order. Tiles of more than 256 entries spill runs to the parameter buffer over a
256-bit AXI4 master and merge them back. The block is one flat level, `tsu`, on ASAP7 at 800 MHz, with 17 SRAM macros and
an APB register port on its own 100 MHz clock.

![Final layout of tsu, run r20](runs/r20-routed.png)

Final layout of run r20 after its closing round (flow of commit 2188a1d), flops by unit: lanes 0 to 3 in blue,
orange, green and red, distributor purple, egress pink, AXI master cyan, registers olive (other cells grey, macros
hatched).

**The frozen block is signed off: r20's sign-off run ends in `SIGNOFF PASS`** (28 checks passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record), with no row of `tsu` in `signoff/pending`. The RTL is frozen at commit
52a358a, with the outline. Run r20 is the first layout of that RTL, built by the flow from an empty build folder on the
designed floorplan with 16 scan chains and its clock tree from the `clk` pin (`runs/r20-rtl-52a358a.rst`): detailed
route with no marker, route repair, a whole route of the repaired placement with no marker, then the closing round on
the routed database (hold repaired on 36 endpoints, 70 nets routed incrementally, no marker). Its sign-off run reads
setup +125.9 ps at SS, hold +6.32 ps at FF, the port registers within 47.3 ps of their mean at SS against 62.5 ps,
and the insertion-delay check 315.7 ps of latest clock arrival, within the 320 ps target at freeze.

**The kit-update ECO of r20 is signed off: its sign-off run ends in `SIGNOFF PASS`** (29 checks passed), with
`signoff/pending` empty. The ECO of the flow of commit 4024543 (`runs/r20-eco.rst`) buffered the far loads of 9 nets
that the kit update brought near or over the slew limit and repaired hold on 10 endpoints: 18 cells added, 0.02% of
the frozen standard cells, none moved, resized or removed, and 29 nets routed again with no marker. Its sign-off run
reads setup +109.7 ps at SS, hold +7.29 ps at FF, the port registers within 48.2 ps of their mean, clock slew 49.4 ps,
worst signal slew 287.1 ps, and IR 2.42%; frozen, routing, DRC and LVS pass. The ECO's own checks and view checks pass,
and its latest `clk` arrival on the sign-off SS SPEF is 320.0 ps, within the 350 ps cap.

`make signoff` runs, after the frozen block's sign-off run, its own checks and its hand-off views, the kit-update ECO
with its own sign-off run, checks and views, in three phases side by side. It has not run whole from a clean
checkout: with two whole detailed routes of about 2 h 10 min each, the closing round's incremental route of about
1 h 30 min, the ECO's route and two sign-off runs it takes about 9 h 30 min (see Known weaknesses). r20 was built
stage by stage over two sessions, each stage from committed files: through the whole route after repair at commit
52a358a, the closing round and what follows at commit 2188a1d. There is no release 1.0.

## RTL freeze

The RTL is frozen at commit 52a358a, the last change to `rtl/`. A later RTL change needs a reason from a report, a review
finding or a failing test; that one has four, cases of `test=registers` and `test=both_resets` that fail on the RTL of
commit 48112a1 (a tile's direction and its TILES_IN count taken behind the binner skid buffer, and a core reset lost
from CORE_RESET_SEEN across `presetn`). Runs r12 to r19 are layouts of the RTL of 48112a1, and r20 is the first of 52a358a. The outline is fixed with it: the die is 282.906 x 202.770 um and the core 280.746 x 200.610 um,
1.08 um in from each die edge. The sign-off configuration holds the die's width and height as goals.

## Targets and results

| Target | Required | Run r20, frozen RTL of 52a358a | ECO of r20 |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | **`SIGNOFF PASS`**, 28 checks passed, nothing pending | **`SIGNOFF PASS`**, 29 checks passed, nothing pending |
| Egress rate, 256-entry tiles, 4 lanes | >= 1.0 entry a cycle | 1.00000, no idle staging or hand-over cycle | 1.00000 |
| Core clock | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty | setup slack +125.9 ps at SS in func, extracted | +109.7 ps at SS, updated kit's extraction |
| Hold | 8 ps uncertainty, at FF | +6.32 ps at FF in func and shift | +7.29 ps at FF in func and shift |
| Insertion delay on `clk` | <= 350 ps (320 at freeze) | 315.7 ps, within the freeze target; mean arrival at the port registers 244.3 ps | 320.0 ps on the ECO's sign-off SS SPEF, within the cap; mean arrival at the port registers 247.0 ps |
| Skew at the port registers | within 5% of the period of the mean | 47.3 / 39.0 / 34.7 ps at SS / TT / FF (limit 62.5 ps), 0 of 1,056 registers over | 48.2 / 39.9 / 35.4 ps at SS / TT / FF, pass |
| Clock slew | <= 60 ps at TT | 47.2 ps, no pin over | 49.4 ps, no pin over |
| Slew and port buffers | Liberty's and the SDC's limits, a buffer at each port | no pin over its limit (worst 314.2 ps at FF against 320); every port buffered | no pin over its limit (worst 287.1 ps at SS against 320); every port buffered |
| Static IR drop | <= 3% per rail | 2.42% (15.3 mV) on VDD, 2.30% on VSS, with the feed of `doc/integration.rst` | 2.42% (15.3 mV) on VDD, 2.30% on VSS |
| Routing, DRC, LVS | no marker, no open or short | routing passes, DRC passes (82,045 deck markers in 17 rules that stock blocks break too, not judged; the deck ran on 122 of the die's 609 windows), LVS clean; the router's last report names 0 markers | routing, DRC and LVS pass; the router's last report names 0 markers |
| Power | reported | 84.68 mW at SS on the workload | 84.93 mW |
| SLVT share | <= 25% of cells | 0.10% (108 SLVT clock buffers of 108,540 cells) | 0.10% (108 of 108,558) |
| Cells banned by the kit update | 0 at every stage | 0 | 0, no sub-1x cell (`scripts/banned_cells.py` on the ECO netlist) |
| Changed cells in the ECO | <= 8% of the frozen standard cells | n/a | 18 added, none removed, resized or moved: 0.02% (`make eco-changed-cells`) |
| Outline | rectangle 1.4:1 at 52% | 282.906 x 202.770 um die, 57,364.8 um2 (goal 57,360 to 57,370); core 280.746 x 200.610 um | kept (frozen check) |
| Pin edges | binner W, fragment E, AXI N, APB, clocks and scan S | as required; macros locked | pins and pin order kept (frozen check) |
| Signal layers | M1 to M7, M8 and M9 power only | no net above M7, 833,320 um of wire | no net above M7, 833,527 um of wire |
| Netlist against RTL | proved equal | rtl and equiv pass | rtl and equiv pass |
| Scan | 16 chains, shifted through | 16 chains pass on r20's final netlist; no flop takes `scan_in` and every `scan_out` stays low in functional cycles | 16 chains pass on the ECO netlist; no flop takes `scan_in` and every `scan_out` stays low in functional cycles (`make eco-scan-shift`) |
| Reset state | no control output unknown after reset | 20 outputs known in 46,722 samples (`make xprop`) | n/a |
| Size | about 50,000 cells planned | 97,664 cells in synthesis at four lanes (sign-off's count); planned size corrected in the specification | same logic |
| Mutants | 26 of 30, 14 of 20 in control | 90.0%, 80.0% in control (27 of 30, 16 of 20) | n/a |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches (470 of 473) | n/a |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, each checked | built; LEF, netlist and Liberty checks pass | built; LEF, netlist and Liberty checks pass |

Every figure of the r20 column is of the RTL of commit 52a358a. r20 was built with the flow of commit 52a358a through
the whole route after route repair, and its closing round, final stage, GDS, sign-off run
(`signoff run signoff/tsu.toml -j 8 --record`, in `make signoff`), own checks and views ran with the flow of commit
2188a1d. The insertion delay is `make insertion-delay-final` on the sign-off run's SS parasitics. Runs r12 to r19, the
layouts of the RTL of commit 48112a1, are in `runs/`; r15 was the best of them (SIGNOFF OPEN on three misses, since met
by r20).

The ECO column is the kit-update ECO of r20's final database with the ECO scripts of commit 4024543, its sign-off
run of `signoff/tsu_eco.toml` and its own checks and views (`runs/r20-eco.rst`); the ECO of commit 75658e3 before it
failed `electrical` on 4 buffers that its slew split put behind a tie cell, and is recorded there too. Its `frozen` check passes: logic, ports, pins, pin order, outline and
placement of the frozen block kept. The ECO of r15, on the RTL of 48112a1, is in `runs/r15-eco.rst`. The ECO scripts
in `eco/` serve r20 as they served r15, with the slew split added; the RTL change of 52a358a got a new layout rather
than a functional ECO, so no functional-ECO or metal-change script exists to keep.

Figures of the physical runs are in [runs/](runs/README.rst), and the main sign-off figures of r20 and of its ECO in
`runs/signoff.csv`; the layout picture is r20's (`make picture`).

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
- The frozen block's insertion delay, 315.7 ps on r20, is 4.3 ps under the 320 ps target at freeze that was to leave
  room for the kit update's wire capacitance; with the updated rules the ECO's reads 320.0 ps on its sign-off SPEF,
  30 ps under the 350 ps cap.
- Routing time rules out a clean `make signoff` within one working session of this machine. A whole detailed route
  takes 1 h 40 min to 2 h 14 min on 14 threads at a peak of 44.1 to 45.1 GB of the machine's 47 (r17 to r20), and
  nothing sizable can run beside it. r20's stages before routing took 46 minutes, its route extraction and route repair
  11. Route repair's changes are routed by a second whole detailed route (commit 9dd4924), since the incremental route
  did not converge on r17, r18 or r19; on r20 that route reached 0 markers in 2 h 14 min. It left hold at -7.5 ps on 3
  endpoints that route repair had timed from placement, and the closing round (commit 2188a1d) then repaired 36
  endpoints under its 8 ps margin and routed 70 nets incrementally in 1 h 26 min, one restart on DRT-1231 included.
  With the frozen block's sign-off run and views, the ECO's repair, route and sign-off run and its views, the whole
  target comes to about 9 h 30 min. The incremental routes pass over the whole die whatever the number of nets:
  the closing round's first pass took about 30 minutes for 70 nets. A route that holds the kept wires and routes only
  the changed nets took 26 to 39 minutes (`flow/route_held.tcl`), but on r16 it left 296 routing and 91 DRC
  violations that its router did not report (`runs/r16-closing-stage-held-route.rst`), so no stage uses it.
- The hold margin of 8 ps is met in the flow's view before each route, and the routed result keeps less of it: r20's
  sign-off reads +6.32 ps at FF after the closing round, whose repair ended at +8.02 ps.
- The ECO's slew split (`eco/slew_split.tcl`) judges each net by its extracted slew against 288 ps and puts its
  buffer halfway to each group of far loads, a rule set on r20's nets alone. It leaves a net whose driver has no
  input, such as the TIELO net to 40 SRAM write-data pins that the timer reads at 1,297.7 ps from no drive and that
  sign-off's slew check does not list.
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
    make eco-signoff   # the ECO's GDS, sign-off run, changed-cell share, insertion delay, cell checks, scan shift
                       # and views
    make xprop         # the four-state reset check alone
    make counter-wrap  # the counters' wrap on the RTL, preset by a patch to a copy of the bench
    make picture       # the layout picture, from the final database or from PICTURE_DB
    make hold-study    # the tree stage's hold paths without its hold buffers, sorted by cause

The test command is `make test`. build/ holds every generated file and is never committed.
