==============================
PAMPAS-MIE design review
==============================

1. Review of the plan
=====================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below gives the failing case they
worked through, its severity, the fix now in the specification, and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Write-buffer entries held until B cap sustained writes at
       64 / (60 + B latency) lines per cycle, 0.84 at a B latency of 16.
     - high
     - The entry is freed at the W handshake; the line address stays in the
       outstanding-write table until B.
     - bench ``workload`` with B latency 40
   * - DR-2
     - AR left with the cipher request, so data answered in 30 cycles waited
       about 20 cycles for its pad.
     - high
     - AR leaves L_min cycles before the pad's exit (ring register LMIN).
     - bench ``lmin`` at L_min 0 and 30
   * - DR-3
     - With 4 lanes the 7-cycle read path took 8 cycles, up to 15 with
       back-to-back R beats.
     - high
     - Compare and read-buffer read share a stage; with 4 lanes
       ``m_axi_rready`` takes one beat every two cycles.
     - ``read_verify_cycles`` in every bench run, back-to-back beats in
       ``lmin``
   * - DR-4
     - AXI does not order same-line transfers across IDs or channels; an
       evicted line could be refilled ahead of its write back.
     - high
     - Reads wait at S4 for outstanding writes of their line, writes wait for
       outstanding reads (buckets), one AWID, and the walker waits for each B.
     - bench ``order`` with a reordering memory
   * - DR-5
     - A toggle-based key commit flipped on a ring reset and was missed after
       a core reset; a key change between pad and hash mixed two keys.
     - high
     - Four-phase handshake with held data; loads only while disabled and
       drained; the core ignores the ring while it is in reset.
     - bench ``ring``, ``reset_ring``, ``reset_core``
   * - DR-6
     - The 256-cycle root sweep outlasted a minimum reset; a warm reset with
       the same keys let old data verify again.
     - high
     - Both sweeps end before ``w_req_ready`` can rise; a core reset clears
       the key-loaded state and the integration notes require new keys.
     - bench ``reset_core``
   * - DR-7
     - Write MACs arrive about 55 cycles after their MAC line left the open
       lines, causing unmasked read-modify-writes and possible eviction.
     - high
     - Merge buffer keyed by MAC line; pinned ways are never victims.
     - bench ``order`` (three streams on one set)
   * - DR-8
     - A stalled sibling write reused a stale miss and started a second walk,
       losing an increment.
     - high
     - S2 to S4 are flushed and refilled from the skid queue after a walk;
       every walk first looks its lines up again.
     - pipeline model; bench ``order`` (sibling writes on a missing leaf)
   * - DR-9
     - Sixteen cold walks filled the ordering table and none could progress.
     - high
     - One walk at a time, a walk queue of 4, and eviction entries only for
       the active walk, so the table never fills.
     - messages model deadlock check; bench ``order`` (cold strided, T = 7)
   * - DR-10
     - The same-cycle stall crossed the die (about 780 ps); a 64-entry compare
       in S2 took about 830 ps.
     - high
     - Skid queue beside the tags; the outstanding-write compare is
       registered at S3 and only ORed at S4.
     - placed timing at SS (first placement run record)
   * - DR-11
     - Clock insertion to the farthest registers (540 um) came to 360 to
       415 ps against 380 ps.
     - medium
     - Trunk of few large buffers on wide M6 and M7.
     - ``make check-clock`` on run 12: 381.3 ps, still 1.3 ps over
       (``runs/signoff_layout.rst``); on run 15, with the denser power
       grid, 390.7 ps (``runs/power_grid.rst``)
   * - DR-12
     - No stated supply feed, so the 2% IR target could not be judged.
     - medium
     - Feed points on the M9 straps at a 50 um pitch per rail, stated in the
       integration notes. Each bump is taken as a 16 um pad over the straps,
       since a point feed on M9 (0.4 ohm a square) reads the pad's own
       spreading resistance as drop.
     - sign-off power sources written by ``scripts/power_sources.py``
       (``runs/first_signoff.rst``)

