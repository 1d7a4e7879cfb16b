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

The test thread, the request driver, the memory model and the ring driver
each draw their random numbers from an xorshift stream of their own, seeded
from ``+seed``. The traffic of a run therefore does not depend on the order in
which a simulator wakes the processes of one edge, nor on the simulator's own
``$urandom``.

The testbench also keeps a signature of the design's ports. At every rising
edge of ``clk`` after the first release of ``rst_n``, and while ``rst_n`` is
high, each handshake of the following table adds its channel code, the core
cycle and its payload to a CRC-32 (polynomial 0xEDB88320, reflected, 78 bytes
a beat).

====  ===================================  ======================================
code  handshake                            payload
====  ===================================  ======================================
1     ``w_req_valid`` and ``w_req_ready``  write flag, tag, address, data
2     ``w_rsp_valid``                      fail flag, tag, data
3     AW valid and ready                   every AW field
4     W valid and ready                    last, strobes, data
5     B valid and ready                    ID, response
6     AR valid and ready                   every AR field
7     R valid and ready                    last, response, ID, data
====  ===================================  ======================================

At the end of a run the signature is compared with the run's expected value.
A difference, or a run that has no expected value, fails the run with
``ERROR signature``. A run is known by its test, seed, depth, request count
and clock period, and in the ECO revision by ``base_rule`` as well. With
``+port_signature=print`` the signature is printed and not compared, and
``+port_signature=trace`` also prints every beat, so that two runs can be
compared beat by beat.

The expected values are generated from the frozen RTL by ``make
trace-signatures`` into ``tb/mie_port_signatures.svh``, which is committed.
The sign-off command runs the testbench in Verilator. Seven of the ten runs
differ in their traffic between Verilator and the project's simulator (the
workload, tamper and lmin runs agree), so the file holds a column for each and
the generator makes every run of ``design.json`` in both. The cause of the
differences was not traced. A change of the RTL or of the testbench that
moves one beat by one cycle fails the check, and the signatures must then be
regenerated once the cause of the change is known.

2. Runs
=======

The following table lists the runs of ``design.json``. Each prints
``BENCH PASS`` as its last line when every check passed.

==================================  ==============================================================
run                                 what it checks
==================================  ==============================================================
``+test=workload``                  sustained sequential writes, then reads, of 256 lines whose
                                    metadata is cached after a warm-up pass; B latency 40; then
                                    the mixed pass of section 3, at least 490 lines per 1000
                                    cycles; prints the figures of section 3
``+test=random +seed=1 +depth=7``   mixed random traffic with misses, walks, evictions and direct
                                    updates, random latencies and reordering, at tree depth 7
``+test=random +seed=2 +depth=2``   the same at depth 2
``+test=tamper``                    flipped data, MAC and node bits, replayed data, MAC line and
                                    leaf, tampering followed by a sibling write, two swapped lines
                                    with equal counters; each affected read fails, others pass;
                                    a dirty leaf dropped by a direct update whose first pass
                                    fails, and the lines below it after the fault; a node set
                                    right after such a failure below the root store and below
                                    a cached node, and the lines below it (section 7.5)
``+test=order``                     same-line pairs with a reordering memory (a read one cycle
                                    after a write of its line included), sibling writes on a
                                    missing leaf, three streams on one cache set, cold strided
                                    requests at depth 7, requests to a group whose eviction is
                                    pending, evict then refill of a leaf, a MAC line and a node,
                                    a read behind seven writes of its group in each merge-buffer
                                    entry, merge-buffer entry reuse, a read behind a MAC-line
                                    eviction whose B is held
``+test=lmin``                      memory latency equal to L_min at 0 and 30, back-to-back R
                                    beats, read_verify_cycles at most 7, answers without data
                                    queued behind verified answers, pad-queue rounds with reads
                                    20 cycles apart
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

The testbench also has the runs ``+test=lanes`` and ``+test=wraps``, which are
not in ``design.json`` and are run by ``make bench-lanes8`` and ``make
bench-wraps`` (section 8).

3. Figures
==========

The workload run prints the following figures.

=========================  ==================================================================
figure                     definition
=========================  ==================================================================
``lines_per_kcycle``       the lowest of the write pass, the read pass and the mixed pass; the
                           first two are the lines completed per 1000 cycles between the 64th
                           and the 448th of 512 lines (W handshakes for writes, responses for
                           reads), the mixed pass the requests accepted per 1000 cycles in
                           the 4000 cycles from its 1500th
``mac_lanes``              8 if ``m_axi_rready`` is ever high in two cycles in a row, else 4
``read_verify_cycles``     the most cycles from a read's R handshake to its ``w_rsp_valid``,
                           printed by every run with reads; a read is paired with the first
                           R handshake of its line after the read was accepted
=========================  ==================================================================

The mixed pass runs in a session of its own at tree depth 3, with L_min 44,
every read answered exactly 44 cycles after its AR, every B one cycle after
its W and the memory always ready. Its 256 sequential lines are written once
and drained first. They start at block 62 of line bits 11:6, so the sequence
crosses from 63 to 0 of the next 4096-line page. Request i of 6000, sent
without gaps, reads line i mod 256 for even i and writes it for odd i, so no
line is both read and written. The requests left after the count are
dropped. A rate below 490 is an error.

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
                                cycle for cycle, against revision REV; the bench's signature is
                                printed, not compared
port signatures                 ``make trace-signatures``: every run of ``design.json`` in the
                                simulator and in Verilator, written to
                                ``tb/mie_port_signatures.svh``; ``make trace-signatures-bad``
                                runs the workload against a copy whose workload signatures are
                                one bit off, and must see it fail
damaged walkers                 ``make tests-bad``: the tamper run on the base RTL and on damaged
                                copies of ``mie_walker`` (``scripts/tests_bad.sh``), each of
                                which must fail with a message that the base RTL's run does not
                                print (section 7.5)
routed netlist                  ``make gatesim-final``: the ring reset run on the final netlist
                                with the kit's cell models, in four states
line rate with eight lanes      ``make bench-lanes8``: ``+test=lanes`` on a copy of the RTL with
                                ``MAC_LANES`` set to 8, in the four-state simulator; fails below
                                980 lines per 1000 cycles (section 8)
stall at a wrap                 ``make bench-wraps``: ``+test=wraps`` at several settings with
                                eight and four lanes, and its table; prints, bounds nothing
                                (section 8)
routed hold                     ``make route-check``: hold slack at FF of the routed layout, in a
                                session of each mode (section 4.1)
==============================  ==================================================================

4.1 Routed hold
---------------

