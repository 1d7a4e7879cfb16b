..
   ============================================================================
   models.rst
   PAMPAS-MIE ordering models and transaction model
   ============================================================================

==========================================
PAMPAS-MIE ordering and transaction models
==========================================

1. Models
=========

The ordering of requests, walks and evictions is checked by two Murphi models,
which are compiled with Rumur and run exhaustively. The message model
(``model/mie_messages.m``) treats each transfer as one atomic message. It
covers the ordering table, the walker, evictions, direct updates, the AXI
same-line rules and a memory that reorders. The pipeline model
(``model/mie_pipeline.m``) runs stages S2 to S5 cycle by cycle. It covers the
skid queue, flushes, replays, the one-cycle loop of the ordering table and the
open counter register. Both models carry the ECO rule and the ring bit
``base_rule`` (section 6). A transaction-level model in Python
(``model/mie_tlm.py``) gives the expected responses and memory image for the
testbench. It uses the crypto functions of the reference model.

The following table gives the result of each model, from one run of
``make model`` at four threads on commit e890d6e. The machine was shared
with other jobs during the run (load average about 11 to 14 on 15 cores).

========================  =============  ==========  ========================
model                     states         run time    result
========================  =============  ==========  ========================
message model             3,257,342      85 s        no error, 12 covers hit
pipeline model, fixed     1,399,730      155 s       no error, 8 covers hit
pipeline model, toggled   1,474,580      194 s       no error, 8 covers hit
TLM self-test             69 checks      33 s        69 passed, 0 failed
========================  =============  ==========  ========================

The search itself takes about 24 s (message model), 31 s (fixed run) and 43 s
(toggled run), and the rest of the time goes on the liveness proof, which runs
on one thread. The TLM time was taken in a run of the self-test alone on the
same commit. Each model must finish within 300 s, and ``make`` fails when one
of them reports an error, leaves a cover unhit or runs over that limit.

Both models include the fixes for the counterexamples in section 5. Each fix
can be switched off by a constant at the top of its model, and
``make -C model counterexamples`` checks that the rule as written still fails
with the expected message.

2. Message model
================

2.1 Scope
---------

The tree has depth 2, so leaf nodes (0, g) lie under one node of level 1 (the
parent) and root counter 0. The following table gives the size of the model.

=====================================  =====================================
item                                   size in the model
=====================================  =====================================
groups                                 2, with 2 data lines each
cache                                  1 set of 2 ways, shared by both leaf
                                       nodes, both MAC lines and the parent
skid queue, walk queue                 2 and 2 entries
requests per run                       4, of which at most 3 writes
AXI write channel                      4 transfers, applied in issue order
tampering                              at most one line per run (leaf 0, the
                                       parent or data line 0)
``base_rule``                          changed freely between two requests
=====================================  =====================================

The set is shared by every line on purpose. The index function of the
specification (section 7) puts a leaf beside its own parent, for example leaf
(0, 18) and node (1, 2) in set 0x12 at depth 2, and that case yields
counterexample CX-1.

A read takes its counter and stored MAC at S5 and is answered when the memory
serves it. The memory serves outstanding reads and applies queued writes in
any order. Node lines carry their counters and the counter under which their
MAC was computed. A data MAC is modelled as the pair (data value, counter).

A dirty leaf whose parent is missing is written back by a direct update
(specification, section 8.4), which reads the parent twice. The first read
checks it against the root and changes nothing. If it fails, ``tree_error``
is set, the victim is dropped and the walk goes on. Otherwise the root is
incremented, the second read checks the parent again against the old root,
and the parent and then the leaf are written. The second read can fail only
when the parent is tampered with between the two reads. At depth 2 the path
of a direct update is the parent alone and its ancestor is always the root,
so the model has no path of several missing nodes and no cached ancestor
other than the root. The TLM self-test runs those (section 4).

2.2 Checks
----------

The following table lists the checks. A message that arrives in a state that
expects none (a B for the walker while it waits for none, a B with no data
write outstanding, or a B out of order) is an error.

