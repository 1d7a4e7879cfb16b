=========================================
PAMPAS-MIE floorplan and clocking
=========================================

1. Outline
==========

The block is a rectangle 1.25 times as wide as it is high. Its core is sized
so that standard cells, taps and macros fill 56% of it after global placement
with scan flops. The floorplan script computes the core from the synthesized
netlist: standard-cell area, plus the area that the scan swap adds, plus
taps, plus the 22 macros (26,112 um2), plus half of the area that timing
repair is expected to add (7% of the cells), divided by 0.56.

The following table gives the outline of the first placement (run record
``runs/first_placement.rst``).

=======================================  ==================================
figure                                   value
=======================================  ==================================
standard cells after synthesis           22,848 um2
scan swap                                2,648 um2
taps                                     235 um2
macros                                   26,112 um2
core                                     344.952 x 275.940 um
die                                      347.652 x 278.100 um
utilization after global placement       55.22%
utilization after timing repair          57.01%
=======================================  ==================================

The outline is fixed at RTL freeze. Until then it follows the netlist.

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
cache data             8 x fakeram_256x128     east, two columns of four, pins west
tags                   4 x fakeram7_128x64     east, beside the cache data, with the
                                               request pipe and the ordering table
root store             1 x fakeram_256x64      east of center, beside the tags
=====================  ======================  ===========================================

Macros keep a halo of 1.5 um and channels of 18 um between columns, which
leaves room for about five hold buffers on each input pin. Rows under 14 um
beside a macro get no tap, so macros stand flush with the core edge where a
narrower strip would remain. The script finds every macro by its master and
instance name.

3. Pins
=======

=====================  ========================================================
edge                   ports
=====================  ========================================================
west                   ``w_req_*``, ``w_rsp_*`` (1,085 bits, on M4 and M6)
east                   ``m_axi_*`` (1,266 bits, on M4 and M6)
north                  ``ring_*``
south                  ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, and
                       ``clk`` at the southwest corner
=====================  ========================================================

4. Power grid
=============

The standard-cell rows are fed by M1 and M2 rails. Straps run on M5 (10.8 um
pitch), M6 (10.8 um), M7 (21.6 um, 0.544 um wide) and M8 and M9 (21.6 um,
1.6 um wide), and the SRAMs get their own M5 straps at 4.32 um. Signals use
M1 to M7; M8 and M9 carry only the supply. Vias between M6 and M7 use a cut
pitch of 0.078 um and those between M7 and M9 0.114 um, to meet the via
spacing rules.

The IR target of 2% per rail is judged at the slow corner with each SRAM
drawing 2.5 mW. The block is fed at points on its M9 straps on a 50 um pitch
for each rail, standing for the SoC's bump and redistribution grid
(integration notes).

5. Clocks
=========

``clk`` enters at the southwest corner. A trunk of a few large buffers on
wide M6 and M7 wires carries it to the middle of the die, and the tree is
built below the trunk's taps, with the SRAM clock pins on the register tree.
The targets at the slow corner are at most 380 ps of insertion delay, at most
60 ps of skew, and every port register within 30 ps of the mean arrival. The
farthest registers lie about 540 um of Manhattan wire from the clock pin.
``ring_clk`` enters on the north edge and clocks only the ring node.

The clock tree is not built yet; its insertion and skew are measured at the
first clock tree.

6. Scan
=======

Flip-flops are swapped for scan flops (SDFH) after the floorplan. After a
first global placement they are stitched by location into 16 chains: 15 on
``clk`` of about 2,366 flops each and one of 830 flops on ``ring_clk``. No
chain crosses a clock domain or ends on a synchronizer's first stage.
