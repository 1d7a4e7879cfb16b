===========================================
Run record: first synthesis at full size
===========================================

1. Run
======

Flat synthesis of ``pampas_mie`` at commit a201f44 with ``make synth``
(slow-corner Liberty, LVT, RVT and SLVT, every register kept in its own
polarity), and separate syntheses of the larger units at low effort to count
cells by unit. ``MAC_LANES`` is 4.

2. Cells by unit
================

The following table gives the cells of each unit and the plan's estimate.

=====================  ===========  ==========  ================
unit                   cells        registers   plan's estimate
=====================  ===========  ==========  ================
pad cipher             47,973       11,536      27,000
hash lanes (4)         26,297       1,030       28,500
front (pipe, table,    55,583       11,932      12,000
cache, walker)
back (pad queue,       39,007       10,054      5,000
AXI, read path)
ring node and config   about 3,300  1,584       3,500
whole design (flat)    169,346      36,321      82,000
=====================  ===========  ==========  ================

Within the front, the outstanding-write table took 17,363 cells, the walker
11,159 and the merge buffer 9,005. Within the back, the AXI master took
21,267 (the AR delay queue and the read buckets) and the pad queue 8,305.

3. Decision
===========

With 8 lanes the hash would add about 22,000 cells (48,297 for 8 lanes
against 26,297 for 4, from the unit syntheses). Both counts lie far above
82,000; 4 lanes lie nearer, so ``MAC_LANES`` stays 4 and the line-rate
target is 500 lines per 1000 cycles.

The count is twice the estimate. The cipher is 21,000 over because every
stage carries the 79-bit side data beside the block and keeps both key
halves (about 11,200 registers), and keeping register polarity adds about
6,000 inverters. The control logic is 5 times over its share. Its tables
hold a hold multiplexer on every bit and compare full line addresses, so it
is being restructured, cycle-exact, for area (later records).

4. Not checked
==============

The unit counts come from low-effort runs without a clock; the flat run used
the functional constraints. No netlist was simulated at this point.
