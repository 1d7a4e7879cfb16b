==============================================
Run record: pad-queue allocation and line rate
==============================================

1. Cause
========

The sign-off bench's workload run gave 480 lines per 1000 cycles (0.96 of
the goal's 500, against a bound of 0.98); the read pass alone ran at 441 in
the simulator. A probe of the ports and of S5 over the read pass showed
``w_req_ready`` high in 512 of 1,076 cycles, and S5 stalled on
``pq_alloc_ok`` low while most pad-queue entries were free. The pad queue
allocated strictly in circular order, so one read whose data the memory
returned late (the memory model reorders) held back every allocation behind
it.

2. Fix
======

Each request at S5 now takes the lowest free entry, found from the entry
states of the previous cycle through a two-level priority encoder (8 groups
of 16) and registered. This changes the port trace; it is a fix of
throughput, not a restructuring. The unit bench of the back kept the
expected pad of a write by its pad-queue entry, which is now reused as soon
as the write is staged (seen 450 cycles before its hash during a read
stream), so it now keeps it by the write's table entry.

3. Result
=========

============================  ========  ========
figure (simulator, workload)  before    after
============================  ========  ========
write pass, lines per kcycle  500.0     500.0
read pass, lines per kcycle   441.4     500.0
lines_per_kcycle figure       441       500
read_verify_cycles            7         7
============================  ========  ========

All ten system bench runs pass in the simulator; the back's unit bench gives
44,350 passed, 0 failed, and the top smoke test 1,195 passed.

4. Not checked
==============

Timing of the new encoder is judged at the next placement.

5. Follow-up: the encoder off the allocate path
===============================================

Placement of run 4 (commit e2b4252) put the new encoder on the
worst path: from ``u_front.u_request_pipe.s5_number[2]`` through S5's
allocate decision and the whole search into
``u_back.u_pad_queue.alloc_pointer_q[0]``, slack -22.0 ps (WNS -27.9 ps,
TNS -133 ps). The search now runs twice ahead of the decision, once as if
this cycle's entry were taken and once as if not (``mie_first_free``), and the
decision only selects between the two results. The function is the same:
``scripts/trace_compare.py HEAD`` reported identical, 5716 port changes
over 5716 cycles; all ten bench runs and the back's unit bench pass.

6. Follow-up: SRAM grid and the free decode
===========================================

With the SRAM origins snapped to the 2.16 um grid that both the rows and the
M4 tracks allow (floorplan fix from the detailed-route trial in
``runs/first_clock_tree.rst``), placement at 8 threads gave WNS -51.0 ps: the
worst path ran from the write-order FIFO's read pointer through the freed
entry's decode into the next-free search (-21.8 ps). An entry freed in a
cycle is now offered one cycle later, so the search starts from registered
state. This changes which free entry a read takes, and so the port trace
(AR IDs); all ten bench runs pass and the line rate stays at 500.

======================  =========  =========
figure                  run 5      run 9
======================  =========  =========
cells after synthesis   141,690    137,697
setup WNS / TNS (ps)    -33.4 /    -7.3 /
                        -127.7     -37.6
utilization (global)    55.20%     55.21%
======================  =========  =========

Run 9's worst path runs from the ``w_req_valid`` port into the intake's
``w_req_ready`` register (-6.6 ps in the repair log).
