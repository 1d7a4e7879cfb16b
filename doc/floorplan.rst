=========================================
PAMPAS-MIE floorplan and clocking
=========================================

1. Outline
==========

The block is a rectangle 1.25 times as wide as it is high. Its core was sized
so that standard cells, taps and macros fill 56% of it after global placement
with scan flops: standard-cell area after synthesis, plus the area that the
scan swap adds, plus taps (1% of the cells), plus the 22 macros
(26,112 um2), plus half of the area that timing repair was expected to add
(7% of the cells), divided by 0.56. The core was then snapped to whole rows
(0.27 um) and sites (0.054 um) at the same ratio, and the die keeps a margin
of four rows above and below the core and 1.35 um at either side.

The following table gives that derivation from the netlist of runs 10 to 13
(commits 6c123a5 to 5cfa322), which share it.

=======================================  ==================================
figure                                   value
=======================================  ==================================
standard cells after synthesis           21,002 um2
scan swap                                2,631 um2
taps                                     210 um2
macros                                   26,112 um2
core                                     336.474 x 269.190 um
die                                      339.174 x 271.350 um (92,035 um2)
utilization after global placement       55.29%
utilization after timing repair          56.78%
=======================================  ==================================

The outline was fixed at RTL freeze at these figures. From then on the die
and core are settings of the flow (``die_area`` and ``core_area``), and the
floorplan script no longer sizes them from the netlist. The following table
gives the frozen coordinates.

=============  ========================================
area           corners (um)
=============  ========================================
die            (0, 0) to (339.174, 271.350)
core           (1.350, 1.080) to (337.824, 270.270)
=============  ========================================

The die is 92,036.9 um2 with a ratio of 1.24995. The floorplan check fails
when the placed die or the rows' extent differ from these settings by more
than one database unit, and it still holds the utilization after global
placement to 56% within 2 points, so that a larger netlist shows there.

2. Macros
=========

Data flows from west to east for writes and from east to west for reads, and
the macros follow it. Every SRAM has its pins on one edge, on M4, and is
turned so that this edge faces the logic that uses it.

=====================  ======================  ===========================================
group                  macros                  place
=====================  ======================  ===========================================
write buffer           4 x fakeram7_64x256     west, first column, pins east
read buffer            4 x fakeram7_64x256     west, second column, pins east
pad queue              1 x fakeregfile_128x64  center, beside the hash compare
cache data             8 x fakeram_256x128     east, four short columns along the north
                                               edge and four along the south, pins west
tags                   4 x fakeram7_128x64     east, one column at the north edge,
                                               nearest the center, pins west
root store             1 x fakeram_256x64      east, at the south edge below the tags,
                                               pins west
=====================  ======================  ===========================================

The east macros form a comb. Each column is one cache data macro (84 um), or
a stack of at most 100 um, and columns stand in pairs, one flush with the
north edge of the core and one with the south edge. The band of about 96 um
between the two rows is free of macros from the center to the east edge. It
holds the AXI edge registers, the request pipe and the metadata logic, and it
carries the AXI nets, so that the 1,266 east pins reach the center without
crossing a macro. Each column's channel opens into that band. An earlier
floorplan stood the east macros in three full-height columns, so every AXI net
crossed them on M6, and global routing crowded the channels in front of them
(run record ``runs/first_clock_tree.rst``).

Macros keep a halo of 1.5 um and channels of 18 um beside their pin edges,
which leaves room for about five hold buffers on each input pin. Rows under
14 um beside a macro get no tap, so macros stand flush with the core edge where
a narrower strip would remain. The script finds every macro by its master and
instance name.

Every macro origin lies on a grid that puts its pins on the M4 tracks
(0.048 um in y, with the 0.27 um rows a grid of 2.16 um). In x each macro is
moved west by whole sites until no M5 track crosses its pins. Where a track
crossed them, the router dropped a via onto the pin whose landing stuck out of
the pin's end towards the macro's own supply rails. The register file, which
was placed so, left about 400 of 503 router markers at its pin edge.

3. Pins
=======

The following table gives the pins of each edge.

=====================  ========================================================
edge                   ports
=====================  ========================================================
west                   ``w_req_*``, ``w_rsp_*`` (1,085 bits, on M4)
east                   ``m_axi_*`` (1,266 bits, on M4)
north                  ``ring_*`` (on M5)
south                  ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, and
                       ``clk`` at the southwest corner (on M5)
=====================  ========================================================

