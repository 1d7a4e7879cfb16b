=================================
Run record: first full sign-off
=================================

1. Runs
=======

``signoff run signoff/pampas_mie.toml -j 3`` ran in full on run 12, in a
clean checkout of commit a4c859d with the layout files of ``make layout`` at
that commit (final DEF and GDS, synthesized netlist). It took about 2.5 hours
and both modes at the SS, TT and FF corners. An earlier full run on run 11
(commit 0499bab) was stopped after its first results, which found the
constant ports and the crossings unlisted (fixed in commits 64b1fba and
95fd4dc).

A second, partial run (``--only bench,coverage,mutants,gatesim``) checked the
bench of commit 05c32d4, whose ring tasks drive their inputs 1 ns after the
clock edge (section 3.1).

2. Results
==========

The following table gives each check of the full run.

==========  =======  ==============  ==============================================
check       result   items           note
==========  =======  ==============  ==============================================
lock        PASS     2 of 2
size        PASS     2 of 2
structure   PASS     7 of 7          135 constant outputs and 6 unread inputs
                                     listed
design      PASS     14 of 14
equiv       PASS     6 of 6          scan_en held at 0, scan outputs not compared
lvs         PASS     7 of 7          SRAMs taken as their LEF pins; no device
                                     extraction on ASAP7
placement   PASS     4 of 4
rtl         PASS     7 of 7          5 of 113,307 points on random cycles only
grid        PASS     7 of 7
coverage    PASS     3 of 3
bench       PASS     14 of 14
crossings   PASS     7 of 7          mode func searched
gatesim     FAIL     19 of 20        section 3.1
power       PASS     4 of 4          176 mW; SRAM power from power.macro_mw
ir          FAIL     0 of 2          section 3.2
drc         PASS     3 of 3
mutants     PASS     2 of 2          7 survivors, all in the verification plan
electrical  PASS     13 of 13
parasitics  PASS     3 of 3
slack       FAIL     34 of 36        section 3.3
corners     PASS     11 of 11
antenna     N/A                      the kit has no antenna rules
frozen      N/A                      nothing frozen yet
rebuilt     N/A                      no rebuilt view
==========  =======  ==============  ==============================================

The checks of the timing group that come after ``corners`` (clocks, SDC,
constraints and exceptions) had not reported when this record was written;
their audit of mode func at SS had run for over 30 minutes. The partial run
on commit 05c32d4 gave:

::

    PASS  coverage     3 of 3 items passed, 738 s
    PASS  bench        14 of 14 items passed, 739 s
    PASS  gatesim      20 of 20 items passed, 1996 s
    PASS  mutants      2 of 2 items passed, 3025 s

The mutant check there caught 26 of 30 over all modules and 14 of 20 in the
control logic, against 28 and 15 in the full run; the verification plan,
section 6, names the three mutants that survive again.

3. Misses
=========

3.1 Gate simulation of the ring reset run
-----------------------------------------

::

    FAIL  gatesim      19 of 20 items passed, 2680 s
            fail final/test=reset_ring: fails from seed1, seed2, seed3, ones: BENCH FAIL,
            after: ERROR ring cycle 7938: unexpected frame out 232100000003

The synthesized netlist passed every run, and the final netlist failed only
``reset_ring``. The same flattened files that the check builds passed that
run in the four-state simulator, and so did the final netlist with the kit's
cell models (``make gatesim-final``). A monitor bound into both simulations
of the flattened netlist showed the cause: the bench's ring tasks drove
``ring_rst_n`` with a non-blocking assignment right after the ``ring_clk``
edge, and in the check's simulation the reset synchronizer's first stage took
the new value at that same edge.

::

    four-state  42.068 ... rst2 0 ... rst_n 1     52.068 ... rst2 1 ... rst_n 1
    sign-off    42.068 ... rst2 0 ... rst_n 1     47.068 ... rst2 1 ... rst_n 1

The release was seen one ring cycle early, and the run's exact edge counts
after a ring reset then failed. The flattened netlist clocks its registers
from a copy of ``ring_clk``, which the synthesized netlist does not need,
having no clock tree. The ring tasks now change their inputs 1 ns after the
edge (commit 05c32d4); the partial run's result is in section 2.

3.2 Static IR drop
------------------

::

    FAIL  ir           0 of 2 items passed, 6282 s
            fail drop/VDD: 12.654 % (at most 2), 79.7 mV at u_front.u_meta_cache.g_tag[0].u_tag.u_macro (175.382, 259.2)
            fail drop/VSS: 12.008 % (at most 2), 75.7 mV at u_back.u_pad_queue.u_pads.u_macro (144.85, 135.36)

The analysis drew 176 mW at SS (1.9 W/mm2 over the die) from 35 feed points
per rail on the M9 straps. The drop is not only local: the average over all
pins is 23.7 mV (3.8%), and 10% of the VDD pins lie more than 5.4% down. The
worst pins are the tag SRAMs in the northwest of the comb, above the last row
of feed points (y = 225 um), and the register file in the middle. Each feed
point is a single point on a 1.6 um M9 strap (0.4 ohm a square in the
analysis), so the current of about 8 mA a point spreads along thin straps,
and the lower straps (M5 and M6, 10.8 um apart) add their own share. The grid
needs wider M8 and M9 straps and a denser mesh below them; the fix is a
layout change and has not been made.

3.3 Hold at FF
--------------

::

    FAIL  slack        34 of 36 items passed, 8172 s
            fail hold/func/FF: -0.005195 ns (at least 0), w_req_data[352] to
            u_front.u_intake.s1_data[352]$_DFF_P_/D; 16 of 76237 endpoints miss, by 0.0458 ns in all
            fail hold/shift/FF: the same ends

Setup met at every corner (worst +25.6 ps, at SS in mode func). The flow's own
extraction read +2.6 ps of hold at FF, because it loads both corners in one
session; a session with the fast corner alone, on the sign-off command's
parasitics, read -7.4 ps on the same ends. The ECO stage now counts the
minimum delay of the ``w_`` and ``m_axi_`` inputs 10 ps earlier and mends the
ends that miss (commit 5cfa322, run 13: 23 hold buffers, 46 nets routed again,
no router marker). A fast-corner session of its own on run 13 reads +1.8 ps
worst hold, and +2.2 ps on the ``w_req_data`` ends. A sign-off timing run on
run 13 (``--only timing``) had timed mode func at every corner when this
record was written: setup +25.6 ps at SS, hold +2.4 ps at FF (at
``m_axi_bresp[0]``; the ``w_req_data`` ends +2.5 ps), and no slew,
capacitance or fanout violation. Mode shift had not reported.

4. Not checked
==============

The SRAMs have typical views and no layout, so their timing, power and IR
figures are estimates, and LVS takes them as their LEF pins. The rtl check
proved 113,302 of 113,307 compare points; five product registers of the hash
lanes rest on 20,000 random cycles. The crossing check searched mode func
only. The activity for power comes from a run without cell delays.
