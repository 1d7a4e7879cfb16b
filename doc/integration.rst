==================================
PAMPAS-MIE integration notes
==================================

1. Connections
==============

The block abuts the encryption lanes on its west edge and reaches the memory
controller across a channel on its east edge. Port budgets count from the
mean clock arrival at the block's registers: 300 ps outside the block on the
west, 400 ps on the east and 2.0 ns on the ring.

The following table gives the pin sides, which both revisions share.

=======  ==========================================================================
edge     pins
=======  ==========================================================================
west     ``w_*``, the encryption lanes' request and response channels (1,085 pins)
east     ``m_axi_*``, the AXI4 port to the memory controller (1,266 pins)
north    ``ring_*`` and ``ring_clk`` (106 pins)
south    ``clk`` as the westmost pin, ``rst_n``, ``scan_en``, ``scan_in[15:0]``
         and ``scan_out[15:0]``
=======  ==========================================================================

``clk`` enters at the southwest corner. Its latest register is clocked
385.8 ps after the pin and the mean register 362.3 ps after it, at SS on
extracted wires (run 20, ``make check-clock``). The insertion limit of the
specification is 380 ps, so this is an open item of both revisions
(``signoff/pending``). ``ring_clk`` reaches its registers within 88.3 to
95.9 ps. The views carry these delays as the clock pins' clock tree path.

1.1 Revisions
-------------

Two revisions of the block are delivered, with the same pins, outline,
macros and clock tree. The ECO revision changes the ordering rule, so that a
read may pass a pending fill of another counter slot of its group
(specification, section 8.2), and adds the ring bit ``base_rule``, CTRL
bit 1, which restores the base rule (interface specification, section 3).
The bit resets to 0, so the ECO rule is on after every reset. The ring
master must carry the bit in every CTRL write, including the writes that
only enable the engine or clear sticky bits, because every CTRL write
rewrites it. After a core reset alone the core runs the ECO rule while CTRL
still reads the last value written, so the ring master writes CTRL again
after every core reset, together with the key load. Software that needs the
base revision's order sets the bit once after the key load and before the
first request. The base revision keeps CTRL bit 1 reserved.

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
                                sessions. A core reset clears the key-loaded state, so
                                the engine stays disabled until the next load. The key
                                registers keep the last session's keys through a core
                                reset and lie on the scan chains, so the SoC must keep
                                scan access locked in the field.
regions                         The protected region and the metadata region do not
                                overlap, and the metadata region covers the layout of the
                                block specification, section 2.3.
reset lengths                   ``rst_n`` low for at least 16 ``clk`` cycles;
                                ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles, and
                                no ring frame from its fall until the fourth ``ring_clk``
                                edge after it rises.
supply feed                     The SoC feeds each rail through bumps on a 50 um pitch,
                                the VSS bumps 25 um above the VDD bumps. Each bump lands
                                on a 16 um pad that contacts every M9 strap of its rail
                                under it. The first VDD bump sits 25 um from the die's
                                lower left corner in x and y.
scan                            ``scan_en`` is 0 in functional mode; chains shift at
                                100 MHz.
==============================  ============================================================

3. Views
========

``make views`` builds the hand-off views from the routed database and places
them in ``build/pampas_mie/views``; ``make eco-views`` builds the same views
of the ECO revision in ``build/pampas_mie_eco/views``. Both revisions have
the same abstract, pins and clock tree, and the module name ``pampas_mie``. The abstract is 339.174 um by 271.35 um,
with the signal pins on M4 and M5 at the block's edges and the supply pins on
the M9 straps of the grid. The block uses every layer from M1 to M9, so each
is obstructed over the whole block.

The timing models cover the functional mode. Each is written in a session
with only its own corner's libraries and the extracted parasitics of the
block. The inputs carry no driving cell, so the top counts its own drivers.
The clock tree's delay from ``clk`` and ``ring_clk`` is part of every arc and
is also given as the clock pins' clock tree path, so the top's tree can be
balanced against it. Ports without an arc are the 135 outputs that are tied
constant, ``scan_en`` (held low in this mode) and ``w_req_addr[5:0]``, which
drive nothing.

The following table lists the views.

==========================  ======================================================  ===============================
file                        contents                                                source
==========================  ======================================================  ===============================
``pampas_mie.gds``          layout, cells merged                                    link to ``final.gds``
``pampas_mie.lef``          abstract with pins and obstructions                     written from ``final.odb``
``pampas_mie.v``            netlist without fill and tap cells                      link to ``final.v``
``pampas_mie_slow.lib``     timing model at SS, 0.63 V, 100 C                       written from ``final.odb``
``pampas_mie_fast.lib``     timing model at FF, 0.77 V, 0 C                         written from ``final.odb``
``pampas_mie_slow.spef``    parasitics for the SS corner                            link to ``final.slow.spef``
``pampas_mie_fast.spef``    parasitics for the FF corner                            link to ``final.fast.spef``
``pampas_mie_func.sdc``     constraints of the functional mode                      copy of ``constraints/``
``pampas_mie_shift.sdc``    constraints of the scan shift mode                      copy of ``constraints/``
==========================  ======================================================  ===============================

The platform has one set of extraction rules, so both parasitic files hold the
same values. Both constraint files source the sign-off helper that places the
port budgets at the mean clock arrival (``at_mean_arrival``), which must be
found where they are read. Links resolve inside the build folder, so the
folder is copied with its links followed (``cp -rL``).

4. Estimates
============

The SRAM macros have timing views at a typical corner only and no layout.
The sign-off timing of every path that starts or ends at an SRAM pin is
therefore an estimate at SS and FF, and so are the SRAMs' share of the power
and of the IR drop, which add 2.5 mW for each SRAM to what its Liberty file
states. The following figures rest on these models and are estimates: setup
and hold slack on SRAM paths (both revisions), the block's power (176 mW at
SS, floorplan and clocking, section 4) and the IR drop of 1.28% on VDD and
1.14% on VSS (run 14, power grid run record). The SoC must recheck them with the SRAMs' final views.