===============================================  =============================
check                                            kind
===============================================  =============================
one copy of a line in the cache                  invariant
a line is never filled while it is present       assertion at install
merge only into a MAC line in the cache          assertion
a read returns the last write accepted before    assertion at the response
it, and fails only after tampering
a node check fails only after tampering          assertion
every write increments its counter exactly once  invariant, outside evictions
every node in memory verifies against its        invariant, outside evictions
parent counter, and one under a zero counter     and after a failed second
is zero                                          pass
after draining, memory and the MAC hold the      invariant
last write
no data read served while a write of its line    assertion at the memory
is on the AXI write channel
a write waits at the head of the write channel   guard, cover
while a read of its line is outstanding
every request is answered or dropped             liveness
===============================================  =============================

The liveness property requires that a drained state can be reached from every
state, so it finds deadlocks and livelocks in which nothing can drain.

Tampering marks a line as failing its check but keeps its counters, so the
invariant on nodes in memory is kept after tampering. It therefore checks
that a direct update whose first pass fails leaves the root and the parent
as they were. A failure in the second pass leaves the root incremented over
a parent written under the old root, as the specification allows, and turns
the invariant off for the rest of the run. A copy of the model that
increments the root and then reads the parent once, with this invariant,
fails it within 73,113 states (run by hand).

2.3 Covers
----------

Every run must hit these covers: read of a never-written line, read passing a
fill entry of its group (ECO rule), read waiting at S4 for a write, write
waiting for a read at the head of the write channel, request stalled by an
eviction entry, walker waiting with every way pinned, dirty MAC line written
back, direct update, direct update that rewrites the node held for a fill, walk
ending on a failed node, direct update failing its first pass, and direct
update failing its second pass.

2.4 Left out
------------

The message model leaves out the open registers, the merge buffer timing, the
pad queue, the response queue, range checks, early read data and RRESP errors.
The cipher and hash are replaced by exact comparisons. Tampering replaces a
line with one whose check fails, so replay attacks are not modelled there (the
TLM self-test covers them). After tampering, the data checks are off and only
the structural checks and liveness remain.

3. Pipeline model
=================

3.1 Scope
---------

One rule firing is one ``clk`` cycle. In every cycle the model freely chooses
an arrival on the west edge, whether the walker takes a step (or, after making
a way free, finds that the leaf fails its check), and whether one outstanding
write receives its B and merge. This covers every latency of the memory and
the walker. The following table gives the size of the model.

=====================================  =====================================
item                                   size in the model
=====================================  =====================================
groups                                 3 (2 data lines in group 0, 1 in
                                       groups 1 and 2)
cache                                  1 set of 4 ways, round-robin victims
skid queue, walk queue                 3 and 2 entries
requests per run                       4, of which at most 3 writes
``base_rule``                          chosen at the start of a run (fixed
                                       run), or also changed at the end of
                                       any cycle (toggled run)
=====================================  =====================================

Four ways is the least size that can drain. With three ways the model
deadlocks (run by hand, 1,116,270 states): the open counter and open MAC
registers pin two ways of other groups, and a walk needs two ways for its leaf
and MAC line. No permanent pin may be added to the set without a fifth way.

The stages follow the specification (section 6.1). S2 reads the tags, S3
compares them and compares a read with the outstanding-write table, and S4
checks the ordering table and decides. S5 loads the open counter register when
the group changes and increments it for a write. A walker tag write and a
replay flush S2 to S4 in the same cycle, and the replayed initiator enters S2
ahead of the skid queue.

3.2 Checks
----------

The following table lists the checks.

