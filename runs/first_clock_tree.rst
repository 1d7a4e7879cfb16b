===========================================
Run record: first clock tree and routing
===========================================

1. Runs
=======

The clock tree, routing and finishing stages were brought up on the
placement of commit e52266d (164,091 cells after placement, setup WNS
-10.5 ps there). Each stage was run on its own from the checkpoint before
it, with 8 threads. Timing is at SS for setup and at FF for hold, both
corners loaded in one session, with the SRAMs' single view in both.

2. Clock tree
=============

2.1 Gated branches
------------------

The first tree was built with ``clock_tree_synthesis -clk_nets`` on the
trunk's tap and on the 61 gated nets behind the clock gates. The builder
balanced each listed net on its own, so every register behind a gate was
late by the gate and the whole tree below it:

::

    network latency  220.69  u_back.u_axi_master.u_delay_queue.storage[10][34]/CLK
    network latency  718.95  u_pad_cipher.round[13].key_register.key_c_q[17]/CLK
    skew             498.26

A tree built from the clock port without the list balanced the gated
branches (skew 22 ps) but buffered the trunk again, and its latency came
to 420 to 530 ps. The tree is now built from the tap with the trunk's nets
skipped (``set_cts_config -skip_nets``), which keeps the trunk as drawn
and still balances the gated branches. The clock gates are sized up to
ICGx4, which shortened the gated branches by about 15 ps.

2.2 SRAM clock pins
-------------------

The SRAM clock pins are taken off before the tree and hung on it after.
Joining each SRAM to the leaf net of its nearest register first left the
west SRAMs 40 to 90 um from that leaf, and they arrived up to 125 ps late
(hold at ``u_write_buffer.u_bank0_low.u_macro/wd_in[101]`` was -149 ps).
Each SRAM now gets a leaf buffer of its own beside its clock pin, driven
from the net above that leaf, whose driver is sized up, and
``repair_clock_tree`` evens the tree out after.

2.3 Hold
--------

Hold at FF needed about 15,300 buffers with the platform's buffers alone
(3,942 of the failing ends are scan inputs, 502 SRAM inputs). With the HB
delay cells freed for hold repair alone it took 8,500 cells, 5,275 of them
HB1.

2.4 Figures at the tree
-----------------------

The following table gives the clock check (``scripts/check_clock.tcl``,
midway between early and late arrival, wires estimated from the placement)
before and after these changes.

========================  ==============  ==============  ==========
figure                    first tree      final tree      limit
========================  ==============  ==============  ==========
clk latest register       719 ps          404 to 425 ps   380 ps
clk skew                  498 ps          37 to 42 ps     60 ps
clk port registers        49 ps           18 to 19 ps     30 ps
ring_clk skew             98 ps           3 to 4 ps       60 ps
hold cells at FF          41,047          7,950 to 8,500  none
setup WNS after repair    -1,049 ps       +0.9 to -12.6   0
========================  ==============  ==============  ==========

The insertion delay misses its limit on estimated wires. The trunk reaches
the tap after about 140 ps, since the estimates price its wires at the
layer's least width, and the tree below the tap takes 230 to 260 ps.

3. Routing
==========

3.1 SRAM pins off the tracks
----------------------------