``make route-check`` judges the hold slack of the routed layout at FF as the
sign-off command times it. Each mode is timed in a session of its own with
the fast corner alone: the FF Liberty views of the cells and the single views
of the SRAMs, the final stage's fast SPEF read before the mode's SDC, and
propagated clocks. The port delays of the SDC then count from the register
nearest the mean arrival at FF. The finishing and ECO stages load both
corners in one session, which chooses that register for both corners. At FF
it arrives 1.6 ps later on ``clk`` and 1.8 ps later on ``ring_clk``, so those
stages read hold on the input ports that much better.

The check fails on negative hold slack in either mode unless
``signoff/pending`` lists ``flow_hold_slack`` (``eco_flow_hold_slack`` for
the ECO layout). It also fails on a finding of ``check_setup`` at FF, on a
missing figure, and on a report of ends that it cannot read or whose worst
slack is not the session's. ``make hold-check-bad`` runs mode ``func`` with
its hold uncertainty raised from 8 to 30 ps in a copy of its SDC, and judges
a log without the worst slack of mode ``shift``. Both must fail.

The following table compares the check with the sign-off command's slack
check on a rebuild of the base layout (174,573 cells, the figures of run 16)
and gives the check on the ECO layout built from it. Slacks are in ps and
equal in both modes. The worst ends are scan inputs of two registers of
``u_front.u_write_table``, and the worst input port is ``scan_in[6]``.

========================================  ======  ===========  =======================
session                                   worst   input ports  worst end
========================================  ======  ===========  =======================
``make route-check``                      +1.6    +8.2         ``g_entry[20].slot[0]``
the same, on the sign-off command's SPEF  +1.3    +7.9         ``g_entry[63].line[29]``
sign-off command, slack check             +1.3    +7.6         ``g_entry[63].line[29]``
session at both corners, as in finishing  +1.6    +9.8         ``g_entry[20].slot[0]``
``make eco-route-check``                  +1.6    +9.2         ``g_entry[20].slot[0]``
========================================  ======  ===========  =======================

The flow's parasitics come from the layout tool's extraction, which gives
8.6% more wire capacitance than the sign-off command's extraction with the
same rules (14% per net at the median). This accounts for 0.3 ps at
``g_entry[63].line[29]`` and 0.3 ps at the input ports, and the sign-off
command reads ``g_entry[20].slot[0]`` at +1.5 ps, close behind. The other
0.3 ps at the input ports, between the check on the sign-off command's SPEF
and the sign-off command, was not traced. The same difference of extraction
makes the check's setup slack at SS +10.3 ps where the sign-off command reads
+24.8 ps. A session at SS alone on the sign-off command's SPEF reads
+21.6 ps.

5. Not covered
==============

The Murphi models' counterexample CX-1 (a victim whose parent is the node
being installed) is run by ``+test=order`` only in the geometry of the
models, set 0x12 at depth 2, with the groups and orders named there. Other
sets and depths are left to the random runs. The limits of the ECO
revision's tests are given in section 7.4.

In the ECO revision the rule in force is the core's copy of ``base_rule``,
which no register reads back (PAMPAS-MIE interface specification, section 3).
After a reset of one domain alone, a test can tell the two rules apart only by
the order of the ARs of reads that meet a fill entry of another slot. The
transaction model checks the ECO rule at transaction level only (PAMPAS-MIE
ordering and transaction models, section 6.5).

Two outstanding reads of one line that are answered out of order can be
paired with each other's R handshake, which bends ``read_verify_cycles`` but
no pass or fail. The early-data case of ``+test=lmin`` uses data 47 cycles
early and so does not probe the exact boundary. A line written with a BRESP
error may read back either way. A ring reset during a load transfer is
accepted whether the core took the load or not, provided the outcome is a
clean session under one of the two keys. The pad-queue entries are checked
against the lowest free entry only when reads start from an idle queue. After
a walk that fails its node check, the bench checks that one line of the set
was dropped, not which one.

The merge-buffer cases of ``+test=order`` fill the four entries with writes
of four groups sent back to back. With the bench of commit ec989a4 their MACs
arrive within about 15 cycles, just inside the 16-cycle limit. Nothing on the
AXI port moves them, but a slower group change at S5 would leave the cases
short of their corner without a failure. The read behind seven writes is held to a lower
bound on its AR, not to an exact cycle. The MAC-line eviction case finds its
victims through the round-robin order of a fresh session, which the
specification does not fix, and fails when the eviction does not come.

The mixed pass runs at one base address, across the carry of bits 11:6 from
63 to 0, with four lanes. The carry from 31 to 32 and five other bases were
measured once on a scratch copy of the bench (499.0 to 500.0 lines per 1000
cycles), and eight lanes only by the workload run of section 8. No run mixes reads and writes of lines 4096 apart,
which share a bucket (specification, section 9.4), or answers the mixed
pass's reads later than L_min.

Three mutant survivors (6, 10 and 92) rest on argument alone, since the
equivalence checker gave no answer for them (section 6). The proof of
survivor 90 assumes that no pin names an invalid way, which is not proved.

The port signature covers the AXI and west ports, not the ring port, whose
frames the ring tasks check by value. It holds the cycles that the
specification leaves free, so it fails on any change of timing, intended or
not, and names no cause. Its Verilator column was confirmed by the sign-off
command's bench and mutant checks, the second on the RTL as Yosys reads it,
and by its gate simulation: ``signoff run signoff/pampas_mie.toml --only
design,bench,coverage,gatesim -j 3`` at commit 42899bb, with the netlists of
run 16, passed all four checks (gate simulation 20 of 20 items, coverage
97.42% of lines and 97.75% of branches). Beats before the first release of ``rst_n`` are
left out, so that the random start state of a netlist is not signed.

The ring tasks of the bench change their inputs 1 ns after the ``ring_clk``
edge. Driven at the edge itself, the sign-off command's gate simulation of the
final netlist took a released ring reset one edge early and failed the ring
reset run (``runs/first_signoff.rst``, section 3.1). The other drivers of the
bench still change their outputs at the edge.

6. Mutants
==========

The sign-off command's mutant check, run with the bench of commit ec989a4,
caught 28 of 30 mutants over all modules (93.3%, against a bar of 85%), with 2
proved equivalent and 1 set aside, and 17 of 20 in the control logic (85%,
against a bar of 70%), with 2 proved equivalent. The bench of commit 05c32d4
caught 26 of 30 and 14 of 20.

With the port signature check, the same check was run at commit 483de74 with
``signoff run signoff/pampas_mie.toml --only bench,mutants -j 2``. Its
results are given in the following table.

==============  ========================  ====================  =================
draw            caught                    proved equivalent     survivors
==============  ========================  ====================  =================
all modules     28 of 30 (93.3%, bar 85)  2, and 1 set aside    6, 10
control logic   18 of 20 (90%, bar 70)    2                     90, 92
==============  ========================  ====================  =================