================================================  ============================
check                                             kind
================================================  ============================
no lost increment (DR-8): the counter held by     invariant
the design equals the writes that passed S5
a write never queues a walk while a fill entry    assertion at S4
of its group is pending (the one-cycle loop)
no double fill: a line is never installed while   assertion at install
present, and a leaf never while the open counter
register holds it
no stale lookup: a request passes S4 only if      assertion at S4
its leaf and MAC line are in the cache now
a read passes S4 only if no older write of its    assertion at S4
line is in S5 or the outstanding-write table
S5 finds its lines, and the open counter          assertion at S5
register is written back to its own way
the walker fills a MAC line with zeros only if    assertion at install
the current counters of its group are zero
no deadlock with the walk queue full (DR-9)       liveness, with the cover
                                                  "walk queue full with a miss
                                                  at S4"
================================================  ============================

Every run must also hit these covers: replay flushing a request stalled at S4,
read passing a fill entry of its group, read queueing a second walk of its
group, walker waiting with every way pinned, and walk failing after an
eviction. The toggled run must also hit the base rule coming back while two
walks of one group are pending, and the base rule holding a read on a fill
entry of another slot. These two covers hold trivially in the fixed run.

3.3 Left out
------------

The pipeline model leaves out data values, the merge buffer (a merge is taken
with the B), the AXI channels, node levels above the leaf, and the stages
before the skid queue. Credits and ``w_req_ready`` are replaced by a skid queue
that refuses arrivals when full. A walk installs at most the leaf and the MAC
line, so a failing walk frees one way without filling it.

4. Transaction-level model
==========================

The TLM runs one request at a time to completion, with the cache of the
specification (128 sets of 4 ways, round-robin victims, the walk of section
8.3 and the eviction of section 8.4, with the fix for CX-1). Its memory image
is a dictionary from 34-bit line address to the 512-bit line, laid out as in
section 2.3 of the specification. The following table gives its interface.

=========================================  ====================================
call                                       result
=========================================  ====================================
``MieTlm(key128, hpow, region_base,``      engine with an empty cache and zero
``meta_base, depth, memory)``              roots
``write(address, ciphertext)``             False when dropped (range or a
                                           failed node)
``read(address, tag, rresp_error)``        ``(tag, data, fail)``
``memory``                                 the memory image
``status``                                 sticky bits by name
``data_reads``, ``meta_reads``             line addresses read from memory
``load(...)``, ``reset()``                 new session, and core reset
``evict_all()``                            writes back every dirty line, for
                                           checks of the image only
``tree_verifies(line)``                    checks a line's path from its root
                                           in memory, raises on a failure
``base_rule``                              the ring bit, False after
                                           ``reset()``
``order_stall(write, line, entry,``        True when the request at S4 waits
``replay)``                                for the entry (section 6.5)
=========================================  ====================================

Metadata lines in the image depend on the order of evictions, which the RTL
may choose differently, so only data lines and read responses are exact
references. ``evict_all`` has no counterpart in the design.

A direct update takes two passes over the missing nodes, from the top down,
as the walker does. The first fetches and checks each node and keeps only
the counter for the next one down. A node that fails there sets
``tree_error`` and drops the victim, and the roots, the cached counters and
the image stay unchanged. The second pass increments the ancestor, and
fetches, checks, updates and stores each node again, so ``meta_reads`` holds
every missing node twice. A failure in the second pass needs memory to change
between the passes, which cannot happen while the TLM runs a request.

``python3 model/mie_tlm.py`` runs the self-test (69 checks): never-written
reads without a memory read, write then read, later write wins, range errors,
RRESP errors, evictions over seven groups of one set, a leaf in the set of its
parent, tampered data line, MAC slot, leaf and level-1 node (fail flags,
``tree_error``, ``write_dropped``), replay of old data and metadata, a new
session, random traffic at depths 1, 2 and 3, the ECO rule (section 6.5), and
direct updates. These run at depth 2 below the root store, and at depth 3
below the root store and below a cached level-2 node. In each, a dirty leaf
below a missing level-1 node is written back without a fault and must read
the path top-down in both passes, and a second one whose first pass fails on
the changed level-1 node must change nothing. Once the node is set right,
the lines of the first leaf and of an untouched group verify, the older lines
of the dropped leaf verify, and its line written after its last write back
fails. A failure in the top one of two missing nodes is not run.

5. Counterexamples
==================

