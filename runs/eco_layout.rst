==========================================
PAMPAS-MIE functional ECO on the layout
==========================================

The ECO revision ``pampas_mie_eco`` changes the ordering rule of the order
table (a read passes a fill entry of another slot, and a replay passes every
fill entry) and adds the CTRL bit ``base_rule`` in the ring node and in
``mie_config``. This record covers the ECO layout stage on a copy of the
routed database of run 16, with the netlist patch of commit 33e0204
(``scripts/eco_netlist.py``). The figures below are from that run unless a
section names an earlier one. The patch now changes the base netlist at the
per-entry match terms alone, and the ECO final netlist is proved equal to the
patched RTL. Setup still misses by 76.6 ps at the slow corner, and the repair
takes the count of added cells to 357 against the 300 allowed.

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
outputs. Each entry group is made equal to the request group in one pattern
of 16, and the ring frame address names CTRL in half of the patterns.

The base netlist has no net for the match term of an entry. Synthesis spread
``valid_i & (group_i == query_group)`` over several gates, so the script
looks instead for the own-entry decode ``query_replay & (query_fill_index ==
i)``, computed from the registers ``s4_replay`` and ``s4_fill_index[3:0]``.
Every gate that takes a net built from these registers alone is tried with
that input set to each entry's decode or its inverse, and a gate whose output
stays the same takes that entry's decode there and nothing else of it. Each
entry has exactly one such gate: an OR5 input (entries 0, 1, 4, 5, 6, 8, 9,
11), an inverted AND5 input (2, 3, 7, 10, 15) or both AND inputs of an AO21
(12, 13, 14). That input takes the ECO's kill term

    kill_i = fill_i & (query_replay | read_passes & (slot_i != query_slot))

or its inverse, where ``read_passes = !s4_write & !base_rule``. The entry
then matches as ``valid_i & (group_i == query_group) & !kill_i``, which is
the ECO rule in every state, since the base decode no longer reaches the
match. No gate is added between the group compare and the stall. The kill
term is built from registers alone, with three XORs, an OR3, an AOI21 and a
NOR2 or OR2 for each entry, and one AND2 for ``read_passes``.

After that, only the new registers and the CTRL read data
(``ring_out_data[1]``) differ at their inputs. They take a copy of their
cone from the ECO netlist, which stops at any net whose signature the base
already has (16 gates). The script stops if that copy grows beyond 40 gates,
since the order table must then have been missed. Base gates left without a
load are written out of the netlist.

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

The layout tool's netlist update takes the patched base netlist (the whole
ECO netlist would undo the scan swap, as the first run of the stage showed).
It paired 50 new registers by name and changed no register's master or
name. Of the 114 new gates it kept the kill terms as written and matched
three of the copied CTRL read-data gates to base gates, which therefore stay
(``_229387_`` to ``_229389_``).

3. New flops
============

Every new flop is an ``SDFHx1_ASAP7_75t_R`` placed by the netlist update
next to its loads and hung on the clock leaf net of a register of its own
gate or domain. The following table gives their clocks and chains.

====================================  ==========================================  ==============
flops                                 clock net (same as)                         chain
====================================  ==========================================  ==============
``g_entry[i].slot[0..2]``             leaf of entry i's clock gate (``g_entry[i]  3 (14 flops),
                                      .fill``)                                    4 (34 flops)
``u_config.base_rule``                ``clknet_leaf_337_clock_trunk_net_3``       2
                                      (``u_config.enabled``)
``u_ring_node.ctrl_base_rule_q``      ``clknet_leaf_46_ring_clk``                 15
                                      (``u_ring_node.ctrl_enable_q``)
====================================  ==========================================  ==============

Chains 2, 3, 4 and 15 grow from 2,351, 2,350, 2,351 and 830 flops to 2,352,
2,364, 2,385 and 831.

4. Results
==========

The stage counts the cells against the base's own (fillers and taps left
out). The following table gives the counts of this run and of the first run
of the stage.