Survivor 97 of the earlier runs is caught. A run at commit 7e1ed3b, before
the response-queue case of the lmin run was added, left mutant 27 as a new
survivor (27 of 30 and 18 of 20), because the earlier traffic had caught it
only by chance in Verilator.

The following table lists the cases that catch the mutants which the bench of
commit 05c32d4 reached only through the timing of its random runs, or not at
all. Each case builds its corner from the order of its requests. In scratch
runs with the bench of commit ec989a4, each still caught its mutant with every
memory latency one cycle longer or shorter, with the ring tasks' drive delay
at 0, 0.5 and 1.833 ns, and with the ring clock moved by one core cycle.

======  ===================================  ==================================================
mutant  change                               case and check
======  ===================================  ==================================================
13      bucket compare of pad-queue entry    ``+test=lmin``, pad-queue rounds. Reads hold each
        87 stuck at 0                        entry in turn and return at least 20 cycles
                                             apart, so every write is staged while the read of
                                             its line is out, and its AW fails the scoreboard.
98      merge-buffer entry 1 merged as soon  ``+test=order``, a read behind seven writes of its
        as it is taken                       group, once in each entry. Its AR may not leave
                                             before 114 - L_min cycles after the seventh write
                                             (cipher 49, 16 cycles without a new MAC, AR delay
                                             49 - L_min).
106     ``entry_valid[3]`` inverted in the   ``+test=order``, merge-buffer entry reuse. A new
        head-hit test                        MAC revives the stale MACs of entry 3, and reads
                                             of the line fail.
108     a MAC-line victim writes no          ``+test=order``, MAC-line eviction. A read that
        eviction entry                       hits, behind a read of the evicted group, must
                                             issue its AR after the write back's B.
======  ===================================  ==================================================

The four survivors of the function checks at commit 7dbd701 were put to
the equivalence checker. Each mutated copy was proved against the RTL at the
smallest level at which its claim can hold (``make survivor-proofs`` at
commit 391d4d2, run record ``runs/survivor_proofs.rst``), and only an answer
of equivalence counts as a proof. The following table gives the verdicts.

======  =================================  ==================================  ========================
mutant  change                             proof level                         verdict
======  =================================  ==================================  ========================
6       ``spare_line == alloc_line_q``     request pipe                        undecided, argued only
        inverted in the S4 spare's
        late-allocation term
10      product bit 6 of lane 0's high     hash lanes, a line entering only    undecided, argued only
        multiplier inverted                in the first cycle of a two-cycle
                                           slot and the hash read only with
                                           ``out_valid``
90      pin term of the first-invalid      metadata cache, with pins on        proved, under the
        victim search stuck at 1           invalid ways masked                 assumption on pins
92      the fill fetch's choice of         walker                              undecided, argued only
        ``memory_node`` taken in every
        state that does not assign it
======  =================================  ==================================  ========================

The S4 spare's late-allocation term (6) is never read, because the spare is
empty in every cycle after an allocation and is loaded with a fresh compare.
An inverted product bit of lane 0 (10) adds the same constant to both halves
of every line, and the sum of the halves cancels it. That holds because no
line enters the lanes in two cycles in a row and the hash is read only with
``out_valid``. Both arguments rest on an invariant over registers that differ
between the two designs (the spare's match vector while the spare is empty,
the hash accumulator between the halves), and the checker found no relation
between the registers within its budget. If the arguments are right, no bench
case can fail on these mutants, so none was added, and both remain survivors
argued but not proved. The argument of 10 holds for four lanes. With eight
lanes lane 0 takes one word of each line in one cycle, nothing cancels the
flipped bit, and the mutant would change every hash; the mutant check draws
from the four-lane default only.

The open-lines term ``!mac_pending_stale`` (14) acts only when a merge writes
the MAC line in the cycle after the open MAC register's load was granted. The
load and a merge's read share the cache data port, and a merge writes in the
cycle after its read, so that cycle never comes. A merge in the capture cycle
is caught by the other term. The check proved this mutant equivalent with the
benches of commits efbef05 and ec989a4, and left it undecided, so a survivor,
with the bench of commit 05c32d4.

No pin names an invalid way, so the pin term of the first-invalid search (90)
cannot act. With pins on invalid ways masked, the mutated cache is proved
equal to the RTL, and without the mask the checker finds the difference at
``victim_way``. The assumption itself is not proved. Way validity is held in
the tag SRAMs, which the checker compares at their pins alone.

Survivor 92 ORs the mutant's select into the walker's match of state
``W_FILL_FETCH`` (state 9) where that match selects the next value of
``memory_node``; the note names the ``if`` inside that case item. The sign-off
command's mutated netlist shows the match at the hold end of a chain of
multiplexers, so the four states after it that assign ``memory_node``
(``W_MAC_ZERO``, ``E_CAPTURE``, ``E_DIRECT_START``, ``E_VICTIM_WRITE``) keep
their own value, and in every other state the register takes the value of the
``W_FILL_FETCH`` item: it is set whenever ``parent_counter`` is not zero.
``memory_node`` is read only through ``memory_offset`` in ``P_READ_ADDRESS``
and ``P_WRITE_ADDRESS``, one cycle each, and the mutant only ever sets it. A
state that enters these with ``memory_node`` low clears it itself
(``W_MAC_ZERO``, ``E_CAPTURE``), and the set that follows in the address cycle
lands after ``memory_offset`` has been used, so it never reaches an address.
The copy that ``make survivor-proofs`` proves makes this change ahead of the
walker's case statement, and the checker left it undecided within its budget
(627 s). An earlier copy, which dropped the set of ``memory_node`` in the fill
fetch, was not the mutant: it fails ``+test=order`` (an AR for a MAC line
never written). A hand copy of the mutant passed all ten runs in the
four-state simulator with the signatures of the RTL at commit 483de74, and
the sign-off command's run of the mutant printed the RTL's signature for the
order run. Mutant 92 is therefore argued to change no output, and not proved.

Mutant 97 lets a write also load the open MAC register. That changes only
when a later read of the group finds its MAC line, and which ways a victim
choice finds pinned, and the specification gives no cycle count for S5 and
does not say which requests load the register. No check on values can fail
on it, and only the port signature, which holds the timing of the frozen RTL,
catches it. With the bench of commit 146bf1b a hand copy passed all ten runs
in the four-state simulator. With the bench of commit 483de74 it fails seven
of them on the signature, and the sign-off command's check caught it in
``+test=reset_core``:

::

    ERROR signature cycle 17042: port signature 1aba318e over 2151 beats, expected be62a3f6