Each counterexample below becomes a bench case. Cases CX-1 to CX-3 show
defects in the rules as written, and each needs a change to the
specification. The loop check and the replay check (section 6.3) show that a
check of the model works.

5.1 CX-1, stale parent installed after a direct update
------------------------------------------------------

A walk reads a node from memory, checks it, and then chooses a victim
(section 8.3, step 3). If the victim is a dirty child of that same node, and
the node is missing from the cache, the direct update (section 8.4) increments
the counter above the node and rewrites the node in memory with the child's
slot incremented. The walk then installs the copy it read before, which lacks
that increment. The leaf in memory carries a MAC under the new counter, but the
cached parent holds the old one.

At depth 2 the leaf (0, 18) and its parent (1, 2) share set 0x12. The TLM
reproduces the case with three writes in a fresh session, each to slot 0 of
groups 18, 146 and 17 (lines 144, 1168 and 136). The write to group 146 evicts the clean
parent, and the walk of group 17 fills the parent and evicts the dirty leaf
(0, 18). A read of line 144 then returns zeros with the fail flag clear, as if
never written, because the stale parent gives the leaf a zero counter. If the
parent is written back later, the lost increment also reaches memory.

The bench case writes these three lines with distinct data, reads all three,
and expects the data with the fail flag clear and ``tree_error`` clear. The
exact victims depend on the round-robin pointers, so the case should also run
with a fourth and fifth group of set 0x12 (274, 402) between the writes.

Fix in the models: when a direct update rewrites the node that the walker holds
for a fill, the held copy takes the rewritten counters. Choosing the victim
and completing its eviction before the node is read would serve too.

5.2 CX-2, read right behind a write of the same line
----------------------------------------------------

A read compares its line with the outstanding-write table in S3, but a write
enters the table only when it passes S5. A write in S4 and a read of the same
line in S3 in the same cycle therefore miss each other. The read passes S4 one
cycle later while the write is in S5.

The model found this with a replayed write followed by a read of its line. The
simplest bench case is a write of line A followed in the next cycle by a read
of A, with A's leaf and MAC line in the cache (read any line of A's group
first). The read takes the new counter from the open counter register but the
old MAC, because the new MAC is not merged yet, so it returns the fail flag.
Its AR is also issued while the write of A is outstanding, which the memory
model of the testbench should flag. Expected: the read returns the written data
with the fail flag clear, and no AR of A is issued before the B of the write.

Fix in the model: S4 compares a read with the outstanding-write table and with
the write in S5 in every cycle of its stall.

5.3 CX-3, MAC line filled as zeros from a stale leaf
----------------------------------------------------

The walker fills a MAC line with zeros when the leaf holds eight zero counters
(section 8.3, step 4). While the open counter register holds the leaf, the
cached copy can still be all zeros after writes. A walk of another group that
evicts the MAC line and then fails never replays its initiator, so the open
register keeps the leaf. A later request of the first group walks, finds the
leaf present, and takes the zero test from the stale copy.

The model (with five requests) found: reads of groups 2 and 0 fill the set, a
write of group 2 increments the open register, a read of group 1 evicts MAC
line 2 and fails on its leaf, and a read of group 2 then fills MAC line 2 with
zeros. In the design the failing walk must install an ancestor in the set of
group g before its leaf fails. At depth 2 with g = 18: read line 144 (fills
leaf 18 and MAC line 18 as zeros), write line 144, wait for the B and the merge,
then read a line of group 17 after tampering leaf (0, 17) in memory. Leaf
(0, 17) must have been written and evicted before, and node (1, 2) must be
missing, so that the walk installs (1, 2) in set 0x12 and the victim is MAC
line 18. The read of group 17 fails as expected. A read of line 144 must then
return the data with the fail flag clear.

Fix in the model: the walker takes the leaf counters from the open counter
register when that register holds the leaf.

5.4 Loop check
--------------

