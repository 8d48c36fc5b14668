r11: the closure flow to global route
=====================================

The committed flow at 0b99cdd ran from the cached synthesis (``make global-route``, then ``make gds``): the frozen
outline, the new grid, port buffers after stitching, cloned lane gates with an SLVT trunk, and global route with its
repair. Detailed routing was still running when this record was written, so nothing here is signed off.

============================================  ==============  ==============
Figure                                        r09             r11
============================================  ==============  ==============
setup WNS after placement (SS)                +122.3 ps (r05) +127.1 ps
ports buffered after stitching                none            33
latest clk arrival, tree stage (SS)           353.9 ps        326.6 ps
mean latest arrival, tree stage (SS)          n/a             278.5 ps
port-register skew, tree stage (SS)           99.0 ps         62.4 ps
hold endpoints before repair                  3,949           3,900
hold buffers                                  9,596           8,668
setup WNS after the tree (SS)                 +120.2 ps       +53.3 ps
hold WNS after the tree (FF)                  +7.6 ps         +9.3 ps
global route overflow                         0               0
setup WNS after global route (SS)             +88.9 ps        +53.0 ps
hold WNS after global route (FF)              +8.3 ps         +10.0 ps
cells after global route                      111,077         107,963
utilization after global route                56.1%           55.7%
global route wire                             1,046,322 um    1,026,037 um
============================================  ==============  ==============

The insertion figures come from ``scripts/insertion_delay.tcl`` on the tree stage with placement parasitics::

  port registers on clk: 1054, latest arrival 257.2 to 319.6 ps, skew 62.4 ps
  PASS: latest insertion on clk 326.6 ps within 350 ps

The tree-stage figure is 6.6 ps over the 320 ps freeze figure, and the port-register skew is 0.1 ps under the 62.5 ps
limit, both on estimates that do not see the trunk's double-width rule. The routed figure with the sign-off extraction
decides both. Setup slack fell from +120 to +53 ps because the earlier gated branches now launch later. The worst path
is a lane 1 merge register to a bank address pin.

Global route usage was 32.9% on M2, 30.2% on M3, 25.0% on M4, 13.7% on M5, 16.4% on M6 and 1.9% on M7. M7's straps
every 10.8 um cost it nothing that routing needed.

Egress placement
----------------

The egress output stage sits at the fragment pins, and only the lane FIFOs sit mid-die (placed flops, median x of a
280.7 um core):

====================================  =====  ==================  ===========
Part of egress                        Flops  x range (um)        Median x
====================================  =====  ==================  ===========
fragment skid buffer                  299    249.6 to 280.3      275.2
packer, low half                      64     263.9 to 278.6      273.4
packer, held entry                    64     205.8 to 277.5      264.2
egress records                        84     159.6 to 173.9      165.8
lane FIFOs, four lanes                2,156  107.6 to 245.1      180.0
====================================  =====  ==================  ===========

Each lane FIFO takes its lane's final pass, so the placer puts them between the lanes they serve. The specification's
floorplan now says so.

Detailed routing
----------------

The first attempt started at 12:02 on 8 threads and was ended by a machine stop after 25 minutes, half-way through its
first pass with 9,775 markers at 33.8 GB.

The second attempt restarted from the same global-route database (its input stamps unchanged) at 14:30, on 8 threads,
through ``make signoff``:

====================================  =============================  ==============================
Step                                  r09                            r11, second attempt
====================================  =============================  ==============================
pin access                            14 min                         15 min
first pass                            35 min, 44,278 markers         84 min, 44,280 markers
first pass peak memory                37.9 GB                        41.6 GB
second pass                           about 40 min, 5,997 markers    2 h 18 min, 6,783 markers
third pass                            about 40 min, 4,132 markers    about 1 h 40 min, 5,090 markers
fourth pass                           104 markers                    about 55 min, 985 markers
fifth pass                            2 markers                      about 22 min, 719 markers
peak memory, second and third passes  n/a                            44.2 GB
====================================  =============================  ==============================

The first pass ran beside a CI trial and a global-placement timing trial (up to 19 threads asked of 15 cores), but the
router still had 7.7 cores of CPU time on average, and its second and third passes, run alone, were slower still. The
markers also fall more slowly than r09's: after five passes 719 are left where r09 had 2. The sixth pass was running at
21:37, 7 hours after the start, so this attempt is not expected to end before the machine's stop. Markers after the first
pass are mostly on M2 (11,019 end-of-line keep-out, 6,879 recheck, 4,074 shorts) and M3, as in r09. The grid is the one
layer change that the router sees: M7 straps every 10.8 um in place of 21.6 um, with their M6 to M7 via arrays, and the
denser M8 and M9 mesh above the routing layers. That the two first passes end at the same count suggests that the
routing problem is r09's, and that each pass costs more work or time; no trial has yet separated the grid, the
double-width trunk nets and the machine.

The repair stage on the routed, extracted database, the final database, the GDS and the sign-off run have not run yet.
Both the repair stage and the ECO now detach every signal net's wires while the netlist changes and give them back to
each net whose pins did not change; on a routed trial design with 31 hold buffers 403 of 436 nets kept their wires.
