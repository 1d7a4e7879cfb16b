=====================================================
Run record: power grid for 2% drop and clock spacing
=====================================================

1. Cause
========

The sign-off IR analysis of run 12 (``runs/first_signoff.rst``) read 12.65%
of drop on VDD and 12.01% on VSS against 2%, at 176 mW. Of that power the
22 SRAMs draw 133 mW, since the analysis adds the specified 2.5 mW to each
SRAM's own Liberty power (about 3.4 mW at the workload). The worst drop was
79.7 mV at the tag SRAMs, and 20 to 30 mV over most of the die.

Static drop was then computed for trial grids with the layout tool's own
analysis (``scripts/grid_trial.tcl``) on run 13's clock-tree database, with
the instance powers of the run 12 sign-off power check and the kit's sheet
resistances. The trial solver is not sign-off's: on run 13's grid it read
115 mV worst and 15.5 mV on average where sign-off read 79.7 and 23.7, so the
trial figures rank grids and do not predict sign-off's. Three causes stood
out:

* The M1 and M2 rails together have 28 ohm/um, and with M5 straps at
  10.8 um a cell could sit 5 um from a strap. A cell's few microamperes then
  drop several millivolts along the rail.
* Each SRAM (5.9 mA for a tag SRAM) reached M7 through two 0.288 um M6
  straps and thin M5 straps at 4.32 um.
* M8 and M9 have 0.4 ohm a square. A bump's 8 mA entered a 1.6 um strap at
  a single point and spread along it. With M8 and M9 set to almost no
  resistance, the worst trial drop of a dense lower grid fell from 10.2 to
  4.2 mV.

2. Trials
=========

The following table gives the worst and average trial drop on VDD for the
grids tried, on run 13's clock-tree database. Widths and pitches are in um,
for each rail. Feeds are one point on the nearest strap for each bump, or a
16 um pad over the straps under it.

=====================================================  =====  =========  =========
grid                                                   feed   worst mV   avg. mV
=====================================================  =====  =========  =========
run 13: M5 0.12/10.8, M6 0.288/10.8, M7 0.544/21.6,    point  115        15.5
M8 and M9 1.6/21.6, SRAM M5 0.12/4.32
M8 and M9 2.0/10.8                                     point  104        7.4
and M7 at 10.8                                         point  108        5.6
and M6 0.576, SRAM M5 at 2.16                          point  40.5       5.3
and M6 at 5.4                                          point  22.1       5.0
and M5 at 5.4                                          point  16.0       4.7
and M8 and M9 at 6.48, SRAM M5 0.312 (chosen)          point  11.4       3.4
the same (chosen)                                      pad    7.7        1.3
chosen, M7 at 5.4                                      pad    6.4        1.1
chosen, M5 at 10.8                                     pad    15.0       1.5
chosen, M6 0.288                                       pad    13.7       1.4
chosen, M6 0.576/10.8, SRAM M6 0.576/4.32              pad    101        1.6
=====================================================  =====  =========  =========

M7 above 0.64 um and M8 or M9 above 2 um break the kit's width rules, and
M8 and M9 straps 1 um wide or more need 1 um between them, which sets the
6.48 um pitch for 2 um straps. SRAM M6 straps over the macros left the
register file at 101 mV (its supply reached the straps through fewer vias),
so M6 stays a uniform core strap. M7 at 5.4 um gained 1.3 mV for another 10%
of the layer and was not taken. The chosen grid on run 14's own clock-tree
database read 7.66 mV on VDD and 7.08 mV on VSS with pads.

3. Run 14: the grid
===================

Run 14 at commit ad36564 has the chosen grid (floorplan document, section 4)
and the feed points of ``scripts/power_sources.py``: 35 bumps a rail on a
50 um pitch, the VSS bumps 25 um above the VDD bumps, each a 16 um pad over
two or three M9 straps. The straps take 22% more of M6 and 10% more of M7
and M5. Global routing converged (14 gcell edges left against 7 in run 13)
and detailed routing ended with 0 markers. Slow setup +22.4 ps, fast hold
+3.2 ps.

The clock tree came out later: latest register 406.0 ps and skew 62.6 ps,
against 381.3 and 47.8 in run 12. At the clock tree stage, on estimated
wires, the mean arrival was 5 ps later than in run 12 (383.1 against
377.7 ps). After routing the mean fell by 19 ps where run 12's fell by 25,
and the gated branch of ``u_back.u_slot_arbiter.staged_data_q`` (512
registers over 155 by 85 um) grew from 401 to 406 ps. Its first buffers
drove 165 um of M6 and M7 with a 65 ps slew, beside the denser M6 straps.

4. Run 15: clock spacing
========================

Four trials from run 14's placement:

==========================================  ============  ========  ===========
trial                                       latest (ps)   skew      setup
==========================================  ============  ========  ===========
double spacing on every clock net           390.7         45.4      +10.3 ps
slew target 20 ps instead of 25             n/a           n/a       -26.3 ps at
                                                                    global route
copies of the gates of banks over 128       405.4 at the  29.5 at   -28.0 ps at
registers, one a part of the bank           clock tree    the tree  global route
gates of the latest 2% of registers         398.7         75.0      +0.9 ps
clocked one level up the tree (44 gates,
with double spacing)
==========================================  ============  ========  ===========

The first is run 15 (commit 37ee546), which also moves the layout tool's own
commands behind ``tools/hooks.tcl`` and gave the same figures as the trial.

::

    CLOCK clk      insertion   390.7 ps, limit 380.0 ps: FAIL (latest u_back.u_slot_arbiter.staged_data_q[99]$_DFF_P_)
    CLOCK clk      skew         45.4 ps, limit  60.0 ps: pass (earliest u_config.cfg_hpow[399]$_DFFE_PP_)
    CLOCK clk      port         14.5 ps, limit  30.0 ps: pass (2292 port registers, worst u_back.u_read_path.response_data_q[211]$_DFF_P_)
    FINISH cells 174573, cell area 26932.2 um2, SLVT 8.5%
    FINISH slow setup wns 10.3 tns 0.0, hold wns 19.8 tns 0.0
    FINISH fast setup wns 187.0 tns 0.0, hold wns 1.6 tns 0.0

The following table compares runs 13, 14 and 15.

========================  ==========  ==========  ==========
figure                    run 13      run 14      run 15
========================  ==========  ==========  ==========
slow setup (ps)           +14.8       +22.4       +10.3
fast hold (ps)            +7.3        +3.2        +1.6
cells                     185,957     184,934     174,573
SLVT share                8.3%        8.4%        8.5%
router markers            0           0           0
clk latest register (ps)  381.3       406.0       390.7
clk skew (ps)             47.8        62.6        45.4
========================  ==========  ==========  ==========

5. Sign-off IR check
====================

``signoff run --only ir`` on run 14 (commit ad36564, which brings the power
check with it) took 27 minutes with 4 cores:

::

    Worstcase IR drop: 8.05e-03 V      (VDD)
    Percentage drop  : 1.28 %
    Worstcase IR drop: 7.16e-03 V      (VSS)
    Percentage drop  : 1.14 %
    note: static, with ideal supplies: VDD at the 375 points of power.sources; VSS at the 375 points of power.sources

Both rails pass the 2% limit, so the two pending rows of IR drop are removed;
the run failed only on those rows (``nothing fails under the pending row``).
Run 15 has the same grid and feed points.

6. Open
=======

The latest register stays 10.7 ps over the 380 ps target. Moving the late
gates up the tree loaded the upper nets and made other branches later, and
copying gates added sinks that the tree builder balanced later still. The
target is listed in ``signoff/pending`` with run 15's figure.
