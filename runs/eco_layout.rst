==========================================
PAMPAS-MIE functional ECO on the layout
==========================================

The ECO revision ``pampas_mie_eco`` changes the ordering rule of the order
table (a read passes a fill entry of another slot, and a replay passes every
fill entry) and adds the CTRL bit ``base_rule`` in the ring node and in
``mie_config``. This record covers the ECO layout stage on a copy of the
routed database of run 16, with the netlist patch of commit 33e0204
(``scripts/eco_netlist.py``) and the layout stage of commit a9fe8ca
(``flow/eco_function.tcl``), run E4. The figures below are from that run
unless a section names an earlier one. The patch changes the base netlist at
the per-entry match terms alone, and the ECO final netlist is proved equal to
the patched RTL. Setup is met at both corners (+10.3 ps at the slow one) with
no repair, and 169 cells are added against the 300 allowed.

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
   every cell that still serves and sweeps the dead ones. The constraints
   are then read again, so that their cell patterns take in the new
   registers.
3. The kill terms and the new registers' data inputs get drivers of their
   own (section 3).
4. Each new flop is stitched into the chain of the nearest chained flop of
   its own domain, just ahead of it: it takes that flop's scan input net and
   drives its scan input.
5. Detailed placement places the new cells, the locked cells are set
   PLACED again, the nets on changed cells lose their wires, and the
   incremental global route and the detailed router wire them.
6. After extraction the ends that miss are repaired with every other cell
   locked, placed and routed again the same way.
7. Fill, ``global_connect``, the final database and netlist, and extraction
   at both corners.

2. Netlist update
=================

The layout tool's netlist update takes the patched base netlist (the whole
ECO netlist would undo the scan swap, as the first run of the stage showed).
It paired 50 new registers by name and changed no register's master or
name. Of the 114 new gates it kept the kill terms as written and matched
three of the copied CTRL read-data gates to base gates, which therefore stay
(``_229387_`` to ``_229389_``).

3. Drivers of the kill terms
============================

The netlist update hangs each kill-term XOR on whichever net of the base
carries the same S4 slot bit, and those are the long buffer chains of
``s4_number[2:0]`` that feed the write table. The slot bit then reached the
XORs at about 620 ps, and the flop of bit 1 lies 67 um from them, next to
the queue's number registers. It likewise drops the patch's buffer of
``query_replay``, which leaves a base INVx1 with 17 loads, and places
``read_passes`` 40 um from ``s4_write``.

After the update the stage therefore moves the XORs' slot inputs back onto
the flops' own outputs and gives these nets drivers of their own, all
``BUFx12f_ASAP7_75t_SL``. The following table lists them.

==================================  =============================================================
driver                              place and loads
==================================  =============================================================
``eco_query_slot<b>a``, ``<b>b``    centre of each half of the 16 XORs of slot bit b, the halves
                                    split along their longer spread (8 XORs each)
``eco_query_slot<b>_trunk``         at the ``s4_number[b]`` flop, driving the two buffers above,
                                    for every bit whose XORs lie over 10 um away (all three)
``eco_read_passes_write``           at the ``s4_write`` flop, driving ``read_passes``, which
                                    moves to the centre of its 16 loads
``eco_query_replay``                centre of the 16 AOI21s, on the base inverter's output
``eco_register_data<n>``            centre of the new registers' D pins on one base net, for each
                                    base net with four or more of them (``BUFx6f_ASAP7_75t_R``)
==================================  =============================================================

The trunk nets are routed on M6 and M7. The new buffers and their nets are
set dont-touch during repair, which would otherwise fold them back into the
chains. The flops ``s4_number[2:0]`` and ``s4_write`` change to
``SDFHx1_ASAP7_75t_SL`` in the same footprint and place, and so does the new
flop ``u_config.base_rule``.

With these drivers the worst path at the slow corner still runs from the
far slot flop through entry 10's kill term to a clock gate enable of the
write table. The slot bit now reaches the XOR at 528 ps, against 624 ps at
commit 33e0204 (arrival times in ps, from the final layout):