Delaying a new fill entry by one cycle breaks the one-cycle loop of section
8.1. The pipeline model then reports a second walk queued by the next sibling
write, so the check of DR-8 is shown to work. This is no defect of the
specification. The bench case is two writes of sibling lines in consecutive
cycles with their leaf missing. Both must be read back with their data, and
the walker must read the leaf once.

6. ECO rule
===========

6.1 Rule in the models
----------------------

Both models apply the rule of the block specification (section 8.2). At S4 a
read stalls on a fill entry of its own slot and passes a fill entry of another
slot of its group unless ``base_rule`` is set. A write stalls on every fill
entry of its group, every request stalls on an eviction entry of its group,
and a replayed initiator is compared with eviction entries only. A read that
passes with a hit goes on to S5, and one that misses queues a walk with a fill
entry of its own. The walk queue therefore can hold two walks of one group,
and the second finds its lines present and replays at once unless they were
evicted in between.

The message model lets the ring change ``base_rule`` between any two S4
decisions. The pipeline model runs twice. In the fixed run the start state
sets ``base_rule`` to 0 or 1 for the whole run. In the toggled run the bit can
also change at the end of any cycle, which is when the core register changes,
so S4 sees the new value from the next cycle on. A request stalled at S4 is
decided again in every cycle under the value of that cycle.

6.2 Findings
------------

No run of the rule as specified found an error. With reads passing fill
entries, with a second walk of a group queued by such a read, and with the rule
changed while both walks are pending, the models keep every check of sections
2.2 and 3.2: no lost increment, no double fill, no stale lookup, no read ahead
of a write of its line, a read returning the last write accepted before it, and
liveness. A read that passes a fill of another slot returns what it would have
returned in arrival order, because a write to its own line ahead of it is
either in S5 or the outstanding-write table, or is the initiator of a fill
entry of the same slot.

The rule change adds states in which the base rule meets two fill entries of
one group, one of them written under the ECO rule by a read. The toggled run
reaches them (cover "base rule back on with two walks of one group pending")
and they drain. It adds 74,850 states (5%) to the fixed run, because
``base_rule`` changes the next state only when a read of group 0 meets a fill
entry of the other slot of group 0.

6.3 Replay check (SP-2)
-----------------------

A replayed initiator must ignore the fill entries of later walks of its group.
With the constant ``REPLAY_SEES_FILLS`` set, the replay is compared with them
like any request, and the pipeline model reports that the liveness property
"every request answered or dropped" is violated. In its trace a write of line 1
(group 0, slot 1) misses and queues a walk, and a read of line 0 (slot 0)
reaches S4 with a miss three cycles behind it. Under the ECO rule the read passes
the write's fill entry and queues a second walk of group 0. When the walker
replays the write, the replay meets the read's fill entry and stalls, and the
read's walk cannot start until the replay has passed. With ``base_rule`` fixed
at 1 no second walk of a group is ever queued, so the check fails only under
the ECO rule or after a change of the rule.

The bench case (SP-2) writes line 8g + 1 of a group g whose leaf misses and
reads line 8g in the next cycle. Both must complete, and later reads of both
lines must return their data. The case is run in a fresh session, where the
read returns zeros without an AR, and again after line 8g has been written and
the leaf evicted by writes to four other groups of its set, where the read
returns that data. A second form makes the first request a read of line 8g + 1
and writes ``base_rule`` = 1 while both walks are pending, so that the read
initiator meets the base rule with a later fill entry of its group. The
crossing delay varies, so this form is repeated with several delays between
the requests and the CTRL write.

6.4 Decisions
-------------

The ECO rule rests on these decisions, which the models had to make and the
specification now states (PAMPAS-MIE block specification, sections 8.2 and
11.3).

1. A read that passes a fill entry and misses at S3 queues a walk of its own
   with a fill entry, rather than waiting for the pending walk (decision 4 of
   section 7).
2. A replayed initiator ignores fill entries in both rules (decision 3 of
   section 7, and section 6.3).
3. A walk whose lines are present when it starts reads nothing and replays its
   initiator at once.
