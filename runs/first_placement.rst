=========================================
Run record: first placement at full size
=========================================

1. Run
======

``make flow`` on the RTL of commit a201f44: synthesis (83 s), floorplan,
power grid, scan swap and placement with timing repair (62 to 100 s), 8
threads. Timing is at the slow corner with 5% derates, 25 ps of setup
uncertainty, ideal clocks and wires estimated from placement.

2. Figures
==========

The following table gives the figures of the placed design.

===============================  ==============================
figure                           value
===============================  ==============================
core                             344.952 x 275.940 um (1.250:1)
die                              347.652 x 278.100 um
utilization after global place   55.22%
utilization after repair         57.01%
cells after repair               203,304
standard-cell area               28,154 um2
SLVT share of cells              8.9%
scan chains                      15 of 2,366 flops on clk,
                                 1 of 830 on ring_clk
setup WNS / TNS (func)           -70.2 ps / -11.5 ns
===============================  ==============================

3. Worst path
=============

The worst path runs from ``u_front.u_order_table.queue_head[0]`` to
``u_front.u_walker.memory_line[31]``, slack -70.2 ps: the walker selects the
memory address of its next step through about 29 levels of logic. The
ordering loop itself (S4 compare, stall and allocate) is not among the
failing paths. The fix is in the walker's RTL: register the step's address
selection, which the walker's sequential steps allow without a change at the
ports during the sustained workload (cycle-exact restructuring, later
record).

4. Not checked
==============

No clock tree, hold repair, routing or parasitic extraction yet. The early
sign-off run on this placement is recorded with the CI results.
