r08: scan chains ordered by clock net, previous tree stage, global route
=========================================================================

The committed flow was run from synthesis into ``build/tsu`` (``make place``, then ``make cts global-route``). Placement
now stitches the scan chains, so the shift paths from each flop's QN to the next flop's SI are timed for hold. With the
clock-tree stage of r07, the first attempt stopped in hold repair::

  [INFO RSZ-0046] Found 20119 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 21581 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints were SI pins. Chains were ordered by place alone, so neighbouring flops of a chain often hung on
different clock gates, whose arrivals differ by up to 285 ps in that tree. ``flow/scan_stitch.tcl`` now keeps the flops of
each clock net together along the chain, in the order of the chain's U, with the nets following each other by the mean
position of their flops. The chains keep their lengths (1,660 or 1,661 flops on ``clk``, 82 on ``pclk``).

===============================  ====================  ====================
Figure                           place order           ordered by clock net
===============================  ====================  ====================
hold endpoints after the tree    20,119                6,406
hold WNS after the tree (FF)     -190.4 ps             -127.2 ps
hold buffers                     21,581, then stopped  17,872
hold WNS after repair (FF)       -171.3 ps             +7.9 ps
setup WNS after repair (SS)      n/a                   +64.9 ps
===============================  ====================  ====================

Global route of the repaired database had no overflow on any layer (21.3% of the resources used, 1,065,787 um of wire).
After repair on routed parasitics, setup WNS is +42.4 ps at SS and hold WNS +5.7 ps at FF, with 120,792 cells at 57.4%
utilization. Most of the 17,872 hold buffers still come from the spread between gated and free registers, which r09
removes with the placed trunk. This database was routed in detail as a trial only; r09 is the run that goes on.
