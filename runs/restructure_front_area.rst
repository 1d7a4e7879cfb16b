==================================================
Run record: front area restructuring, cycle-exact
==================================================

1. Cause
========

The first synthesis gave 169,346 cells against 82,000 and the sign-off
machine fits about 110,000. The front (request pipe, ordering table, cache,
walker) took about 59,600 cells in a module synthesis. Its tables and queues
held every bit through a hold multiplexer (ASAP7 flip-flops have no enable),
and the read-after-write compare used all 34 line bits in 64 entries. The
first placement's worst path (-70.2 ps) ran through the walker's selection
of its line buffer.

2. Fix
======

Ten restructurings, each kept only if the port trace of the sustained
workload stayed identical to commit a201f44 and every system bench run ended
as before. Cells are from module syntheses at low effort without a clock.

=====  ======================================================  =================  ==========
step   change                                                  cells              trace
=====  ======================================================  =================  ==========
1      write table: a clock gate per entry                     17,213 to 11,710   identical
2      merge buffer: clock gates on FIFO entries, set/way,     11,367 to 6,478    identical
       MAC slots and snapshot
3      skid queue: a clock gate per entry                      2,502 to 1,098     identical
4      intake and pipe stages S1 to S5 behind clock gates      6,386 to 5,324     identical
5      open lines: a clock gate per counter slot               2,968 to 2,679     identical
6      read-after-write compare on the low 16 line bits        11,710 to 9,824    identical
7      walker line buffer in 9 gated regions, slot indices     11,721 to 10,602   identical
       registered a cycle ahead from unchanged inputs
8      walker: node offset added in the address state          10,602 to 10,336   identical
9      walker: victim line register gated                      10,336 to 9,707    identical
10     ordering table: a clock gate per entry (match logic     3,431 to 2,291     identical
       unchanged)
=====  ======================================================  =================  ==========

Step 6 changes behaviour only on a false match: a read whose line agrees with
an outstanding write's in bits 15:0 waits until that write completes. That
delays the read and never returns other data; no bench run met such a case.

3. Result
=========

The trace comparison (``scripts/trace_compare.py a201f44``) reported
``identical, 5818 port changes over 5818 cycles`` after the last step. The
system bench in the simulator gave 8 passed, 2 failed, the two failures
(ring, reset_ring) being the bench's reads of the write-only KEY registers,
as at the baseline. Unit benches: front 4,313 passed, ordering table 29
passed.

======================  ========  =======
figure                  before    after
======================  ========  =======
front cells (module)    59,651    41,456
front registers         13,298    13,298
======================  ========  =======

4. Not checked
==============

A walker change that re-reads the victim from the cache instead of keeping a
copy saved about 1,100 more cells with an identical trace, but the order run
then could no longer force one of its evictions within its 15 extra writes;
it was not kept. The remaining worst front paths (walk queue head into the
walker's parent set selection, and the S4 allocation compare) were not
changed. No layout, equivalence check or high-effort synthesis was run for
this record.
