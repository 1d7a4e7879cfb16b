==================================
PAMPAS-MIE integration notes
==================================

1. Connections
==============

The block abuts the encryption lanes on its west edge and reaches the memory
controller across a channel on its east edge. Port budgets count from the
mean clock arrival at the block's registers: 300 ps outside the block on the
west, 400 ps on the east and 2.0 ns on the ring.

2. Requirements on the SoC
==========================

The following table lists what the SoC must provide.

==============================  ============================================================
item                            requirement
==============================  ============================================================
memory controller reset         The controller's AXI port is reset by the same ``rst_n``
                                and discards all its transactions within 16 ``clk`` cycles.
minimum read latency            The controller returns read data no earlier than L_min
                                cycles after the AR handshake, with L_min written to LMIN.
keys                            A new pad key and hash key are loaded after every core
                                reset and for every load; a key is never reused across
                                sessions.
regions                         The protected region and the metadata region do not
                                overlap, and the metadata region covers the layout of the
                                block specification, section 2.3.
reset lengths                   ``rst_n`` low for at least 16 ``clk`` cycles;
                                ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles, and
                                no ring frame until the third ``ring_clk`` edge after it
                                rises.
supply feed                     The SoC feeds each rail at points on the block's M9 straps
                                on a 50 um pitch.
scan                            ``scan_en`` is 0 in functional mode; chains shift at
                                100 MHz.
==============================  ============================================================

3. Views
========

The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are built by the
Makefile from the routed database. They are not built yet.
