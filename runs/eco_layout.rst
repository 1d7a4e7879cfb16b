==========================================
PAMPAS-MIE functional ECO on the layout
==========================================

The ECO revision ``pampas_mie_eco`` changes the ordering rule of the order
table (a read passes a fill entry of another slot) and adds the CTRL bit
``base_rule`` in the ring node and in ``mie_config``. This record covers the
first run of the ECO layout stage, ``flow/eco_function.tcl`` of commit
0d28c3b, on a copy of the routed database of run 15. The figures below are
from that run. The stage runs end to end, keeps the clock
tree, macros, pins and scan swaps, and extends the scan chains. It does not
meet the ECO's limits yet: it adds 631 cells against the 300 allowed, setup
misses by 144.6 ps at the slow corner, and the equivalence checker gave no
verdict.

1. Stage
========

The ECO is built by four make targets, each a content-stamped stage under
``build/pampas_mie_eco``. The following table lists them.

===================  ==============================================================
target               what it makes
===================  ==============================================================
``eco-synth``        the patched RTL through ``tools/synth.tcl``, into ``synth/``
                     with its ``stages/`` folder
``eco-patch``        ``patch/pampas_mie.v``: the base final netlist with the new
                     logic, from ``scripts/eco_netlist.py``
``eco-layout``       ``final.{odb,def,v,slow.spef,fast.spef}`` from
                     ``flow/eco_function.tcl`` on ``start.odb``, a copy of the
                     base ``final.odb``
``eco-gds``          ``final.gds`` by the base revision's merge
===================  ==============================================================

``eco-equiv`` proves ``final.v`` against the patched RTL as ``make equiv``
does for the base, and ``eco-scan-sim`` shifts every chain of ``final.v``
with the chain lengths that the stage logs (``eco-scan-sim-bad`` ties
``scan_in[15]`` low and must fail in chain 15 alone).

The ECO synthesis has 137,589 cells and 36,136 registers, against 138,580
and 36,086 in the base. The 50 new registers are ``base_rule`` in
``mie_config``, ``ctrl_base_rule_q`` in the ring node and the 48 bits of
``g_entry[*].slot``, which the base synthesis swept because the base rule
never reads them.

The patch script simulates the base final netlist and the ECO netlist on
8,192 random patterns, with the same values on registers, ports and macro
outputs, and compares every register, clock gate and macro input. Each entry
group is made equal to the request group in one pattern of 16, and the ring
frame address names CTRL in half of the patterns, since plain random values
never reach those cases. With 1,024 patterns the order table's change did
not show at any endpoint, so the count of patterns matters. Every endpoint
that differs takes a copy of its cone from the ECO netlist, which stops at
any net whose signature the base already has.

The layout stage then runs these steps:

1. Fillers are removed and every placed cell is locked.
2. The layout tool's netlist update takes in the patched netlist; it keeps
   every cell that still serves and sweeps the dead ones.
3. Each new flop is stitched into the chain of the nearest chained flop of
   its own domain, just ahead of it: it takes that flop's scan input net and
   drives its scan input.
4. Detailed placement places the new cells, the locked cells are set
   PLACED again, the nets on changed cells lose their wires, and the
   incremental global route and the detailed router wire them.
5. After extraction the ends that miss are repaired with every other cell
   locked, placed and routed again the same way.
6. Fill, ``global_connect``, the final database and netlist, and extraction
   at both corners.

2. Netlist update
=================

Given the whole ECO netlist, the netlist update undid the scan swap, so it
cannot take it as it stands. The following table compares that trial with
the stage's input, the base netlist with the copied cones, as the layout
tool reported them.

=======================================  ====================  ====================
netlist given to the update              whole ECO netlist     patched base netlist
=======================================  ====================  ====================
endpoint inputs that change              118 of 79,008         160 of 151,500
registers that change master             36,086 (all, to       0
                                         DFFHQN)
new gates                                878                   230
cells removed / added                    48,760 / 38,629       9 / 509
=======================================  ====================  ====================