The following table gives the first cycle in which the port trace of the hand
copy differs from the RTL's (``scripts/trace_compare.py``), for the bench
before the check (commit 146bf1b) and for the bench of commit 483de74.

==================================  ==============================  ====================
run                                 146bf1b                         483de74
==================================  ==============================  ====================
``+test=workload``                  identical                       identical
``+test=random +seed=1 +depth=7``   17126                           21267
``+test=random +seed=2 +depth=2``   31490                           8576
``+test=tamper``                    identical                       identical
``+test=order``                     6674 (an AR three cycles        6936
                                    early)
``+test=lmin``                      identical                       identical
``+test=ring``                      6577                            13418
``+test=reset_core``                4478                            5851
``+test=reset_ring``                4603                            5004
``+test=reset_both``                1988 (a request taken a cycle   3288
                                    early)
==================================  ==============================  ====================

Mutant 27 holds bit 1 of the response queue's count at 0, so a queue of two
answers reads as empty and both are lost. The queue pops in every cycle
without a verified answer, so it holds two only when answers without data
meet verified ones. No run of the four-state simulator reached that, with the
bench of commit 146bf1b or of 7e1ed3b. The lmin run now reads slot 0 of 32
written groups and then their 224 empty slots back to back. The hand copy
then ends in the watchdog with 12 reads outstanding in both simulators, and
the sign-off command's check caught the mutant in ``+test=lmin``.

The full sign-off run of commit 146bf1b drew a sixth survivor, 19, over all
modules: bit 4 of the root store's SRAM address inverted. The root store
reaches its SRAM only through that one address, for the sweep that clears it
and for every read and write of the walker, so the mutant stores each root in
another word of the same macro and reads it back from there. The 256 roots
are only permuted, which no port can see. No proof was run, because the
checker compares the SRAM at its pins, where the address does differ.

7. ECO revision
===============

The ECO revision is simulated from a copy of the sources with ``eco/rtl.patch``
and ``eco/tb.patch`` applied (``make eco-src``, in
``build/pampas_mie_eco/src``). ``design_eco.json`` lists the copy's files and
the ten runs of section 2 plus ``+test=eco`` and ``+test=order +base_rule=1``.
The bench option ``+base_rule=1`` sets CTRL bit 1 in every CTRL write of a
run. Without it the ECO rule is on, so the ten base runs also run under the
ECO rule.

The testbench patch also adapts three unit benches to the patched ports:
``order_table_tb`` (the replay and ECO match rules and eviction entries under
the ECO rule, 33 checks), ``ring_tb`` (CTRL bit 1 passed on, taken as
``base_rule`` and read back, 218 checks) and ``front_tb`` (``base_rule`` tied
to 0). Each passed on the patched copy when run by hand in the simulator.

The following targets run the ECO revision.

===============================  ==========================================================
target                           what it runs
===============================  ==========================================================
``make eco-src``                 the patched copy, which fails when a patch needs fuzz or an
                                 offset (``eco-src-bad`` with one context line changed must
                                 fail)
``make eco-bench``               every run of ``design_eco.json`` on the patched copy
``make eco-xcheck``              the reset check of section 4 on the ECO RTL
                                 (``eco-xcheck-bad`` without a reset must fail)
``make eco-trace``               the port trace comparison with ``+base_rule=1``
                                 (section 7.2)
``make eco-trace-bad``           the order run without ``+base_rule=1``, whose traces
                                 must differ
``make eco-trace-signatures``    the port signatures of the copy (section 7.2), written
                                 into its ``tb/mie_port_signatures_eco.svh`` and carried
                                 into ``eco/tb.patch``
``make eco-tests-bad``           ``+test=eco`` on the base RTL and on damaged copies of the
                                 ECO RTL (``scripts/eco_tests_bad.sh``), each of which must
                                 fail with its own message
===============================  ==========================================================

7.1 The eco run
---------------

The run works at depth 2 with every memory read answered after exactly 150
cycles. It writes all lines of sixteen groups of one set in turn, so that the
early groups are evicted with their leaves written back, and a hot group in
another set. A round then sends its requests back to back: a write of slot t
to an evicted group, whose walk reads the leaf 150 cycles after its AR, the
request under test, and a read of a hot line, which hits. A request that
passes lets the hot read issue its AR before that leaf returns. A request
that waits holds the hot read until the leaf of its own group has returned.
In the rounds for fill entries 1 to 3, writes to other groups (an evicted
one, then groups never written) queue their walks first, so the group under
test takes the next fill entry. Every response is checked by the scoreboard
as in the other runs.

The following table lists the cases of the run and the RTL on which each was
seen to fail (``make eco-tests-bad``).

