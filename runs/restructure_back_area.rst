=================================================
Run record: back area restructuring, cycle-exact
=================================================

1. Cause
========

The back (pad queue, hash slots, read path, AXI master) took about 39,000
cells in a module synthesis, against a plan share of about 5,000. The AR
delay queue and the FIFOs held every bit through a hold multiplexer, and the
read buckets were 64 eight-bit counters with a 128-way index multiplexer.

2. Fix
======

Nine restructurings, each kept only if the port trace of the sustained
workload stayed identical to commit a201f44 and every system bench run ended
as before (the port traces of all runs were compared too). Cells are from
module syntheses at low effort without a clock.

=====  ======================================================  ====================  ==========
step   change                                                  cells                 trace
=====  ======================================================  ====================  ==========
1      FIFOs (AR delay, B order, write order) behind a clock   AXI 21,240 to 14,158  identical
       gate per entry
2      read buckets as an issued flag per pad-queue entry,     AXI 14,158 to 9,815   identical
       compared with the staged write's bucket
3      pad-queue bucket store behind a clock gate per entry    pad queue to 7,049    identical
4      AR delay: a 48-cycle wait line and a count of ripe      AXI 9,815 to 9,187    identical
       reads instead of a stamp per entry
5      clock gates on the slot arbiter, read path and AR       about 900 fewer       identical
       registers
6      transport and skid registers hold their data            about 1,100 fewer     identical
       inverted, saving the inverter at each flop's
       inverting output
7      B order holds one bit (walker or data); the write       AXI 8,498 to 7,966    identical
       table index comes from a count
8      R check uses the AR-out flag alone                      pad queue to 6,916    identical
9      R ID and write-buffer index back on the free clock      small                 identical
=====  ======================================================  ====================  ==========

3. Result
=========

``scripts/trace_compare.py a201f44`` reported ``identical, 5818 port changes
over 5818 cycles`` on the combined tree. The unit benches passed (back
44,150 checks, top smoke 1,195) in both simulators.

======================  ========  =======
figure                  before    after
======================  ========  =======
back cells (module)     38,956    23,206
back registers          10,060    8,756
======================  ========  =======

4. Not checked
==============

The old AR delay stamp was 8 bits wide and wrapped for a read held 256
cycles or more, delaying it again; the new queue does not. No system bench
reaches that case, and the unit bench's trace matches the old design with a
16-bit stamp. A low-effort timed synthesis of the back alone went from -44 to
-90 ps worst slack (write-buffer index into the bank select); this is judged
at the next placement.
