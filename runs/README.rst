Runs
====

Each run that decided something has a record here. Figures come from the flow's stage reports; WNS and TNS are setup at the
slow corner and hold at the fast one, with ideal clocks before the clock tree. The last row is the sign-off run's, on its
own extraction; DRC there counts router markers and deck violations beyond the stock ones. r12's sign-off hold is the
shift mode's; in func it is -18.0 ps at FF as routed and +0.03 ps after route repair. r13's DRC is sign-off's; the
router's own last report on r13 names 36 markers, which sign-off's routing, DRC and LVS checks do not find; on r14 and
r15 it names none. On r16 it names none, and sign-off finds 91 DRC and 296 routing violations. r17's to r20's rows are
the flow's own reports; their detailed route rows are the route before repair with its extraction, and their DRC is
router markers, except the sign-off rows of r19, r20 and r20's ECO, whose DRC is sign-off's (r19's router's last
report names 530, r20's and its ECO's none).

===  =====================================  ======  ======  ======  =======  ========  =====  ============  =====
Run  What                                   Stage   WNS ps  TNS ps  Hold ps  Overflow  DRC    Std area um2  Util
===  =====================================  ======  ======  ======  =======  ========  =====  ============  =====
r01  synthesis without ABC, no clock gates  synth   n/a     n/a     n/a      n/a       n/a    20,661        n/a
r02  placement of r01                       placed  +96.7   0.0     -16.4    n/a       n/a    22,544        51.5%
r03  synthesis with ABC and clock gates     synth   n/a     n/a     n/a      n/a       n/a    13,484        n/a
r04  placement of r03                       placed  +151.5  0.0     -19.2    n/a       n/a    15,453        51.9%
r05  committed flow, scan enable buffered   placed  +122.3  0.0     -18.6    n/a       n/a    15,822        52.6%
r06  stock clock tree on r05, no repair     cts     -364.2  -3,338  -523.7   n/a       n/a    n/a           n/a
r07  own clock-tree stage, repaired         cts     +64.9   0.0     +7.8     n/a       n/a    n/a           57.2%
r08  scan order by clock net, r07's tree    grt     +42.4   0.0     +5.7     0         n/a    18,517        57.4%
r09  placed trunk, tree stage               cts     +120.2  0.0     +7.6     n/a       n/a    17,721        56.0%
r09  global route, repaired                 grt     +88.9   0.0     +8.3     0         n/a    17,802        56.1%
r09  detailed route, sign-off run           final   +111.7  0.0     -5.5     0         0      17,802        56.1%
r10  new synthesis and outline, by hand     placed  +122.2  0.0     -15.5    n/a       n/a    15,726        52.4%
r11  committed flow at 0b99cdd              placed  +127.1  0.0     -15.5    n/a       n/a    15,719        52.4%
r11  cloned gates, SLVT trunk, repaired     cts     +53.3   0.0     +9.3     n/a       n/a    17,517        55.6%
r11  global route, repaired                 grt     +53.0   0.0     +10.0    0         n/a    17,554        55.7%
r12  rebuilt, r09's M7 straps, tree stage   cts     +61.9   0.0     +9.6     n/a       n/a    17,535        55.6%
r12  global route, repaired                 grt     +57.8   0.0     +7.9     0         n/a    17,606        55.8%
r12  detailed route, sign-off run, as is    final   +78.1   0.0     -56.5    0         0      17,606        55.8%
r12  route repair, sign-off run             final   +78.1   0.0     -56.5    0         0      17,612        55.8%
r13  route repair again, sign-off run       final   +78.1   0.0     -2.3     0         0      17,626        55.8%
r14  parallel leaf split, sign-off run      final   +77.9   0.0     -27.5    0         0      17,641        55.8%
r15  leaf split, near sinks buffered too    final   +78.0   0.0     -1.7     0         0      17,641        55.8%
r16  closing stage, kept wires held         final   +78.2   0.0     -10.4    0         91     17,644        55.8%
r17  clean rebuild, free taps by span       cts     +30.2   0.0     +7.0     n/a       n/a    17,560        55.7%
r17  global route, repaired                 grt     +59.0   0.0     +7.4     0         n/a    17,598        55.8%
r17  detailed route, 14 threads, extracted  route   +72.8   0.0     -7.6     0         0      17,598        55.8%
r17  route repair's route, stopped          repair  n/a     n/a     n/a      0         1,779  n/a           n/a
r18  shift hold at global route, r17 tree   grt     +59.0   0.0     +7.4     0         n/a    17,624        55.8%
r18  detailed route, extracted              route   +73.0   0.0     -4.7     0         0      17,624        55.8%
r18  route repair's route, unconverged      repair  n/a     n/a     n/a      0         2,988  n/a           n/a
r19  SE at placement, shift gates open      placed  +137.6  0.0     -15.7    n/a       n/a    15,716        52.4%
r19  tree stage                             cts     +84.9   0.0     +9.3     n/a       n/a    17,447        55.5%
r19  global route, repaired                 grt     +62.6   0.0     +10.0    0         n/a    17,497        55.6%
r19  detailed route, extracted              route   +100.2  0.0     -3.6     0         0      17,497        55.6%
r19  route repair's route, unconverged      repair  n/a     n/a     n/a      0         530    n/a           n/a
r19  sign-off run, with the 530 markers     final   +100.1  0.0     +0.8     0         0      17,521        55.6%
r20  RTL of 52a358a, r19's flow             placed  +165.4  0.0     -13.9    n/a       n/a    15,813        52.6%
r20  tree stage                             cts     +121.7  0.0     +7.8     n/a       n/a    17,567        55.7%
r20  global route, repaired                 grt     +88.5   0.0     +10.0    0         n/a    17,603        55.8%
r20  detailed route, extracted              route   +116.9  0.0     -4.9     0         0      17,603        55.8%
r20  whole route after repair, final stage  final   +125.9  0.0     -7.5     0         0      n/a           n/a
r20  closing round, final stage             final   +125.9  0.0     +6.3     0         0      n/a           n/a
r20  sign-off run, SIGNOFF PASS             final   +125.9  0.0     +6.3     0         0      17,623        n/a
r20  kit-update ECO at 75658e3, FAIL        eco     +109.8  0.0     +7.3     0         0      17,625        55.8%
r20  ECO at 4024543, SIGNOFF PASS           eco     +109.7  0.0     +7.3     0         0      17,625        55.8%
===  =====================================  ======  ======  ======  =======  ========  =====  ============  =====

Records:

- r01-synth-noabc.rst
- r02-place-noabc.rst
- r03-synth-abc-gates.rst
- r04-place-abc-gates.rst
- r05-place-committed-flow.rst
- r06-stock-clock-tree-trial.rst
- r07-clock-tree-trial.rst
- r08-scan-order-by-clock-net.rst
- r09-placed-trunk-and-routing.rst
- r10-clock-tree-and-grid-trials.rst
- r11-closure-flow.rst
- r12-closure-rebuild.rst
- r13-route-repair-scan-and-clock-leaves.rst
- r14-route-repair-parallel-leaf-split.rst
- r15-route-repair-leaf-split-near-buffered.rst
- r15-eco.rst: the kit-update ECO of r15
- r16-closing-stage-held-route.rst
- r17-tree-stage-free-taps-and-leaf-buffers.rst
- r18-shift-hold-at-global-route.rst
- r19-scan-enable-at-placement.rst
- r20-rtl-52a358a.rst
- r20-eco.rst
- ci-time.rst: where CI's time goes