The detailed router found no access to any pin of 19 of the 22 SRAMs
(DRT-0073, 6,213 pins). The SRAM pins lie on M4, whose tracks run at
``y = 0.012 + 0.048 k`` um, and the floorplan snaps the SRAMs to the
0.27 um rows only. Every SRAM's pins are on the track grid when its
origin is a multiple of 0.048 um, and with the rows that gives a grid of
2.16 um. A copy of the floorplan with the SRAMs snapped down to 2.16 um
(up at the core's lower edge) was used for the runs from here on, after
which every pin was reached. The floorplan script itself needs that
change.

3.2 Congestion and setup on global routes
-----------------------------------------

Global routing leaves no edge short of tracks, but crowds the channel in
front of the east SRAM columns (x = 220 to 260 um), where every SRAM pin
is entered on M4 and the hold cells of the SRAM inputs stand. The
congestion report has 49 horizontal and 39 vertical entries there, of 137.
Long nets bent around it and put setup far behind the placement's
estimate:

::

    ROUTE global   slow setup wns -406.9 tns -288608.0
    ROUTE repair 1 slow setup wns -128.0 tns -130818.7
    ROUTE repair 2 slow setup wns -135.2 tns -156605.7

The worst paths end at the cache SRAMs' write data
(``u_meta_cache.g_bank[0].g_part[2].u_data.u_macro/wd_in[116]``, through
an INVx1 on 41 fF) and cross from ``u_front`` to ``u_back``. On the
placement with the SRAMs on the tracks the first global route read -634 ps
and the repair -286 ps, and a second incremental route overflowed
(GRT-0232, 17.5% of the die above what detailed routing can fill). The
stage stops at this point (setup allowance 17 ps), so the detailed route
was run only as a trial (``ROUTE_TRIAL=1``) to bring up the later stages.

4. Trial route and finish
=========================

The trial took the placement of the copied floorplan through the tree,
one round of repair on global routes, a detailed route bounded to 900 s,
fill, extraction, the GDS merge, the clock check and the equivalence
check. Detailed routing went from 64,584 violations to 1,752 in its time.
The router's check after fill finds 1,630, of which 1,565 lie at x = 200
to 280 um and 1,620 at y = 40 to 160 um, the channel in front of the
cache SRAMs.

The following table gives the figures of the trial at its stages.

==============================  =================  =================
figure                          clock tree         trial, final
==============================  =================  =================
cells (no fill or taps)         176,906            178,690
standard-cell area              26,315 um2         26,917 um2
SLVT share of cells             10.5%              12.7%
setup WNS / TNS at SS           -12.6 / -76 ps     -240.8 / -270,026 ps
hold WNS / TNS at FF            +4.0 / 0 ps        -51.5 / -2,127 ps
clk arrivals at SS              383 to 425 ps      354 to 516 ps
                                (estimated)        (extracted; 98% in
                                                   360 to 441)
clk skew / port registers       41.7 / 19.2 ps     162.0 / 71.9 ps
ring_clk skew                   3.4 ps             3.4 ps
router violations               n/a                1,630
wiring faults                   n/a                123
equivalence with the RTL        n/a                equivalent (exit 0)
==============================  =================  =================

The final netlist of the trial was proved equal to the RTL of commit
e52266d, from which it was synthesized, with the scan outputs taken off
both, ``scan_en`` held low and ``control_rule: off``. The GDS merge wrote
303 cells with no error, the five SRAM masters left empty. The trial's
shorts and detours in the crowded channel make its clock and timing
figures worthless for sign-off, and the extraction ran with
``-allow_connection_faults``.

5. Make run on commit 7cf1c18
=============================

``make route`` on the RTL of commit 7cf1c18, with the floorplan script as
committed, took synthesis 44 s, placement 50 s and the clock tree 90 s.
The tree met setup within 3.6 ps and hold at FF, with 181,121 cells, and
the clock check on estimated wires read 367 to 400 ps (skew 33.5 ps, port
registers 17.8 ps). The route stage stopped as it must:

::

    ROUTE global   slow setup wns -438.8 tns -208180.4, hold wns -32.8 tns -80.3
    ROUTE repair 1 slow setup wns -227.6 tns -5214.6, hold wns 3.5 tns 0.0
    ROUTE repair 2 slow setup wns -180.3 tns -22062.7, hold wns 4.1 tns 0.0
    ROUTE repair 3 slow setup wns -180.1 tns -69929.5, hold wns 4.1 tns 0.0
    Error: route.tcl, 71 setup misses by 180.1 ps on global routes, more than 17.0 ps: no detailed route

The worst path ends at ``u_axi_master.u_write_skid.head_data_n_q[274]``
through two INVx1 on 30 fF of wire (485 ps of slew). Each round's
incremental route bends some repaired nets around the crowded channel
again, so the rounds stop gaining. Room in front of the east SRAM columns
(wider channels, or the SRAM pins facing a wider channel) is the fix that
these runs point to, rather than more repair.

6. Not checked
==============

Sign-off was not run, and no run met setup after global routing. The
floorplan change of 3.1 was tried in a copy only. SPEF is written for
both corners from the platform's single set of extraction rules, so the
two files are the same.