================  ===========  =========  ===================================================
cells             first run    this run   source (this run)
================  ===========  =========  ===================================================
added             631          357        154 from the patch (50 flops), 9 hold buffers,
                                          194 setup buffers
moved             0            0
resized           0            0          the repair resized 77 cells, all of them new
removed           9            25         the own-entry decode and its buffers
================  ===========  =========  ===================================================

The following table gives the slack in ps, from the stage's own report on
extracted wires (``ECO base``, ``ECO routed`` before repair and ``ECO
final``).

=================  ==============  ==============  ============  ============
corner             setup WNS       setup TNS       hold WNS      hold TNS
=================  ==============  ==============  ============  ============
slow, base         +10.3           0               +19.8         0
slow, routed       -418.9          -211,106.6      -67.8         -67.8
slow, final        -76.6           -5,306.7        +19.8         0
fast, base         +187.0          0               +1.6          0
fast, final        +187.0          0               +1.6          0
=================  ==============  ==============  ============  ============

The detailed router left 0 markers in both routing rounds, its check after
fill reports none, and the wiring check finds no open or short.

``make eco-equiv`` proves the ECO final netlist equal to the patched RTL
(EQUIVALENT, exit 0, mode replace with free registers and ``scan_en`` held
at 0). The same job on the pre-layout patched netlist also passed.
``make eco-equiv-bad`` crosses the slot compare bits 0 and 1 of entry 5 in a
copy of ``final.v``. On the pre-layout netlist that copy ended INCONCLUSIVE
(exit 2) after 14 minutes, with the same diagnosis as the first run's
netlist. The target accepts exit 1 or 2 only. On this layout's ``final.v``
it ended INCONCLUSIVE (exit 2) as well, so the target passed.

``make eco-scan-sim`` shifts every chain of ``final.v``: 16 passed, 0 failed.

5. What failed on the way
=========================

The first run mended the change at the 149 endpoints that it reaches (clock
gate enables and the S4 hold multiplexers), since neither netlist has a net
for the match output: 631 cells, -144.6 ps and no verdict from the
equivalence checker. That netlist gave the same undecided diagnosis as the
damaged copy above, so its copied cones most likely differed from the RTL in
some state.

The kill terms first read the S4 slot through a buffer on each
``s4_number[2:0]`` output. The netlist update replaced those buffers by the
base's own buffer chains of ``s4_number``, which already feed the write
table, and the slot reached the XORs at 617 ps after 145 ps of buffers:
-491.4 ps before repair and -136.0 ps after, with 376 cells. Copies of the
three S4 slot flops met timing (+12.4 ps) but the repair still added 339
buffers, and the copies power up apart from ``s4_number``, so the checker
ended undecided on that netlist and the copies were dropped. With the XORs on
the flops' own outputs the repair again moves them behind the chains (623 ps
at the XOR), which leaves this run's -76.6 ps.

6. Open problems
================

Setup misses at the slow corner on the write table's clock gate enables,
through entry 1's kill term and the stall logic, and the repair's 194
buffers take the count over the limit. The slot bits of S4 must reach the
XORs without the base's buffer chains, for example by resizing the three
``s4_number[2:0]`` flops or by a buffer tree of their own that the update
cannot merge. The sign-off was not run on this layout.

The frozen check of the sign-off configuration must let the following
differ: the 50 new flops (``u_front.u_order_table.g_entry[*].slot[*]``,
``u_config.base_rule``, ``u_ring_node.ctrl_base_rule_q``), the new cells
(``eco_*`` and the repair's buffers), the 20 pins moved to kill terms and
copied cones, and the 25 removed cells ``_148967_``, ``_149157_``,
``_159046_``, ``_159070_``, ``_176218_``, ``_176219_``, ``_176221_``,
``_176222_``, ``_176224_`` to ``_176230_``, ``_176232_``, ``_176234_`` to
``_176236_``, ``_199469_``, ``_211488_``, ``rebuffer7334``,
``rebuffer8014``, ``rebuffer22586`` and ``rebuffer22588``.
