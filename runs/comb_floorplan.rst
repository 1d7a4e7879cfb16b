===========================================
Run record: comb floorplan and first route
===========================================

1. Cause
========

The routes of run 8 crowded the channels in front of the three full-height
east SRAM columns, and setup on global routes stayed 180 ps short after three
rounds of repair (``runs/first_clock_tree.rst``). Those columns stood between
the center and the AXI edge band. Over a macro only M6 runs horizontally for
signals, so the 1,266 AXI nets and the pins of the second and third columns
all crossed the first column on M6.

2. Fix
======

The east macros now form a comb (floorplan document, section 2): short
columns in two rows along the north and south edges, with the band between
the rows free from the center to the east edge. The change is in
``flow/floorplan.tcl`` and the setting ``east_tooth_height`` (100 um).

The first route of the comb (the same script without the track rule) ended
with 503 router markers, 412 of them at the register file's pin edge
(x = 140.7 to 141.1 um):

::

    Violations left: 154 Metal Spacing on M4, 78 Short on M4, 71 Short on M6, ...
      26 at ( 140.72 123.89 ) - ( 141.10 125.28 ): pins or wires hemmed in by obstructions or supply wires

The register file's origin lay on an M5 track, so a track crossed every pin,
and the router landed a via on the pin whose M4 enclosure reached past the
pin's end towards the macro's supply rails. The cache macros, whose pins lie
between two M5 tracks, had almost no markers. A routing blockage over the gap
between the register file's pins and its M4 obstruction was tried first and
made it worse (1,377 markers, 62 wiring faults: the blockage took the tracks).
The floorplan now moves each macro west by whole sites until no M5 track
crosses its pins.

3. Result
=========

Run 10 at commit 6c123a5, ``make layout`` with 8 threads: synthesis 53 s,
placement 45 s, clock tree 55 s, route 114 s, finish 24 s, GDS 29 s.

::

    ROUTE global   slow setup wns -79.3 tns -1437.0, hold wns -14.7 tns -82.4
    ROUTE repair 1 slow setup wns 11.2 tns 0.0, hold wns 21.0 tns 0.0
    ROUTE repair 1 fast setup wns 177.1 tns 0.0, hold wns 5.2 tns 0.0
    [INFO DRT-0199]   Number of violations = 0.
    ROUTE wiring faults 0

The following table compares run 8, the last route of the column floorplan,
with run 10.

==============================  =================  =================
figure                          run 8              run 10
==============================  =================  =================
setup WNS at placement          not recorded       +0.2 ps
setup WNS after the tree        -3.6 ps            +22.6 ps
setup WNS on global routes      -438.8 ps          -79.3 ps
setup WNS after repair          -180.1 ps          +11.2 ps
router markers                  not routed         0
setup / hold, extracted         n/a                +26.3 / +2.9 ps
cells (no fill or taps)         181,121            172,458
standard-cell area              26,488 um2         26,430 um2
SLVT share of cells             n/a                5.9%
clk latest register             400 ps (est.)      384.3 ps
clk skew                        33.5 ps (est.)     57.8 ps
==============================  =================  =================

The extracted figures come from the finishing stage, with both corners in one
session and the SPEF read once for each. The clock figures are at SS.

4. Not checked
==============

The insertion delay misses 380 ps by 4.3 ps. A sign-off timing run on this
layout found the scan-enable net over its slew limit, which led to the changes
of ``runs/signoff_layout.rst``.