::

    392.6  u_front.u_request_pipe.s4_number[1]/CLK
    459.5  s4_number[1]/QN                (SDFHx1_ASAP7_75t_SL)
    487.8  eco_query_slot1_trunk/Y        (60 um on M6 and M7)
    528.3  eco_query_slot1a/Y             (8 XORs)
    631.1  eco_entry10_keep/Y
    1024.2 u_front.u_write_table.g_entry[22].u_gate.u_icg/ENA
    1033.1 required, slack +8.9

The next end is a base path with +10.3 ps, as in the base layout.

The update also hangs the D pins of the new slot registers on the base nets
that already carry the same write data to the queue's number registers,
four nets driven by INVx1 to INVx3 cells. At stage E3 the sign-off's
electrical check found 44 of these D pins at 0.368 ns of slew against the
limit of 0.32 ns at SS (ECO sign-off record). From run E4 each of the four
nets drives its new D pins (16, 7, 16 and 9) through a buffer at their
centre, and the base loads stay on the old driver. At E4 the worst end at
the slow corner is a base path of the pad cipher round 15 (+10.3 ps), the
same as in the base, and the write table's clock gate enable of entry 22
follows with +10.5 ps.

4. New flops
============

Every new flop is an ``SDFHx1_ASAP7_75t_R`` (``u_config.base_rule`` then
takes the SLVT one, section 3), placed by the netlist update next to its
loads and hung on the clock leaf net of a register of its own gate or
domain. The following table gives their clocks and chains.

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

5. Results
==========

The stage counts the cells against the base's own (fillers and taps left
out). The following table gives the counts of run E4, of E3 (commit
ee49341), of the stage at commit 33e0204 and of its first run.

================  =========  =========  =====  =====  ===========================================
cells             first run  33e0204    E3     E4     source (E4)
================  =========  =========  =====  =====  ===========================================
added             631        357        174    169    154 from the patch (50 flops), 11 drivers
                                                      of the kill terms, 4 data buffers
moved             0          0          0      0
resized           0          0          4      4      ``s4_number[2:0]`` and ``s4_write``, to the
                                                      SLVT flop of the same footprint
removed           9          25         25     25     the own-entry decode and its buffers
================  =========  =========  =====  =====  ===========================================

The following table gives the slack in ps, from the stage's own report on
extracted wires (``ECO base``, ``ECO routed`` before repair and ``ECO
final``).

=================  =============  =============  =============  =============
corner             setup WNS E3   hold WNS E3    setup WNS E4   hold WNS E4
=================  =============  =============  =============  =============
slow, base         +10.3          +19.8          +10.3          +19.8
slow, routed       +8.9           -83.4          +10.3          +19.8
slow, final        +8.9           +19.8          +10.3          +19.8
fast, base         +187.0         +1.6           +187.0         +1.6
fast, routed       +187.0         -111.9         +186.5         +1.6
fast, final        +187.0         +1.6           +186.5         +1.6
=================  =============  =============  =============  =============

Setup TNS is 0 in every row. At E3 the one hold miss before repair was the
new path from ``u_ring_node.ctrl_base_rule_q`` to ``u_config.base_rule``,
which took 9 hold buffers. The constraints exempt that crossing from hold
(the held configuration of ``u_config``), but E3 read them before the netlist
update, when the register did not exist yet. E4 reads them again after the
update, finds no end to repair, and adds no buffer. The stage's report of
slew, capacitance and fanout violators is empty at E4.

The detailed router left 0 markers in both routing rounds, its check after
fill reports none, and the wiring check finds no open or short.

``make eco-equiv`` proves the ECO final netlist equal to the patched RTL
(EQUIVALENT, exit 0, mode replace with free registers and ``scan_en`` held
at 0). The same job on the pre-layout patched netlist also passed.
``make eco-equiv-bad`` crosses the slot compare bits 0 and 1 of entry 5 in a
copy of ``final.v``. On the pre-layout netlist that copy ended INCONCLUSIVE
(exit 2) after 14 minutes, with the same diagnosis as the first run's
netlist. The target accepts exit 1 or 2 only. On the final netlist of the
stage at commit 33e0204 and again on the layout of E3 it ended INCONCLUSIVE
(exit 2), so the target passed. It was not run on E4.

At E4 ``make eco-equiv`` again ended EQUIVALENT (exit 0), ``make
eco-scan-sim`` shifted all 16 chains and ``make eco-route-check`` passed its
10 checks.