4. ``base_rule`` changes at a clock edge, and the request at S4 in the next
   cycle is the first to see it. No entry is written, rewritten or retired by a
   change, so fill entries written under one rule stay valid under the other.
5. Writes never pass, so the assertion of the one-cycle loop (section 5.4)
   still holds for every write. It is relaxed for reads that pass under the
   ECO rule, which may queue a second walk of their group.

6.5 Transaction-level model
---------------------------

The TLM runs one request at a time, so the cycle of a decision, the one-cycle
loop and the crossing of ``base_rule`` are not visible in it. It holds the
rule as ``order_stall``, which gives the decision at S4 for one request and
one entry under either value of ``base_rule``. Its self-test checks the
following.

* ``order_stall`` gives the table of the specification, section 8.2, for both
  values, and a core reset restores the ECO rule.
* A small model of the pipe in the test runs 150 random sequences of 12
  requests over six lines in three groups of one set, with the rule fixed and
  again with ``base_rule`` changed at random between decisions. S4 decides in
  order, walks run one at a time, and a walk first fills its lines and later
  replays its initiator, so reads of other slots pass with a hit and with a
  miss. Leaf nodes and data lines are tampered in some cases. Every response,
  every data line and the sticky bits must equal those of the same requests run
  in arrival order. So the bench can take the TLM's responses in arrival order
  as the reference under either rule.
* A rule that lets a read pass a fill entry of its own slot must give a
  different response in at least one of 150 cases.

The self-test prints how often reads passed a fill entry. In the run of
section 1, reads passed a fill entry of another slot 43 times with a hit and
86 times with a miss under the ECO rule, and 24 and 36 times with the rule
toggled. The wrong rule gave a different result in 12 of 150 cases.

It cannot check that writes stall, because a write that passed a fill entry
of another slot would change nothing that a transaction model sees. The
pipeline model's loop assertion checks it. The pipe in the test is a model
written for the test, not the RTL.

7. Decisions
============

The models rest on these decisions, which the specification does not state.

1. A walk ends when its replayed initiator passes S4. Until then the walker
   starts no other walk, the leaf and MAC line of the walk stay pinned, and its
   fill entry stays valid.
2. A walk pins only its own group's leaf and MAC line. An ancestor can be a
   victim once its child has taken the counter from it.
3. A replayed initiator ignores fill entries. A replayed read still waits for
   the outstanding-write table, although the message model never reaches that
   case.
4. A read that passes a fill entry under the ECO rule and misses queues its
   walk with a fill entry of its own.
5. Eviction entries are written for clean victims too, and every eviction
   entry is retired when the walk ends.
6. A direct update through a node under a zero counter takes the node as zeros
   without a read.
7. The cycle in which the walker writes a tag flushes S2 to S4, and S4 takes no
   action in that cycle. The victim is chosen and its tag cleared in one
   cycle, with the pins of that cycle.
8. A read stalled at S4 by the outstanding-write table is released when no
   entry of its line is left (re-checked each cycle).
9. On a change of group, S5 writes back and loads the open counter register in
   one cycle.
10. Writes, all with AWID 0, are applied by the memory in issue order. Reads
    and writes are reordered freely.
11. The message model takes any way that is not pinned as the victim, which
    covers round-robin order. The pipeline model uses one round-robin pointer
    that moves past each installed way.

8. Running
==========

``make -C model`` builds and runs the message model, the pipeline model in
its fixed and toggled runs, and the TLM self-test. The toggled run is the
pipeline model with ``RULE_CHANGES`` set, made by ``sed`` in the build folder.
``make -C model counterexamples`` runs the five variants of sections 5 and 6.3,
each of which must fail. They stop at the first error, so their state
counts vary from run to run with the thread timing, except the replay check,
whose liveness failure is found only after the whole search (1,373,434 states
in 170 s with the model files of commit e890d6e, where all five variants
failed as expected). Verifier
sources, binaries and logs with the traces go to ``build/models/``. Rumur comes from Debian's ``rumur`` package
(version 2025.02.02).