======================================  ===============================  ===========================================
case                                    expected                         seen to fail on
======================================  ===============================  ===========================================
read of slot 5 behind a fill of         the read passes, its data is     base RTL (the hot read's AR 461 cycles
slot 2                                  correct                          after the leaf's AR)
read of slot 6, its data bit flipped    the read passes and is           base RTL
in memory, behind a fill of slot 1      answered with the fail flag
read of slot 3 behind a fill of slot 3  the read waits                   reads pass fills of their own slot
write of slot 0 behind a fill of        the write waits                  writes pass like reads
slot 4
the write initiator of the first        the replay passes S4             a replay ignores only its own fill entry,
round replayed while the read's fill                                     as in the base revision (watchdog)
entry is pending
read of slot 6 behind a fill of slot 6  the request waits                entry 1, 2 or 3 of the table never
in entry 1, write of slot 2 behind a                                     matches (one copy for each); entry 0 is
fill of slot 1 in entry 2, read of                                       caught by the read of slot 3 above
slot 5 behind a fill of slot 5 in
entry 3
read of slot 4 behind a fill of slot 3  the read passes                  base RTL
in entry 2
CTRL written with ``base_rule`` set     CTRL reads 3, and the read       the core never takes the bit; the ring node
while 120 requests to the hot group     waits                            never keeps it (CTRL reads 1)
are queued, then a read of slot 7
behind a fill of slot 2
``base_rule`` cleared the same way,     the read passes again            base RTL
then a read of slot 1 behind a fill
of slot 0
leaf eviction: a walk evicts the        both ARs come after the B        reads pass an eviction entry of another
dirty leaf of group s with its B held                                    slot
400 cycles, then a read of group s
(slot 3) and a hit read behind it
MAC-line eviction case of the order     the hit read's AR comes after    reads pass an eviction entry of another
run                                     the B                            slot (its read of group s is slot 1)
======================================  ===============================  ===========================================

Each damaged copy changes one expression of the patched RTL: the slot
compare of ``entry_match`` replaced by 1, ``read_passes`` without the read
term, ``entry_match`` without the fill term, ``base_rule`` loaded with 0 in
``mie_config`` or ``ctrl_base_rule_q`` in ``mie_ring_node``, one entry's
match forced low, and the replay mask narrowed to fill entries of the
replay's own slot.

The rounds in entries 1 to 3 were added after the sign-off mutant check left
the group compare of entry 2 stuck at 0 as a survivor, when every round used
entry 0. A round that must wait in entry 3 is held to the return of its own
group's leaf because a full walk queue alone would also hold the request.

7.2 Trace with the base rule
----------------------------

With ``base_rule`` set, the ECO revision must behave as the base revision.
``make eco-trace`` runs the patched bench with ``+base_rule=1`` on the base
RTL and on the ECO RTL and compares every port, cycle for cycle. The base RTL
ignores CTRL bit 1, so both see the same ring frames. The results of the run
at commit 7dbd701 were as follows.

=========================================  ========================================
run                                        result
=========================================  ========================================
``+test=workload``                         identical, 13723 changes over 13723 cycles
``+test=order``                            identical, 124804 changes over 124809
                                           cycles
``+test=random +seed=1 +depth=7``          identical, 80212 changes over 80224
                                           cycles
``+test=random +seed=2 +depth=2``          identical, 46898 changes over 46913
                                           cycles
=========================================  ========================================

Without ``+base_rule=1`` the order runs differ from change 18542 on (cycle
18548), which ``make eco-trace-bad`` requires.

The patched bench keys its port signatures by ``base_rule`` too, and takes
them from ``tb/mie_port_signatures_eco.svh``, which ``eco/tb.patch`` adds.
``make eco-trace-signatures`` makes the twelve runs of ``design_eco.json``
and the workload and both random runs with ``+base_rule=1`` on the patched
copy, in both simulators. Each run with ``+base_rule=1`` must give the base
signature of the same run, and the target fails otherwise. At commit 0070f37
all four did, as the following table shows.

=================================  ==========  ==========  ====================
run with ``+base_rule=1``          Verilator   simulator   base signature
=================================  ==========  ==========  ====================
``+test=workload``                 d9bf50c4    d9bf50c4    equal in both
``+test=order``                    24014bd1    a92b388e    equal in both
``+test=random +seed=1 +depth=7``  4aba0865    6146200f    equal in both
``+test=random +seed=2 +depth=2``  d065060e    26289e97    equal in both
=================================  ==========  ==========  ====================

Under the ECO rule the workload, lmin, ring, reset_ring and reset_both runs
keep the base signatures in both simulators, and both random runs and the
tamper, order and reset_core runs differ from them.

7.3 Sign-off of the function
----------------------------

The function part of the ECO sign-off configuration was run at commit
4ce539c with ``signoff run signoff/pampas_mie_eco.toml --only
lock,design,bench,coverage,mutants -j 4``. Its results were as follows.

==========  ======  =================================================================
check       result  figures
==========  ======  =================================================================
lock        pass    2 of 2 items
design      pass    14 of 14 items
bench       pass    16 of 16 items, all twelve runs of ``design_eco.json``
coverage    pass    97.66% of lines (2130 of 2181), 98.00% of branches (1226 of 1251)
mutants     pass    29 of 30 over all modules (96.7%), 17 of 20 in control logic (85%)
==========  ======  =================================================================

The verdict was SIGNOFF PARTIAL, because the other checks were left out. No
line or branch of the patched code in ``mie_order_table``, ``mie_ring_node``
or ``mie_config`` is left uncovered. The survivors are those of the base
revision (10, 90, 92 and 97), which section 6 explains. The first run of the
same command, with the patches of commit 0d4c2d3, also passed both bars but left the group
compare of entry 2 as a survivor, which the rounds in entries 1 to 3 now
catch.

With the port signature check, the bench check of the ECO configuration was
run again at commit 483de74 (``--only bench``) and passed 16 of 16 items.
The complete sign-off run of the ECO configuration at commit 144ddd2 ran
every function check with that bench. Coverage was 97.62% of lines and
97.92% of branches, and the mutant check caught 28 of 30 over all modules
and 18 of 20 in the control logic. That run set mutants 6 and 19 aside by
the check's own rule, without proof, and drew two others, which were caught.
Its survivors are 10, 14, 90 and 92, which section 6 explains (run record of
the ECO sign-off, section 5).

7.4 Not covered
---------------

The run checks rounds sent after the CTRL transfer has ended against the new
rule, and the CTRL write is made while requests are in flight. It does not
find at the ports the request at which the bit takes effect. The ECO rounds
run at depth 2 in one set of one session, with fixed memory latency and seed
1. A ring reset clears CTRL bit 1 in the ring node while the core keeps its
``base_rule`` until the next CTRL write. The eco run checks that once,
with the base rule set and no request in flight (section 7.5).

The slot that an eviction entry holds is the slot of the last request loaded
into S4 and is never compared. The damaged copy whose reads pass eviction
entries of another slot was caught by both eviction cases because their reads
(slots 3 and 1) differ from the slot of the walk's initiator (slot 0), the
last request loaded into S4. A read of slot 0 would not catch it.

The run needs 13 evicted groups of the 16 that it writes, and seed 1 leaves
14. A set choice that leaves fewer ends the run with an error, not a pass.

The message model lets the ring change ``base_rule`` between any two S4
decisions, and the pipeline model's toggled run in any cycle (models
document, section 6). In the bench a change of the rule while fill entries of the
ECO rule are pending is checked by the eco run, in which the replays ignore
every fill entry in both rules.

The review of the ECO revision (design review, section 4) left these open.
The cases of a direct update whose first pass fails (ER-2, section 7.5) run
in three geometries: a dirty leaf at depth 3 with the root as its nearest
ancestor and the lower of two missing nodes changed, and a dirty leaf whose
one missing node is changed, below the root store at depth 2 and below a
cached node at depth 3. A change in the top one of two or more missing
nodes, a victim of level 1 or above, a memory error in place of a MAC
failure, and a failure in the second pass are not run. The rule in force has
no read-back in the core (ER-4). No rate is given for reads of other slots
while a fill of their group is pending (ER-7), and one case of it is measured
(section 7.5). The cases of section 7.5 cover a walk that evicts its own
group's MAC line (ER-1) and a write that waits for more than one fill entry
of its group (ER-6), each in one geometry. Walk 2 there evicts the MAC line
for the leaf, and finds the leaf missing because walk 1 failed on a memory
error. A walk 2 that evicts the MAC line for a parent in the same set, or
that starts after walk 1 has succeeded and another walk has evicted the leaf,
is not run.

7.5 Cases added after release 1.0
---------------------------------