With the patched base netlist the scan flops, their SE and SI nets, the
clock tree and the spare cells stay as they are. The update's own solver
found equal nets for most of the 1,208 copied gates.

3. New flops
============

Every new flop is an ``SDFHx1_ASAP7_75t_R`` placed by the netlist update
next to its loads and legalized by detailed placement (7 moved up to
5.1 um). Each is hung on the clock leaf net of a register of its own gate or
domain, and the spare flops of the base are left alone, since they are plain
flops on ``clk``. The following table gives their clocks and chains.

====================================  ==========================================  ==============
flops                                 clock net (same as)                         chain
====================================  ==========================================  ==============
``g_entry[i].slot[0..2]``             leaf of entry i's clock gate (``g_entry[i]  3 (17 flops),
                                      .fill``)                                    4 (31 flops)
``u_config.base_rule``                ``clknet_leaf_335_clock_trunk_net_3``       2
                                      (``u_config.enabled``)
``u_ring_node.ctrl_base_rule_q``      ``clknet_leaf_46_ring_clk``                 15
                                      (``u_ring_node.ctrl_enable_q``)
====================================  ==========================================  ==============

Chains 2, 3, 4 and 15 grow from 2,351, 2,350, 2,351 and 830 flops to 2,352,
2,367, 2,382 and 831. ``make eco-scan-sim`` reports 16 passed, 0 failed, and
``make eco-scan-sim-bad`` fails chain 15 alone (800 of 1,584 bits wrong).

4. Results
==========

The stage counts the cells against the base's own (fillers and taps left
out). The following table gives the counts.

================  =====  ========================================================
cells             count  source
================  =====  ========================================================
added             631    509 from the netlist update (50 flops), 9 hold buffers,
                         113 setup buffers
moved             0
resized           0      the repair resized 59 cells, all of them new
removed           9      gates of the old match logic, swept by the update
================  =====  ========================================================

The following table gives the slack before and after, in ps, from the
stage's own report on extracted wires (``ECO base`` and ``ECO final``).

=================  ==============  ==============  ============  ============
corner             setup WNS       setup TNS       hold WNS      hold TNS
=================  ==============  ==============  ============  ============
slow, base         +10.3           0               +19.8         0
slow, ECO          -144.6          -7,484.0        +19.8         0
fast, base         +187.0          0               +1.6          0
fast, ECO          +187.0          0               +1.6          0
=================  ==============  ==============  ============  ============

Before repair the routed ECO read -1,628 ps at the slow corner. The worst
ends after repair are the hold multiplexers of the S4 registers
(``s4_number``, ``s4_owt_match``, ``s4_tag``), whose enable now comes
through the copied cones of the ECO netlist. The detailed router left
0 markers in both routing rounds, the router's check after fill reports
none, and the wiring check finds no open or short.

5. Open problems
================

The copied logic is too large and too slow because the change is mended at
the 149 endpoints that it reaches (clock gate enables and the hold
multiplexers of S4) rather than where it starts. Neither netlist has a net
for the order table's match output: both synthesis runs merged it into the
stall logic, each its own way. The script tries to pair each copied ECO net
with a base net that agrees with it on every pattern on which both rules
agree (``base_rule`` set, no replay), so that only the match logic is
replaced, but no such pair reduced the differing endpoints in this run.
Synthesizing both revisions with the order table kept as a module, or a
hand-written match patch at the per-entry terms, are the next steps.

The repair leaves every other cell locked, so it can only buffer and size
the new cells. Resizing the cells of the S4 hold paths would count against
the 300-cell limit too.

The patch script's endpoint check is by simulation, so only the
equivalence checker's verdict on ``final.v`` counts, and ``make eco-equiv``
fails. After 13.5 minutes the checker ended INCONCLUSIVE (exit 2, no-proof):
it found no relation between the registers, listed 147 registers of the
reference without a partner, and asked for the reset (``rst_n=0``) to be
named. The same job proves the base final netlist. Why the registers do not
pair here has not been found yet, so the ECO's function on the layout is
unproved. ``make eco-equiv`` has no failing twin yet either.