At E3 ``make eco-scan-sim`` shifted every chain of ``final.v``: 16 passed,
0 failed. ``make eco-scan-sim-bad`` ties ``scan_in[15]`` low in a copy and was
refused in chain 15 alone (15 passed, 1 failed, 800 of 1,587 bits wrong).

6. What failed on the way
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
the flops' own outputs the update again moves them behind the chains (623 ps
at the XOR), which left -76.6 ps and 357 cells at commit 33e0204.

The drivers of section 3 were then built up in steps. The following table
gives each trial of the stage on run 16, with the slack in ps at the slow
corner on the stage's own extraction, before and after repair. Hold after
repair was +19.8 ps at the slow corner and +1.6 ps at the fast one in every
trial, and the equivalence checker was run on the kept steps only.

====  ======================================================  =====  ===============  ============  ===========
step  change                                                  added  routed WNS/TNS   final WNS     equivalence
====  ======================================================  =====  ===============  ============  ===========
0     XORs on the flops' outputs (commit 33e0204)             357    -418.9/-211,107  -76.6         EQUIVALENT
A     one buffer per slot bit, a quarter of the way from      416    -56.3/-651.5     +5.7          not run
      the flop to its XORs
B     buffer at the XORs' centre, a second at the far flop    339    -28.8/-40.7      +14.3         not run
      of bit 1 on M4 to M7, ``s4_number[2:0]`` to SLVT
C     B with the repair cut to steps of a few cells           167    -28.8/-40.7      -28.8         not run
D     B with ``read_passes`` at its loads, its own buffer     270    -2.4/-2.4        +21.2         not run
      at ``s4_write``, ``s4_write`` and ``base_rule`` SLVT
E     D, sizing alone before the buffering repair             270    -2.4/-2.4        +21.2         not run
F     E with the new cells free to be sized                   273    -2.4/-2.4        +22.6         not run
G     D with a setup margin of -1 ps                          254    -2.4/-2.4        +16.6         not run
H     D with each bit's XORs in two halves, one buffer each   171    +3.0/0           +3.0          EQUIVALENT
I     H with ``BUFx16f`` drivers                              280    -3.3/-3.3        +22.6         not run
J     H with the trunk of bit 1 on M6 and M7 (8948959)        171    +4.2/0           +4.2          EQUIVALENT
K     J with the buffer of ``query_replay`` (commit 7caed41)  172    +6.7/0           +6.7          EQUIVALENT
L     K with a trunk buffer at every slot flop (ee49341)      174    +8.9/0           +8.9          EQUIVALENT
M     L without the SLVT swaps of the base flops              398    -42.1/-195.5     +4.9          not run
====  ======================================================  =====  ===============  ============  ===========

Where an end still misses after routing, setup repair buffers on the
extracted wires until every path has 15 to 23 ps in hand, base paths
included: 102 buffers for one end at -2.4 ps in D, and 86 with a margin of
-1 ps in G. Sizing alone found no move in E and F, and the few-cell steps of
C none either. The layout therefore has to meet setup before repair, which H
and the later steps do. The SLVT swaps of step B and D are worth about 50 ps
(step M).

7. Open problems
================

The slack at the slow corner is +10.3 ps on the stage's own extraction, on
a base path, and the ECO's own worst end (the clock gate enable of write
table entry 22) has +10.5 ps. The sign-off results of E3 and E4 are in the
ECO sign-off record.

The frozen check of the sign-off configuration must let the following
differ: the 50 new flops (``u_front.u_order_table.g_entry[*].slot[*]``,
``u_config.base_rule``, ``u_ring_node.ctrl_base_rule_q``), the new cells
(``eco_*``), the 20 pins moved to kill terms
and copied cones, the four flops that change threshold in place
(``u_front.u_request_pipe.s4_number[2:0]`` and ``s4_write``), and the 25
removed cells ``_148967_``, ``_149157_``,
``_159046_``, ``_159070_``, ``_176218_``, ``_176219_``, ``_176221_``,
``_176222_``, ``_176224_`` to ``_176230_``, ``_176232_``, ``_176234_`` to
``_176236_``, ``_199469_``, ``_211488_``, ``rebuffer7334``,
``rebuffer8014``, ``rebuffer22586`` and ``rebuffer22588``.
