r01: first full-size synthesis without ABC
==========================================

The first synthesis of the complete RTL at four lanes used ORFS with ``SYNTH_ARGS = -noabc`` and an empty adder map,
the settings that a larger ASAP7 design had needed to meet 800 MHz. There were no register clock gates, only the four lane
gates of the RTL.

Yosys's statistics::

   165553 3.43E+04 cells
    29180 8.51E+03   DFFHQNx1_ASAP7_75t_L
        4    1.225   ICGx4_ASAP7_75t_L
   Chip area for module '\tsu': 34258.925440

The standard-cell area is 20,661 um2 (macros take the other 13,598 um2). Without ABC every enable becomes an AND-OR
multiplexer in front of its flop, and the 29,180 flops alone come to 2.9 times the cells planned. The netlist lies within
the sign-off ceiling of 150,000 logic cells only narrowly, so it was not kept. The RTL at that point still had 16-entry link
FIFOs (29,180 flops against 24,988 later).

Fix: run r03, with ABC mapping and register-level clock gates.