The eco run has a second part (task ``test_eco_wait``), which covers the
parts of the ECO review that the first part does not reach (ER-1, ER-4, ER-6
and ER-7). It was added after release 1.0 (commit 2cbedd9), so it is not part
of the sign-off runs of that release. It was first written as a run of its
own, but the sign-off command allows a bench twelve runs at most, and
``design_eco.json`` already had twelve, so it now follows the first part in
the same run. The second part works at depth 2 with every memory read
answered after 150 cycles, as the first does, and checks every response with
the scoreboard. The whole eco run takes 70,506 cycles, about 4 s in the
simulator.

The first session builds the case of ER-1. Set s holds the leaf and MAC line
of groups g = s and s + 128. A walk that installs node (1, s ^ 0x10) there
evicts the leaf of g, and writes to two groups of the parent's set evict the
parent (1, g >> 3). A read of slot 1 of g then misses. The memory answers its
walk's read of the parent once with SLVERR, so that walk fails before it
chooses a victim in set s, and the read is answered with the fail flag. A read
of slot 3 has passed that fill entry and queued walk 2. Walk 2 installs the
parent again, takes the way of MAC line g for the leaf and writes the MAC line
back, whose B the memory holds for 400 cycles. A read of slot 5 and a hot read
behind it are sent after that write back's AW.

The second session writes sixteen groups of one set as the eco run does
(section 7.1). In two rounds a write to an evicted group starts a fill, reads
of other slots of that group miss and queue walks of their own, a hot read
shows that they passed, and a write to the last read's line follows. Had the
write been decided before that read's replay, the read would have returned
its data. In the round with two fill entries of the group, a cold group's walk
is queued between them, so that the read's replay comes well after the
initiator's. Then CTRL is written with bit 1 set and the ring is reset alone.
Both rounds after the ring reset are eco rounds (section 7.1).

The following table lists the checks of the second part and the RTL on which
each was seen to fail (``make eco-tests-bad``). The values are those of the
eco run with seed 1.

=====================================  ==================================  ======================================
case                                   expected                            seen to fail on
=====================================  ==================================  ======================================
ER-1: read of slot 3 behind the        passes S4: the hot read's AR        base RTL (211 cycles)
failing fill of slot 1                 comes less than 150 cycles after
                                       walk 1's read of the parent
ER-1: read of slot 5 and a hot read    both ARs come after the B of MAC    eviction entries retired as the write
behind it, sent after the AW of MAC    line g (533 cycles after it)        back starts (state ``E_START``)
line g
ER-1: replay of the read of slot 3     passes S4, its AR after the B of    eviction entries retired only once the
                                       MAC line g (527 cycles after it),   replay has passed S4 (no answer within
                                       and returns the line                8000 cycles)
