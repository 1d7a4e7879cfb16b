=====================================
PAMPAS-MIE verification plan
=====================================

1. Testbench
============

The system testbench (``tb/``) is written from the block specification and
the interface specification. It drives the west channel, plays the ring
master and answers the east AXI4 port with its own memory model. A
scoreboard keeps the expected data of every line of the session, matches
read responses by tag, and knows the metadata layout and the set function,
so it can force evictions and change lines in memory. A watchdog ends any
run that hangs with ``BENCH FAIL``.

The memory model has settable read and B latencies, random ready
back-pressure, and reorders across IDs and between the read and write
channels. It never returns read data earlier than L_min cycles after the AR
handshake, and it is reset with ``rst_n``. It checks single-beat bursts,
AWID 0 and full write strobes.

Every line that the engine writes to memory is checked as it is written,
with the testbench's own pad cipher and hash (checked against the reference
model's vectors). A data line must hold one of its accepted writes, never one
older than a copy already written. Each MAC slot must be zero or the MAC of
one of its line's writes. The counters of a node may not pass the writes
below it, and its MAC must match under a parent counter equal to the number of
times the node has been written in the session. The engine may read only lines
that were written in the session. A MAC slot that a tamper case has changed is
skipped until it holds a valid MAC again, because the engine fills MAC lines
without a check and may write the changed slot back.

2. Runs
=======

The following table lists the runs of ``design.json``. Each prints
``BENCH PASS`` as its last line when every check passed.

==================================  ==============================================================
run                                 what it checks
==================================  ==============================================================
``+test=workload``                  sustained sequential writes, then reads, of 256 lines whose
                                    metadata is cached after a warm-up pass; B latency 40; prints
                                    the figures of section 3
``+test=random +seed=1 +depth=7``   mixed random traffic with misses, walks, evictions and direct
                                    updates, random latencies and reordering, at tree depth 7
``+test=random +seed=2 +depth=2``   the same at depth 2
``+test=tamper``                    flipped data, MAC and node bits, replayed data, MAC line and
                                    leaf, tampering followed by a sibling write, two swapped lines
                                    with equal counters; each affected read fails, others pass
``+test=order``                     same-line pairs with a reordering memory (a read one cycle
                                    after a write of its line included), sibling writes on a
                                    missing leaf, three streams on one cache set, cold strided
                                    requests at depth 7, requests to a group whose eviction is
                                    pending, evict then refill of a leaf, a MAC line and a node
``+test=lmin``                      memory latency equal to L_min at 0 and 30, back-to-back R
                                    beats, read_verify_cycles at most 7
``+test=ring``                      register access, foreign and answered frames, write-only keys,
                                    loads accepted, rejected while enabled or not drained, and
                                    refused without four new key words, sticky bits and their
                                    clearing
``+test=reset_core``                core reset alone in mid-traffic at 16 cycles, no request taken
                                    before key load and enable, every line reads as never written
                                    after a new load, pre-reset data replayed after a new write
                                    fails, first access under the last root after the sweep
``+test=reset_ring``                ring reset alone in mid-traffic at 4 ring cycles, frames in the
                                    first ring cycles after it dropped and the one on the third
                                    edge executed, a ring reset in each cycle of a load transfer
``+test=reset_both``                both resets together at minimum length, in either order, from
                                    mid-traffic, then a full restart
==================================  ==============================================================

3. Figures
==========

The workload run prints the following figures.

=========================  ==================================================================
figure                     definition
=========================  ==================================================================
``lines_per_kcycle``       the lower of the write pass and the read pass, each the number of
                           lines completed per 1000 cycles between the 64th and the 448th of
                           its 512 lines (W handshakes for writes, responses for reads)
``mac_lanes``              8 if ``m_axi_rready`` is ever high in two cycles in a row, else 4
``read_verify_cycles``     the most cycles from a read's R handshake to its ``w_rsp_valid``,
                           printed by every run with reads; a read is paired with the first
                           R handshake of its line after the read was accepted
=========================  ==================================================================

4. Other checks
===============

The following table lists the checks beside the system testbench.

==============================  ==================================================================
check                           how it runs
==============================  ==================================================================
unit benches                    ``tests/unit``: cipher and hash against the reference model's
                                vectors, ring node, line buffer, clock gate, ordering table, front
                                and back halves with models of the other half
reference model                 ``model/mie_crypto.py`` self-test with published DES answers
protocol models                 ``make model``: two Murphi models (``doc/models.rst``)
reset check                     ``make xcheck``: no handshake or valid output unknown after reset,
                                in four states
port trace comparison           ``scripts/trace_compare.py REV``: every port of the workload run,
                                cycle for cycle, against revision REV
==============================  ==================================================================

5. Not covered
==============

The Murphi models' counterexample CX-1 (a victim whose parent is the node
being installed) has no directed bench case yet; the random runs at depth 7
reach evictions but are not shown to reach that order. The ECO revision has no
bench run yet.

Two outstanding reads of one line that are answered out of order can be
paired with each other's R handshake, which bends ``read_verify_cycles`` but
no pass or fail. The early-data case of ``+test=lmin`` uses data 47 cycles
early and so does not probe the exact boundary. A line written with a BRESP
error may read back either way. A ring reset during a load transfer is
accepted whether the core took the load or not, provided the outcome is a
clean session under one of the two keys.

6. Mutants
==========

The sign-off command's mutant check ran at commit c4d9342: 23 of 30 mutants
over all modules caught (76.7%, against a bar of 85%) with 2 proved
equivalent and 1 set aside, and the control-logic draw met its bar of 14 of
20. The seven survivors over all modules have no better test yet; they are
listed in ``signoff/pending``. The six survivors of the control draw are two
victim-pin terms of the cache, the walker's zero-parent test and its MAC-kind
test on a victim, S5's MAC-load term for writes, and the merge buffer's
full-entry test.