4. Power grid
=============

The standard-cell rows are fed by M1 and M2 rails, and straps on M5 to M9 carry
the supply down to them. Signals use M1 to M7, and M8 and M9 carry only the
supply. The following table gives the straps of each rail.

=======  ==========  ==========  ==================================================
layer    width (um)  pitch (um)  reason
=======  ==========  ==========  ==================================================
M5       0.12        5.4         rails of 28 ohm/um (M1 and M2 together) reach a
                                 strap within 2.7 um
M5       0.312       2.16        over the SRAMs, picking up their M4 supply pins
M6       0.576       5.4         carries an SRAM's current to M7 (tag SRAM:
                                 9.4 mA in 17 x 22 um)
M7       0.544       10.8        widest width below the layer's 0.64 um limit
M8, M9   2.0         6.48        layer's width limit, and 1.24 um between the
                                 rails against the 1 um wide-metal spacing
=======  ==========  ==========  ==================================================

Vias between M6 and M7 use a cut pitch of 0.078 um and those between M7 and M9
0.114 um, to meet the via spacing rules.

The IR target of 2% per rail (12.6 mV at 0.63 V) is judged at the slow corner.
The sign-off analysis adds the specified 2.5 mW to each SRAM's own Liberty
power, so each SRAM draws about 5.9 mW and the block 176 mW, or 280 mA a rail.
The block is fed through bumps on a 50 um pitch for each rail (integration
notes), 35 a rail, so each bump carries about 8 mA. A bump lands on a 16 um
pad, which contacts the two or three M9 straps of its rail beneath it. M9 has
0.4 ohm a square, so a feed at a single 2 um point would read some 3 mV of
spreading drop in the strap next to it.

5. Clocks
=========

``clk`` enters at the southwest corner. A trunk of a few large buffers on
wide M6 and M7 wires carries it to the middle of the die, and the tree is
built below the trunk's taps, with the SRAM clock pins on the register tree.
The targets at the slow corner are at most 380 ps of insertion delay, at most
60 ps of skew, and every port register within 30 ps of the mean arrival. The
farthest registers lie about 540 um of Manhattan wire from the clock pin.
``ring_clk`` enters on the north edge and clocks only the ring node.

The tree below the tap is built of BUFx6f, BUFx8 and BUFx12f cells, aiming
at 25 ps of slew at the registers, and balances the gated branches against
the rest. Every clock net has double spacing, which keeps the coupling to the
power grid's M6 straps (5.4 um pitch) down. Each SRAM gets a leaf buffer of
its own beside the leaf of its nearest register, which drives the wire to the
SRAM. The following table gives the clock figures of run 20 at SS on
extracted wires, measured by ``make check-clock`` midway between the early
and late arrival of each register.

==========================  ==============  ==========
figure                      run 20          limit
==========================  ==============  ==========
clk latest register         385.8 ps        380 ps
clk mean arrival            362.3 ps
clk skew                    39.2 ps         60 ps
clk port registers          18.6 ps         30 ps
ring_clk latest register    95.9 ps         380 ps
ring_clk skew               7.6 ps          60 ps
==========================  ==============  ==========

The insertion delay misses its limit by 5.8 ps on the key registers of the
pad cipher's round 25. On run 15 it missed by 10.7 ps on the gated branch of
the slot arbiter's staged data, 512 registers over 155 by 85 um below one
clock gate. 98% of the ``clk`` registers of run 20 arrive between 350.9 and
378.8 ps. With
the power grid of run 12, whose M6 straps stood at 10.8 um, the latest
register came at 381.3 ps. Trials that changed the tree's settings, copied
the large banks' gates or moved late gates up the tree did not bring it
under the limit (run records ``runs/signoff_layout.rst`` and
``runs/power_grid.rst``).

6. Scan
=======

Flip-flops are swapped for scan flops (SDFH) after the floorplan. After a
first global placement they are stitched by location into 16 chains: 15 on
``clk`` of about 2,401 flops each and one of 830 flops on ``ring_clk``. No
chain crosses a clock domain or ends on a synchronizer's first stage.

From the clock tree on, the flow times ``scan_en`` as a free input, so that
repair builds a buffer tree for its 37,000 loads and mends hold on the shift
paths. Sign-off holds it at 0 in ``func`` and at 1 in ``shift``. Held at 0
throughout the flow, its net was left unbuffered and reached 474 ps of slew
at the scan-enable pins of the cipher against a limit of 320 ps.
