r03: synthesis with ABC and register clock gates
================================================

``flow/synth.tcl`` replaces the platform's synthesis script. It maps with ABC at the 1,250 ps period and runs Yosys's
``clockgate`` on single-bit flops after flattening, so every enable that serves at least 8 flops gets an ``ICGx4_ASAP7_75t_L``.
The RTL now has 8-entry link FIFOs and the fixed final-pass schedule.

Yosys's statistics::

    98350 2.71E+04 cells
    24988 7.29E+03   DFFHQNx1_ASAP7_75t_L
      273   83.587   ICGx4_ASAP7_75t_L
   Chip area for module '\tsu': 27082.416160

Synthesis puts 156 of the 273 gates behind a lane gate, which would give those registers two gates in series. The netlist
step ``flow/clock_gates.tcl`` moves them onto ``clk`` with the lane enable ANDed into their own, and ties every gate's test
pin to ``scan_en``::

  clock gates: 273 test pins on scan_en, 156 re-rooted from a lane gate onto clk

=============================  ========  ========
Figure                         r01       r03
=============================  ========  ========
cells                          165,553   98,350
logic cells, buffers and ties  n/a       90,443
flops                          29,180    24,988
register clock gates           0         273
standard-cell area (um2)       20,661    13,484
=============================  ========  ========

The logic count sets the lane count by the specification's rule, and stays at four lanes (see the specification, Units).

``signoff run signoff/tsu.toml --only gatesim`` on this netlist (register gates still in series, as synthesis leaves them)
passed all 12 bench runs from three random starts and from all ones; its final-netlist half could not run, since no routed
database exists yet.
