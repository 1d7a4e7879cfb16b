=================================================
Run record: mutant check on the flat-read design
=================================================

1. Failure
==========

The first mutant runs of the sign-off command stopped before any mutant:
with no mutant on, ``test=random,seed=1,depth=7`` failed on the RTL as the
harness reads it (flat), with ``ERROR scoreboard cycle 3492: node (0, 385)
MAC 4dbfe79a4fcd76, expected 53d8df8cfbc8c7 under parent counter 1``. The same
flat netlist passed in the four-state simulator, and the hierarchical RTL
passed in both simulators.

2. Diagnosis
============

A bench wrapper ran the flat netlist and the hierarchical RTL side by side in
one Verilator model and compared every named register each cycle. The first
difference was in the ring node by cycle 1001: ``ring_key`` and ``ring_hpow``
held only their lowest 32-bit word. The writes ``ring_key[32*frame_addr[1:0]
+: 32]`` and ``ring_hpow[32*frame_addr[3:0] +: 32]`` become, after the flat
read, part-selects with a negative base, which Verilator 5.046 places at
offset zero. The round-robin pointers of the cache had the same form. The
wrong key gave every node MAC a wrong pad; the clock gates were not involved.

3. Fix and result
=================

The three writes loop over constant indices (``rtl/mie_ring_node.v``,
``rtl/mie_meta_cache.v``); the port trace of the workload is identical. A
comment line of the fix that began with the simulator's name was read as a
pragma in the flat netlist, and was reworded. The mutant check then ran to the
end: control draw at its bar, 23 of 30 caught over all modules (76.7%, bar
85%); the survivors are listed in ``signoff/pending``.