ER-6: write to slot 3 behind a fill    the write's AW comes after the      base RTL (hot read held); writes that
of slot 2 (entry 0), a cold group's    read's AR, and the read returns     stall on fill entry 0 alone
walk (entry 1) and a read of slot 3    the older data
(entry 2)
ER-6: write to slot 0 behind a fill    the write's AW comes after every    writes that stall on fill entry 0
of slot 5 and reads of slots 6, 7      read's AR, and the read of slot 0   alone; writes that ignore fill entry 3
and 0 (entries 0 to 3)                 returns the older data
ER-4: CTRL after a ring reset alone,   bit 1 reads 0                       a ring reset that keeps
with bit 1 written as 1 before                                             ``ctrl_base_rule_q``
ER-4: read of slot 6 behind a fill     the read waits (the hot read's AR   a core that takes ``base_rule`` from
of slot 1 after the ring reset         443 cycles after the leaf's AR)     the ring node in every cycle
ER-4: read of slot 0 behind a fill     the read passes (the hot read's     base RTL
of slot 3 after the next CTRL write,   AR 33 cycles after the leaf's AR)
bit 1 clear
=====================================  ==================================  ======================================

Each damaged copy changes one expression of the patched RTL: the write match
of ``mie_order_table`` limited to fill entry 0 or blind to fill entry 3,
``eviction_retire`` of ``mie_walker`` also asserted in ``E_START`` or asserted
in ``W_IDLE`` instead of ``W_DONE``, the core's ``base_rule`` loaded in every
cycle, and ``ctrl_base_rule_q`` kept through a ring reset. The copy whose
eviction entries retire only in ``W_IDLE`` hangs the leaf eviction case of the
first part, and the eco run ends in the watchdog before the second part. Its
replay check was seen to fail only while the second part was a run of its own
(bench of commit 96caeb4). Every other copy fails the eco run with the message
of its check. At commit 96caeb4 the first part alone failed on the copy
limited to fill entry 0 and on both eviction copies, and passed on the copy
blind to fill entry 3 and on both copies of the ring bit.

With the eco run in both parts, ``make eco-bench`` passed all twelve runs,
``make eco-tests-bad`` saw every copy fail, and ``make eco-trace`` found the
four traces identical. The port signature of the eco run is 22dc89f8 in
Verilator and 81738408 in the four-state simulator, and the fourteen other
signatures did not change.

The sign-off command's function checks of the ECO configuration
(``make eco-function``, ``--only lock,design,bench,coverage,mutants -j 3``)
passed at commit 9166104. Coverage rose to 97.71% of lines and 98.00% of
branches, from 97.62% and 97.92% in the complete run of commit 144ddd2. The
mutant draw caught 28 of 30 over all modules and 18 of 20 in the control
logic, with the same survivors as that run (10, 14, 90 and 92). The bench runs
took 46 s in all in Verilator, over the 40 s at which the command notes that
gate simulation and mutants slow down.

The run also measures the service of reads of other slots while a fill of
their group is pending (ER-7), once under each rule, and prints the figures
without checking them. A write to an evicted group starts the fill, and 28
reads of the other seven slots, four of each, follow back to back. The same 28
reads are then sent again with the group cached. The following table gives
the figures of the run.

=========  =====================  ====================  ======================  ======================
rule       last answer after the  first answer after    reads per 1000 cycles   the same with the
           fill was accepted      the leaf's AR         after the first answer  group cached
=========  =====================  ====================  ======================  ======================
ECO        772 cycles             612 cycles            482.1                   500.0
base       778 cycles             617 cycles            500.0                   500.0
=========  =====================  ====================  ======================  ======================

Every read misses while the leaf is missing, so under either rule the first
answer comes only after the walk has read the leaf and the MAC line from
memory. The ECO rule answers the last read 6 cycles earlier. After the first answer both rules
serve the reads at nearly one line every two cycles, the rate of four MAC
lanes. The figures hold for this case alone: one group, a memory latency of
150 cycles and four lanes.

The tamper run ends with three cases of direct updates whose first pass
fails: one for ER-2 (task ``dropped_victim_case``), and one at depth 2 and one
at depth 3 of a node set right after the failure (task
``restored_node_case``). They were added after release 1.0 (commit 2cbedd9),
so they are not part of the sign-off runs of that release. They are part of
the tamper run rather than runs of their own, because ``design_eco.json``
already has the twelve runs that the sign-off command allows.

The case starts a session at depth 3 with memory latencies of 4 to 40 cycles
and picks a group g whose leaf, parent (1, g >> 3) and grandparent
(2, g >> 6) lie in three different sets. Slots 0 and 1 of g and one line of
each of four trigger groups in the leaf's set are written. Their leaves and
MAC lines are pushed out of the cache, and then the parent and the
grandparent, so memory holds a valid copy of each. Slot 1 is then written
again and slot 5 for the first time, which changes the cached leaf alone.
Writes to ten new groups of the parent's and the grandparent's sets, whose
paths stay out of the leaf's set, push both nodes out again, clean. One bit
of the parent is flipped in memory, and the trigger lines are read one at a
time until a walk takes the leaf's way. The direct update reads the
grandparent, which passes, and the parent, which fails. The bit is then
flipped back, as after a transient fault, and the lines below the leaf are
read. The MAC line of g is pushed out last, and the older data and MAC slot
of slot 1 are written back into memory by the testbench before slot 1 is
read once more.

The following table lists the checks of the case, the outcome that the
specification (section 8.4) gives, and the RTL on which each was seen to
fail, with seed 1, where g is group 3209, the parent node (1, 401) and the
grandparent node (2, 50).

======================================  ====================================  ==================================
check                                   expected                              seen to fail on
======================================  ====================================  ==================================
the read whose walk evicts the leaf,    answered with its data, and a second  ``walk_fails``
and a second read of its line           read issues no metadata AR
sticky bits after the update            ``tree_error`` alone                  ``no_tree_error``
AW of the leaf, the parent or the       none                                  the walker of release 1.0 (node
grandparent after the update starts                                           (2, 50)), ``path_written`` (leaf)
slot 0, written before the leaf's last  passes with its data                  the walker of release 1.0
write back
slot 1, written again after it          fails                                 none
slot 5, written only after it           zeros with the fail flag clear, as a  the walker of release 1.0
                                        line never written
slot 1 with its older data and MAC      passes with the older data            the walker of release 1.0
slot in memory
======================================  ====================================  ==================================

The second case follows a single fault in the one node between a leaf and
its nearest ancestor, once with the root store as that ancestor (depth 2) and
once with a cached node of level 2 (depth 3). It picks a level-1 node m whose
set, and at depth 3 the set of its parent (2, m >> 3), lie apart from each
other and from the leaf sets below m, and three groups below m: k, u and d.
All eight lines of each are written. Reads of never-written groups of one
set at a time, whose nodes keep out of the sets that must stay, then push out
the leaf of k (which increments its slot in the cached m), and then m, while
the leaves of u and d stay cached and dirty. Memory now holds m under its
ancestor's counter. Reads in the leaf set of u evict the leaf of u, whose
direct update has no fault, and the testbench keeps the copy of m that it
writes. One bit of m is then flipped in memory, and reads in the leaf set of
d evict the leaf of d, whose direct update fails its first pass on m. The
copy of m is put back, as after a transient fault, and the eight lines of k
and of u are read.

The following table lists the checks of the second case and the RTL on which
each was seen to fail. With seed 1, m is node (1, 200) at depth 2, below
root 200, and node (1, 432) at depth 3, below the cached node (2, 54).

======================================  ====================================  ==================================
check                                   expected                              seen to fail on
======================================  ====================================  ==================================
ARs of m during the direct update of    two, one in each pass                 the walker of release 1.0 (one),
the leaf of u                                                                 at both depths;
                                                                              ``no_first_pass`` at depth 2,
                                                                              ``cached_no_first_pass`` at
                                                                              depth 3
AWs of m during that update             one                                   none
AW of m or of the leaf of d after the   none                                  ``path_written``
update of d starts
the read whose walk evicts the leaf     answered, not failed                  ``walk_fails``
of d
sticky bits after that update           ``tree_error`` alone                  ``no_tree_error``
the eight lines of k and of u once m    pass with their data                  the walker of release 1.0, at both
is set right                                                                  depths (all sixteen fail);
                                                                              ``no_first_pass`` at depth 2,
                                                                              ``cached_no_first_pass`` at
                                                                              depth 3
======================================  ====================================  ==================================

The walker runs the first pass in the states of the second, with a flag,
``check_pass``. The flag is set when the victim is captured and cleared as
the ancestor's counter is read (``E_ANC_UPDATE``, or ``E_ANC_ROOT`` for the
root), unless a node is missing between the ancestor and the victim. In the
first pass the walker reads the ancestor's counter without changing it, and
reads and checks each missing node down to the parent (``E_DIRECT_START`` to
``E_DIRECT_UPDATE``), keeping the slot on the path for the next node down and
computing no new MAC. A failure goes to ``E_FAIL`` as in the second pass.
When the parent has passed, the flag is cleared and the walker reads the
ancestor again for the second pass. A dirty node whose parent is cached, or
of level T-1, whose parent counter is a root counter, has no missing node on
its path and is written back without a first pass. The flag depends on
registers alone, not on the tag compare of the ancestor search.

The following table lists the damaged copies of ``mie_walker`` that ``make
tests-bad`` runs. Each fails the tamper run with a message that the run on
the base RTL does not print.

========================  ==================================================  ========================================
copy                      change                                              check that fails
========================  ==================================================  ========================================
``no_tree_error``         ``set_tree_error`` without the ``E_FAIL`` term      sticky bits after the update
``path_written``          the MAC compare of ``E_DIRECT_VERIFY`` ignored, so  AW of the leaf after the update
                          the changed parent and the victim are written back
``no_first_pass``         ``check_pass`` never set, so the ancestor is        ARs of m in the update of the leaf of u,
                          incremented and each node written before the next   at depth 2
                          one is read
``cached_no_first_pass``  ``check_pass`` cleared in ``E_ANC_UPDATE``, so a    ARs of m in the update of the leaf of u,
                          cached ancestor is incremented and written at       at depth 3
                          once, while the root keeps its first pass
``walk_fails``            ``E_FAIL`` goes on to ``W_FAIL``                    the read whose walk evicts the leaf
                                                                              fails
``victim_kept``           ``E_FAIL`` writes the victim's tag back and         the watchdog: the same walk chooses
                          chooses another way, with the kept way pinned       the kept leaf again and never ends
``tag_left``              the tag of a chosen victim is never cleared         the case of a failed walk's victim
                                                                              (section 5), not this case
========================  ==================================================  ========================================

With these cases in, the tamper run takes 45,127 cycles, about 5 s in the
four-state simulator. Every run of ``design.json`` and of ``design_eco.json``
passes with the port signatures regenerated for the mended walker (``make
trace-signatures`` and ``make eco-trace-signatures``), and ``make tests-bad``,
``make eco-tests-bad``, ``make xcheck``, ``make eco-xcheck`` and ``make
eco-trace`` pass.

The sign-off command's function checks passed with these cases at commit
7dbd701. The following table gives their figures.

=============  ============  ==============  =================  ================
configuration  bench items   lines covered   branches covered   mutants caught
=============  ============  ==============  =================  ================
base           14 of 14      97.62%          97.95%             28 of 30, 18 of
                                                                20 in control
ECO            16 of 16      97.99%          98.27%             28 of 30, 18 of
                                                                20 in control
=============  ============  ==============  =================  ================

The survivors are 6, 10, 90 and 92 in both configurations (section 6).

8. Eight MAC lanes
==================

The sign-off configuration has four lanes, and ``MAC_LANES`` reaches the design
only through the top. The sign-off command refuses a bench that overrides a
parameter of the design, so ``make bench-lanes8`` copies the RTL with the
default of ``MAC_LANES`` changed to 8 and sets the testbench's own parameter
``MAC_LANES``, which sets the bound alone, to 8 as well. It runs
``+test=lanes`` on the copy and fails unless the run ends with ``BENCH
PASS``. The port
signatures hold for four lanes, so the target prints the run's signature and
compares none.

The lanes run starts a session at depth 1 with L_min 40. The memory is always
ready, returns every read after 40 cycles and every B after 40, and does not
reorder. Lines 0 to 127 are written once and the engine is left to go quiet, so
that their 16 groups are cached. Four passes of 3000 back-to-back requests
follow, with ``w_req_valid`` high throughout. Each pass prints the lines
completed per 1000 cycles between its 64th and its 2936th W handshake (writes)
or response (reads), and fails below 0.98 of 125 lines per lane, which is 980
with eight lanes and 490 with four. The memory image and the sticky bits are
checked at the end.

The following table gives the figures of the run with seed 1.

===================  ======================  ===========  ==========
pass                 lines in turn           eight lanes  four lanes
===================  ======================  ===========  ==========
writes of 16 groups  0 to 127                992.4        500.0
reads of 16 groups   0 to 127                984.9        500.0
reads of one group   0 to 7                  1000.0       500.0
writes of one group  0 to 7                  1000.0       500.0
===================  ======================  ===========  ==========

The passes over 16 groups lose 1 cycle (writes) or 2 (reads) at each wrap from
group 15 to group 0, which the tag lookahead does not predict (block
specification, section 4.1). The reads of 16 groups pass with 4.9 lines per
1000 cycles to spare, so a change that adds one more stall cycle at the wrap
makes them fail.

Sixteen mixed loops follow, each of 3000 requests over the 64 lines from line
0 to 7 on, reads and writes alternating with a read or a write first. Each
prints the requests taken per 1000 cycles over 40 wraps and the cycles lost
per wrap, and bounds nothing. With
eight lanes they lie between 888.9 and 986.1 lines per 1000 cycles (commit
54ff0eb).

The wraps run (``+test=wraps``) measures the stall at a wrap that the block
specification gives in section 4.1. A loop runs from line s of a group to line
e - 1 of the group k groups on, n = 8k - s + e lines, for every s and e from 0
to 7. Its lines are written and drained, and then max(8n, 1600) requests go
back to back to the lines in turn: all writes, all reads, or reads and writes
in turn with either first. Each loop prints the most cycles that any n
consecutive acceptances after the first pass take beyond n (eight lanes) or
2n (four lanes). The memory is always ready and returns every read exactly
L_min cycles after its AR and every B one cycle after its W. ``make
bench-wraps`` makes the run at the settings that the run record "stall at a
wrap" lists, 73 simulations that must each end with ``BENCH PASS``, and
``scripts/wrap_table.py`` prints the largest figures by k and refuses a log
with a missing or unparsed loop. The run checks no figure against a limit.

Two cases then fill the queues that writes and their MACs pass through:

* Held writes. The eight lines of 24 groups are written and drained.
  ``m_axi_awready`` and ``m_axi_wready`` are held low while 300 writes to
  random lines of those groups are presented, and raised 3000 cycles later.
  With eight lanes the run fails unless more than 64 writes were taken while
  the ports were low (128 are). Every line is read back.
* MAC bursts. The eight lines of 32 groups are written and drained. Twice, 120
  writes wait with the ports low, write i to a line of group g0 + (k0 + i) mod
  32, so that consecutive writes have different MAC lines, and the ports are
  raised 200 cycles after the last is taken. Every line is read back.

The memory image and the sticky bits are checked after each. On the RTL
before the pad queue's write order and the merge buffer's input were sized for
128 writes, both cases hang until the watchdog ends the run, each with the
other queue mended.

The other queues, counters and indices that writes, pads and MACs pass
through were read in the RTL of commit 54ff0eb for their bounds with eight
lanes. Each is bounded by the outstanding-write table, a credit or a room
signal that its producer waits for. The AXI master's B order keeps 64 entries
and holds writes back when full (block specification, section 4.1). This rests
on reading alone. No check covers the bounds beyond the two cases above, and
the order table's bound of T + 1 evictions was taken from its own comment.

With eight lanes and ``+port_signature=print``, every run of ``design.json``
passes in the four-state simulator at commit 54ff0eb. The workload run printed
``lines_per_kcycle`` 974 (writes 997.4, reads 994.8, mixed 973.8), ``mac_lanes``
8 and ``read_verify_cycles`` 6. No check aims at the open-line pair's rules for
walker writes, merges and victim searches. The random, order and tamper runs
reach them as they come, and nothing counts how often. The order run needs the
rule for victim searches, and hangs without it.

Everything that eight lanes add is selected by ``MAC_LANES``. Synthesis of the
four-lane top at commit 54ff0eb gives a netlist and register list
byte-identical to those of run 20, and every run of ``design.json`` passes
with its port signature in the four-state simulator. The configuration with eight lanes is
synthesized by ``make synth-lanes8`` but has not been laid out, timed,
reset-checked (``make xcheck`` has no lane parameter) or checked for
equivalence. A copy of the ECO revision's RTL with the default of
``MAC_LANES`` changed to 8 by hand passed all twelve runs of
``design_eco.json`` in the four-state simulator at commit d9eaaf1, with the
same workload figures as the base. No make target repeats that run.

``make ci`` runs ``make bench-lanes8``.