2. Second review of the plan
============================

A second reading of the plan found the following cases. Each held for the
plan; the specification carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A request under a dirty leaf being evicted matched nothing (the entry
       named the parent), refetched the old copy and failed falsely or lost
       increments.
     - high
     - Eviction entries name the evicted line itself and stall its group, in
       both revisions, until the write back's B.
     - bench ``order`` (request to a node whose eviction is pending); bench
       ``eco`` on the ECO revision (reads behind a leaf and a MAC-line
       eviction)
   * - SR-2
     - A later write to a line could overtake an older write held in a side
       queue behind a read.
     - high
     - No side queue: reads wait at S4 in arrival order, and data writes wait
       at the head of the write channel, in S5 order.
     - bench ``order`` (two writes while a read is outstanding)
   * - SR-3
     - An eviction whose parent missed needed further fills and evictions,
       so 2T entries did not bound a walk and it could hang.
     - high
     - The path is updated top-down directly in memory, without allocating a
       way, so an eviction never causes another.
     - messages model; bench ``random`` at T = 7
   * - SR-4
     - A write through a node that failed its check gave the tampered node a
       valid MAC on eviction.
     - high
     - A failing node is never installed; its read initiator fails, its
       write initiator is dropped with ``write_dropped`` and ``tree_error``.
     - bench ``tamper`` (tamper, then a sibling write)
   * - SR-5
     - Address bits on DES parity bits gave 32 lines the same pad, so two
       swapped lines with equal counters verified.
     - high
     - The tweak uses only DES-effective key bits.
     - reference model self-test (each address bit), bench ``tamper`` (swap)
   * - SR-6
     - After a core reset the controller paired old AW and R beats with new
       transfers.
     - high
     - The controller's AXI port is reset with ``rst_n`` and discards its
       transactions within the 16-cycle minimum reset.
     - bench ``reset_core`` (memory model reset with ``rst_n``)

3. Review of the specification
===============================

