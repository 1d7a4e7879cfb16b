=====================================================
PAMPAS-MIE layout of the mended RTL
=====================================================

Three defects of the RTL of release 1.0 were mended in both revisions: the
walker's direct update gained its first pass (specification, section 8.4),
the read buckets became line bits 11:0, so that mixed sequential streams no
longer wait on false matches (section 9.4), and eight MAC lanes take one
line per cycle. The last change sits behind generate conditions on
``MAC_LANES``, and the synthesized netlist at four lanes, the laid-out
configuration, is byte-identical with and without it. The buckets add 12
flops to each of the 128 pad-queue entries in place of 6, and the walker one
flop. This record covers the layout runs of that RTL, 18 to 20, and the ECO
revision on run 20, stage E5.

1. Synthesis and placement
==========================

Run 18 (commit 848db71, buckets only) synthesized 139,510 cells, of which
1,546 full adders, against 805 in run 16. Synthesis built the hash lanes'
product trees from their sum outputs, three-input XORs of 106 to 128 ps,
and placement ended at -43.8 ps on lane 1's ``word_q[33]`` to
``product_q[77]``, a path of three such cells in a row. The route stage
refused detailed routing at -49.0 ps after three rounds of repair on the
global routes.

Run 19 (commit 2f206a0) leaves the full adder out of synthesis. Placement
then ended at -14.6 ps on a pad cipher round, and the hash lanes met timing.

=====  ==========  ===========  ==========  ================  ============
run    commit      synthesis    placement   global route      final setup
                   cells        WNS         WNS after repair  / hold
=====  ==========  ===========  ==========  ================  ============
16     327ec0d     138,580      +14.3       +0.1              +10.3 / +1.6
18     848db71     139,510      -43.8       -49.0, stopped    n/a
19     2f206a0     140,963      -14.6       +7.2              +4.8 / +5.0
20     4cff737     140,963      -14.6       +7.2              +21.9 / +5.0
=====  ==========  ===========  ==========  ================  ============

Slacks are in ps at SS (setup) and FF (hold) on the flow's extraction.

2. Slew after the hold repair
=============================

Run 19 met timing but broke the slew limit at the inputs of five hold
buffers, on long nets to the SRAMs' data pins that the hold repair had
split: 440.8 ps against 320 ps at ``hold44682/A`` on the flow's extraction.
The route stage repairs slew on the global routes only. The sign-off
command's slack check of run 19 (``--only slack,electrical,parasitics,corners``)
confirmed the misses and read the timing better than the flow:

::

    fail slew/func/FF: 2 pins over; worst hold28291/A 0.3691 ns (at most 0.32), hold44682/A 0.3685 ns (at most 0.32)
    fail slew/shift/SS: 3 pins over; worst hold44682/A 0.4222 ns (at most 0.32), hold28291/A 0.4086 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 4932 s
    figures: period_ns=0.833 setup_slack_ns=0.020466 hold_slack_ns=0.004574

Run 20 repairs slew and load again after the hold buffers in the last
stage, on extracted wires, and keeps 20 ps of setup in hand there
(``eco_setup_margin``).

3. ECO revision, stage E5
=========================

The netlist patch (``scripts/eco_netlist.py``) and the ECO layout stage
(``flow/eco_function.tcl``) ran unchanged on the new database at first. The
patch found the own-entry decode of all 16 entries and added 50 flops, as on
run 16, but the routed ECO missed setup at the write table's clock gates by
8.9 to 12.5 ps, on paths from the request pipe's slot number through the
kill terms into the ordering table's match. The clock gates take their clock
about 150 ps before the slot number's register, so these paths are the
tightest of the fan-out. The locked repair then added 136 to 245 buffers.
The following table gives the trials, each an ECO on a base laid out from
the same RTL.

==================================================  ========  =====  =========
base                                                ECO miss  added  repair
==================================================  ========  =====  =========
run 19                                              -12.1     405    buffers
last repair with 20 ps in hand                      -11.9     363    buffers
and 35 ps more at the write table's clock gates     -12.5     305    buffers
and 35 ps more at every end of the match's fan-out  -8.9      342    buffers
the same                                            -8.9      170    no buffer
==================================================  ========  =====  =========

Margins kept in the base did not help, since the path starts at the slot
number, which the base rule does not compare, and so no base path covers
it. Sizes and threshold swaps that keep each cell's footprint mend it
instead: on the last base above, ``repair_timing -sequence size,vt_swap
-match_cell_footprint`` took the miss of 8.9 ps to +13.6 ps by moving one
AND5 of entry 14's match term to SLVT and the slot number's bit 2 register
from SDFHx1 to SDFHx2, with no cell added or moved. The ECO stage now runs
that repair first. On run 20 it resized the slot number's bit 2 register
alone, which took the miss of 11.9 ps to +1.2 ps, and shifted it one site.

The netlist update proves every net of a clock equal, and on run 20 it hung
the core's copy of ``base_rule`` on a net that feeds the ordering table's
clock gates. That register was then clocked at 323.4 ps, 23 ps before the
earliest register, and the ECO's clock check read 62.4 ps of skew against
60 ps. The stage now puts each new flop back on the leaf that the patch
names, that of its neighbour. The following table gives stage E5 on run 20,
commit b55cffb.

==========================  ================================================
figure                      stage E5
==========================  ================================================
cells added                 169 (50 flops)
cells moved                 1 (``s4_number[2]``, SDFHx1 to SDFHx2, one site)
cells resized in place      5
cells removed               23
setup at SS                 +1.7 ps
hold at FF                  +0.4 ps
clock check                 insertion 385.8 ps (miss), skew 39.2 ps, port
                            registers 18.6 ps
routed-layout check         14 of 14 (``make eco-route-check``)
==========================  ================================================

The hold slack is thin: on run 16 the sign-off command read hold 0.3 ps
lower than the flow's extraction.

4. Sign-off groups
==================

The sign-off command ran on run 20 with ``--only`` and every group but the
SDC audits, the function checks (run at commit 7dbd701) and the record
check, at commit b55cffb. It reported these lines before this record was
written:

::

    PASS  gatesim      20 of 20 items passed, 1794 s
    PASS  lvs          7 of 7 items passed, 2250 s
    PASS  drc          3 of 3 items passed, 3079 s
    PASS  grid         7 of 7 items passed, 4511 s
    PASS  power        4 of 4 items passed, 5400 s
    PASS  crossings    7 of 7 items passed, 6296 s
    PASS  electrical   13 of 13 items passed, 7069 s
    PASS  slack        36 of 36 items passed, 7081 s
    PASS  corners      11 of 11 items passed, 7081 s
    PASS  ir           2 of 2 items passed, 7690 s
    PASS  macros       23 of 23 items passed, 8172 s

Size, structure, equiv, placement, rtl and parasitics passed as well. Its
timing reports read setup +30.5 ps at SS and hold +4.6 ps at FF, in both
modes, and its IR check 1.26% of drop on VDD and 1.16% on VSS. The routing
check had not ended, and the SDC audits (sdc, clocks, constrained,
exceptions) were not run.

On stage E5 the frozen check passed (7 of 7). Its slack, electrical,
parasitics and corners checks were still running; the timing reports of
mode func read setup +11.3 ps at SS and hold +0.2 ps at FF. Nothing else of
the sign-off command has run on E5.