The specification changes parts of the plan (one walk at a time with a walk
queue, ordering entries only for leaf nodes and MAC lines, a skid queue that
keeps requests until S4, direct updates for evictions, the outstanding-write
stall at S4, read buckets, four MAC lanes). It was reviewed in the same way
before the RTL of the changed units was written. Cases were worked by hand;
nothing was simulated.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - A read one or two cycles after a write of its line was compared with
       the outstanding-write table before the write's entry existed, took the
       new counter with the old MAC, and failed on legal traffic.
     - high
     - The entry is written when the write passes S4, and S3 also compares
       with the entry written in that cycle.
     - bench ``order`` (read right after a write of its line)
   * - SP-2
     - In the ECO revision a read of another slot queued its own walk, and
       the replayed write initiator then matched that read's fill entry and
       stalled for ever.
     - high
     - Replays are compared with eviction entries only; entries retire by an
       index kept in the walk queue; the next walk starts after the replay.
     - pipeline model (replay check, PAMPAS-MIE ordering and transaction models,
       section 6.3); bench ``eco`` on the ECO revision (a write initiator
       replayed with a younger read's fill entry pending), seen to hang when
       a replay ignores only its own entry (verification plan, section 7.1)
   * - SP-3
     - A load that kept the key restarted counters at zero under the same
       key, so a pad was used twice and old data verified again.
     - high
     - The ring node refuses a load unless all four KEY words were written
       since the last load.
     - bench ``ring`` (load without new key words)
   * - SP-4
     - A walk pinned a parent, its leaf and the open lines in one set and
       then waited for ever for a way for its MAC line.
     - high
     - The parent counter is held in a register, so the parent is pinned only
       until its child is checked.
     - messages model; bench ``random`` at T = 7
   * - SP-5
     - A read stream took every hash slot and starved writes and walks.
     - medium
     - A write or walker line that has waited 4 slots takes the next one, and
       ``m_axi_rready`` is held low for it.
     - bench ``order`` (read stream with writes)
   * - SP-6
     - The walker applied the MAC-line zero rule to a stale cached leaf while
       the open counter register held newer counters, and installed a zero
       MAC line.
     - medium
     - The walker takes the leaf from the open counter register when it
       holds it.
     - bench ``random``
   * - SP-7
     - A direct update incremented the ancestor before checking the path, so
       one transient failure lost a whole subtree.
     - medium
     - A first pass checks the whole path; nothing changes unless every node
       passes.
     - bench ``tamper`` (verification plan, section 7.5): the case of ER-2,
       a first pass that fails on a level-1 node below the root store and
       below a cached ancestor, after which the node is set right and the
       lines below it verify, and a direct update without a fault, which
       reads the node in both passes
   * - SP-8
     - Full pad queue, outstanding-write table or response queue had no stall
       rule; a read without an AR was counted in a bucket for ever.
     - medium
     - S5 and S4 stall on full resources; only reads that issue an AR are
       counted.
     - bench ``workload`` and ``random``
   * - SP-9
     - A stale status copy let the ring master enable the engine while the
       load transfer was still busy; the write was ignored silently.
     - medium
     - ``status_fresh`` and the sticky ``ring_refused``; the sequence waits
       for ``transfer_busy`` to clear.
     - bench ``ring``
   * - SP-10
     - KEY and HPOW could be read over the ring, so any ring master could
       forge MACs.
     - medium
     - Both are write-only.
     - bench ``ring``
   * - SP-11
     - Interface gaps: ``m_axi_bready`` during the sweep, the response count
       across a core reset, and a ring transfer pending at a core reset.
     - low
     - Tables corrected; a core reset acknowledges a pending transfer without
       acting on it.
     - bench ``reset_core``

4. Review of the ECO revision
=============================

The ECO revision's rule (specification, section 8.2) and its ring bit were
reviewed as the plan was, from the requirements and the changed
specification and interface alone. The review worked cases of reads passing
fills of other slots, two walks of one group, replays, the bit changing under
stalls and resets alone, and recomputed the table bound: at most 4 fill
entries and T + 1 = 8 eviction entries, 12 of 16. It found no fault in the
stall and pass decision itself. The following table gives the cases that it
reported and what followed. Open entries are listed in the verification
plan's weaknesses too.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - ER-1
     - Walk 2 of group g, queued by a read that passed, evicts MAC line g
       (unpinned, in the set of the parent it fills). Its eviction entry
       stalls the replay of walk 2's initiator, and the text let the entry
       live until the walk ends, after the replay.
     - high, text
     - No fault in the RTL: the walker retires every eviction entry of a walk
       when the walk ends or fails, after its write backs' B and before the
       replay. Section 8.1 now says so.
     - bench ``eco`` and ``order`` (eviction cases). The second part of bench
       ``eco``, added after release 1.0, runs walk 2 of a group, queued by a read
       that passed, and evicts the group's MAC line to make room for the
       leaf. A read of the group and a hot read behind it issue their ARs
       after the write back's B, and the replay returns the line. It fails
       when eviction entries retire as the write back starts, or only after
       the replay. The same eviction for a parent that walk 2 fills in the
       MAC line's set is not run (verification plan, section 7.5)
   * - ER-2
     - A direct update whose first pass fails: the text has the victim's tag
       cleared when it is chosen and also has the victim stay in the cache.
       If the tag is cleared, a dirty leaf is dropped and its old copy in
       memory still verifies.
     - high
     - The specification (section 8.4) states the behaviour and its cost:
       on a failed first pass the walker sets ``tree_error``, drops the
       victim, whose tag it cleared at the choice, changes nothing in memory
       and goes on with the walk. The victim's increments are then lost and
       its older copy verifies. The walker of both revisions does so (SP-7).
     - bench ``tamper`` runs failing paths. Its case for ER-2 evicts a dirty
       leaf at depth 3 whose direct update fails its first pass on the
       parent, and reads the lines below the leaf once the fault is gone:
       the leaf's older copy verifies, a line first written after it reads
       as never written, and the older data of a line written again after it
       verifies (verification plan, section 7.5)
   * - ER-3
     - The outcome table said a second walk of a group whose fill failed
       fails the same way, but a walk that failed on a victim's path leaves
       the group's own lines able to succeed.
     - medium
     - With the RTL's behaviour (ER-2) a failure on a victim's path does not
       fail the walk, so the row holds as written.
     - text only
   * - ER-4
     - The rule in force has no read-back in the core; after a ring reset
       alone CTRL reads 0 while the core keeps the base rule, and a
       read-modify-write of CTRL then switches the core to the ECO rule.
     - medium
     - Not changed: the plan gives the reset value (ECO rule on), and a
       STATUS read-back would add cells beyond the change. The integration
       notes ask the ring master to carry the bit in every CTRL write and to
       write it again after every core reset.
     - listed weakness. The second part of bench ``eco``, added after
       release 1.0, writes CTRL with bit 1 set, resets the ring alone and checks that
       CTRL bit 1 then reads 0, that a read of another slot behind a fill
       still waits, and that it passes after the next CTRL write. It fails
       when a ring reset keeps the ring node's bit, or when the core takes
       the bit in every cycle (verification plan, section 7.5)
   * - ER-5
     - A CTRL write refused as busy leaves the old rule, yet the next
       ``status_fresh`` was promised to show the new one.
     - low
     - The interface (section 4) makes the promise depend on ``ring_refused``
       being clear.
     - text only
   * - ER-6
     - Outcome rows: a failed walk has no replay; a write waits for every
       pending fill of its group, up to 4 walks; a write initiator has no
       response.
     - low
     - The specification now states all three. A failed walk retires its
       entries and replays nothing, so a read held on its entry then misses
       and queues a walk of its own (sections 8.1 and 8.3, outcome table of
       section 8.2). A write waits until every fill entry of its group has
       retired, up to 4 walks (section 8.2). A write initiator has no
       response, whether it is replayed or dropped (sections 8.2 and 8.3).
       The row of a failing group no longer gives ``tree_error`` for a read,
       because the RTL sets it only for a dropped write and a failed direct
       update. The interface specification's outcome for a write and a
       pending fill (section 5) says the same.
     - bench ``tamper`` runs failed walks of reads and of a write and checks
       the fail answers and the sticky bits. Bench ``eco`` holds a write
       behind one fill entry of its group. The second part of bench ``eco``,
       added after release 1.0, holds a write behind two and behind four fill entries
       of its group and checks that it is decided after the last one has
       retired. It fails when writes stall on fill entry 0 alone or ignore
       fill entry 3 (verification plan, section 7.5).
   * - ER-7
     - Statements missing for verification: whether a request that queues a
       walk frees its skid-queue entry, the meaning of an S3 hit, flush and
       S4 decisions in one cycle, the sharing of the tag macros, the line
       rate of sibling reads under the ECO rule, and the crossing register
       of bit 1.
     - low
     - The specification now states that a request that queues a walk
       leaves the skid queue and returns its credit, what an S3 hit means,
       and that S4 decides nothing in a flush cycle or while the walker
       chooses a victim (section 6.1). It states how the sweep, the walker
       and S2 share the tag macros (section 7), and the rule that limits
       reads of other slots while a fill of their group is pending (section
       8.2). No rate is given for those reads, because none has been
       measured. Bit 1 is the ring node's ``ctrl_base_rule_q``, carried by
       the CTRL transfer and declared as a held crossing in the ECO
       configuration (section 11.3).
     - text only for the new statements. Bench ``eco`` runs reads of another
       slot that miss and queue walks of their own. The second part of bench
       ``eco``, added after release 1.0, measures their rate in one case, which is
       printed and not checked; the specification still gives no rate
       (verification plan, section 7.5). The sign-off crossings check passed
       on the ECO configuration at commit 59b8f01 (7 of 7 items).
