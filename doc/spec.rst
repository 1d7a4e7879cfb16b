..
   ============================================================================
   spec.rst
   PAMPAS-MIE block specification
   ============================================================================

=====================================
PAMPAS-MIE memory integrity engine
=====================================

1. Design
=========

PAMPAS-MIE checks the integrity and freshness of one 64-bit LPDDR5X-9600
channel of a client SoC. It sits between the encryption lanes on its west edge
and the memory controller on its east edge, and runs on one core clock ``clk``
of 1.2 GHz. Every 64-byte data line has a 56-bit version counter and a 56-bit
MAC. The counters are kept in an 8-ary counter tree whose top counters (the
roots) are held on die. Keys and configuration arrive over a register ring on
its own 200 MHz clock ``ring_clk``.

For each line written, the engine increments the line's counter, computes a MAC
over the ciphertext and keeps it in memory beside the data. For each line read,
it recomputes the MAC and compares it with the stored one, and returns the line
with a fail flag. The counter nodes that hold the counters are themselves
protected by MACs keyed with their parent's counter, up to the on-die roots.

The design is one level, ``pampas_mie``, implemented flat. The functional ECO
is a second sign-off configuration of the same level, ``pampas_mie_eco``.
Ports and ring registers are given in the interface specification
(PAMPAS-MIE interface specification).

2. Protected memory and counter tree
====================================

2.1 Addresses
-------------

A request carries a 40-bit byte address. Bits 5:0 are ignored. The line
address is bits 39:6. The protected region starts at the line address
``REGION_BASE`` and the metadata region at ``META_BASE`` (ring registers). The
line number ``A`` of a request is its line address minus ``REGION_BASE``
(34-bit, modulo 2^34).

The tree depth ``T`` (ring register, 1 to 7) fixes the size of the protected
region at 256 x 8^T lines. A request with ``A >= 256 x 8^T`` lies outside the
region. A read outside the region is answered with the fail flag, and a write
outside it is dropped and sets the sticky status bit ``range_error``. The two
regions must not overlap (integration notes).

2.2 Tree
--------

The following table gives where each counter and MAC lives. ``g = A >> 3`` is
the line's group. A node of level ``k`` with index ``n`` is written (k, n).

====================================  ==================  ===========
item                                  held in             slot
====================================  ==================  ===========
counter of data line A                leaf node (0, g)    A[2:0]
MAC of data line A                    MAC line g          A[2:0]
counter of node (k, n), k < T-1       node (k+1, n >> 3)  n[2:0]
counter of node (T-1, n)              root counter n      (on die)
====================================  ==================  ===========

The root index of line A is ``A >> 3T`` (0 to 255).

A node line holds eight 56-bit counters and its own 56-bit MAC. Counter c_i
occupies bits [56i+55:56i], the MAC bits [503:448], and bits [511:504] are
zero. A MAC line holds eight 64-bit slots; slot i bits [64i+55:64i] hold the
MAC of data line 8g+i, and the top eight bits of each slot are zero.

A counter of zero means that the child was never written. Its content is then
all zeros by definition and is not read from memory, so no initialization
sweep of memory is needed. A read of a never-written data line returns zeros
with the fail flag clear, and issues no memory read. A MAC line whose leaf node
holds eight zero counters is taken as zeros and is not read either. Counters
are 56 bits wide and wrap; at one write per cycle a counter cannot wrap within
the life of a part.

2.3 Metadata layout
-------------------

Metadata lines lie at ``META_BASE`` plus the line offsets in the following
table, modulo 2^34. The layout is fixed for the largest tree (T = 7) so that it does not
depend on the depth.

=========================  ======================================
line                       offset from ``META_BASE`` (lines)
=========================  ======================================
MAC line g                 g
node (0, n)                2^26 + n
node (1, n)                2^27 + n
node (2, n)                2^27 + 2^23 + n
node (3, n)                2^27 + 2^23 + 2^20 + n
node (4, n)                2^27 + 2^23 + 2^20 + 2^17 + n
node (5, n)                2^27 + 2^23 + 2^20 + 2^17 + 2^14 + n
node (6, n)                2^27 + 2^23 + 2^20 + 2^17 + 2^14 + 2^11 + n
=========================  ======================================

3. Cryptographic functions
==========================

3.1 Pad cipher
--------------

The pad cipher is two-key triple DES (encrypt with K1', decrypt with K2,
encrypt with K1'), built as in the reference article "DES and TDES pipelined
hardware" (sections on the DES algorithm, on the hardware implementation of DES
and on the hardware implementation of TDES): one round per pipeline stage, 48
stages, S-boxes as logic, and the key halves C and D rotated stage by stage
beside the data (left for encryption, right for decryption). The tables (IP,
FP, E, P, S1 to S8, PC-1, PC-2 and the shift schedule) are the standard DES
tables. The FP and IP between the three passes cancel and are not built.

The 128-bit ring pad key gives K1 = key[127:64] and K2 = key[63:0], each in
DES bit order (Verilog bit 63 is DES key bit 1). The tweak places the 34-bit
address X on the 34 lowest key bits of K1 that DES uses, skipping the parity
bits (Verilog bits 0, 8, 16 and so on): X[0] goes to K1 bit 1, X[6] to bit 7,
X[7] to bit 9, and X[33] to bit 38. K1' is K1 XOR the tweak. Every address bit
therefore changes the effective key. K2 is not tweaked.

The 64-bit plaintext is ``{kind[7:0], counter[55:0]}``. The kind is 8'h00 for a
data line and 8'h10 + k for a node of level k. The pad is the low 56 bits of
the ciphertext. X is A for a data line and n for node (k, n).

3.2 Hash and MAC
----------------

A 512-bit line is eight 64-bit words, word i being bits [64i+63:64i]. Its hash
is the XOR over i = 0 to 7 of word_i times H^(8-i), carryless in GF(2^64) with
the polynomial x^64 + x^4 + x^3 + x + 1 (bit j of a word is the coefficient of
x^j). The eight powers H^1 to H^8 are ring registers. The engine never computes
a power.

A data line's MAC is the hash of its ciphertext, bits 55:0, XOR the pad of
(kind 0, the line's counter, X = A). A node's MAC is the hash of its eight
counters, each zero-extended to 64 bits, XOR the pad of (its level's kind, its
parent's counter for it, X = n). A MAC line carries no MAC of its own.

The Python reference model (``model/mie_crypto.py``) implements these
functions and writes the test vectors in ``tests/cases/``.

4. Sizing
=========

4.1 Lanes
---------

``MAC_LANES`` sets the number of carryless multipliers. Eight lanes take one
line per cycle, and four lanes take one line per two cycles. The first unit
estimates came to about 105,000 cells at eight lanes and 76,500 at four, of
which the hash lanes took 57,000 and 28,500. Four lanes come nearer the first
estimate for the block, 82,000 cells, so ``MAC_LANES`` is 4, and the line rate
target is one line per two cycles (500 lines per 1000 cycles). In the first
synthesis, eight lanes took about 22,000 cells more than four (run record
"first synthesis at full size").

With eight lanes the RTL takes one line per cycle on sequential lines. The
units around the lanes are sized for it as the following table gives.
Everything that eight lanes add is selected by ``MAC_LANES`` and absent with
four. Synthesis of the present RTL with eight lanes (``make synth-lanes8``,
commit 54ff0eb) gives 195,315 cells, 53,517 of them registers, and 62,857 um2
of cell area, against 140,963 cells, 36,849 registers and 46,941 um2 with
four. Eight lanes are not laid out or timed, so whether they fit the outline
and meet the period is not known.

==========================  ===========  =============  ==========================
unit                        four lanes   eight lanes    reason
==========================  ===========  =============  ==========================
hash slot                   2 cycles     1 cycle        section 9.2
skid queue and credits      8            16             credit return, section 6.1
write buffer                64 entries   128 entries    held about 72 cycles
outstanding-write table     64 entries   128 entries    held about 58 cycles plus
                                                        the B latency
pad-queue write order       64 entries   128 entries    one per outstanding write
merge-buffer input          8 MACs       128 MACs       one per outstanding write
open lines                  one counter  pair of        section 6.3
                            and one MAC  entries, tag
                            register     lookahead
==========================  ===========  =============  ==========================

A write holds its write-buffer entry from the west handshake to its W
handshake, and its outstanding-write entry from S4 until its B has arrived and
its MAC has been merged. At one write per cycle, 128 entries cover a B latency
of up to about 60 cycles. Every write holds one entry of the pad queue's write
order until its W is staged, and its MAC one entry of the merge buffer's input
until it is placed, so neither queue can fill while the table has room. The
AXI master's B order keeps 64 entries and holds writes back when full, so at
one write per cycle a B latency beyond about 60 cycles slows the stream. The
lanes run of ``make bench-lanes8`` with the B latency changed by hand from 40
to 70 cycles took 867.1 writes per 1000 cycles at commit 54ff0eb, and at 55
cycles 992.4.

The lookahead predicts that the group after the last one looked up comes
next, and the open-line pair loads that group's lines before its first
request reaches S5 (section 6.3). The lines of a group that it did not predict
are loaded only once its first request is in S3, and S5 waits for them. At a
wrap from the last group of a range to the first, the first group was not
predicted. Where the first group has six lines or fewer, the load of the
second can come too late as well, and where the last group has one line, the
load of the first takes its entry before it reaches S5. In a loop that
alternates reads and writes, a merge into the MAC line of a group being read
also drops that line from the pair once a pass.

The following table gives the stall at a wrap in a loop of back-to-back
requests over the n lines of a range, as the most cycles beyond n that any n
consecutive acceptances take. The range runs from line s of a group to line
e - 1 of the group k groups on (n = 8k - s + e, k of 12 or more). Every
request hits and the memory is always ready (R data at L_min, B one cycle
after W). The figures are the largest over every s, e and L_min.

===============================  ======  =====  ============================
range                            writes  reads  reads and writes in turn
===============================  ======  =====  ============================
s = 0 and e = 0                  1       2      5
first or last group partial      9       8      15 (14 with n even)
===============================  ======  =====  ============================

Under these conditions the stall depends only on s, e, L_min and the kind of
loop. T and the ordering rule take no part, since no walk starts and the
ordering table stays empty, and the groups between two wraps are loaded
ahead. Reads and writes in turn lose 5 cycles on group boundaries only with
L_min 0 or 47, and 3 otherwise. ``make bench-wraps`` at commit 467a204 runs
every s, e, kind and L_min (0 to 48) for k = 12 to 16, and k up to 36 at T of
1, 2, 3 and 7 and under both rules, and gives these figures at every k (run
record "stall at a wrap").

A data read waits at S4 while a write of its line is outstanding (section
9.4), so the figures assume a range long enough that no read finds its
line's write outstanding. Ranges of fewer than 12 groups lost up to 104
cycles a wrap in the run.

With four lanes S5 takes a line every two cycles, and loops of writes or of
reads of 4 groups or more lose no cycle at a wrap. Loops that alternate take
up to 2,046 cycles per 1000 lines with 12 groups or more, where 2,000 is one
line per two cycles, and up to 2,186 over 129 lines, whose reads wait at S4
for the writes of the pass before.

4.2 Planned size
----------------

The block is planned at 140,963 cells after synthesis, 22 of them SRAM macros,
and 179,496 standard cells after layout without fill and tap cells, as built
in run 20 (commit 4cff737).
These figures replace the first estimate of about 82,000 cells. The function is
unchanged.

The following table gives the cells of each unit in the synthesized netlist of
run 20 beside its first estimate, as ``make size`` prints them. Flops, clock
gates and macros keep their instance names in the flat netlist. Every other
cell is counted in the unit whose registers it drives (98,116 cells). A cell
that drives several units is counted in the unit whose registers drive it
(3,588), else in that of the nearest register it drives (1,677), and the 154
constants at output ports in the unit of their port. An inverter at a flop is
one on its D or QN pin. The estimates of the walker and of the reset
synchronizers were part of those of the ordering table and of the ring node.

.. Generated by scripts/size_by_unit.py from build/pampas_mie/synth; do not edit.

==========================  =================  =======  ======  ===========  ==================  ======  ======  ======
unit                                 estimate    cells   flops  clock gates  inverters at flops     XOR  AND-OR   other
==========================  =================  =======  ======  ===========  ==================  ======  ======  ======
request pipe                            3,000   12,134   5,812           81               1,181   1,493   1,806   1,761
ordering table                          3,000    1,652     802           20                  81       1     607     141
walker                      in ordering table    9,157   1,833           11                 833     949   3,515   2,016
metadata cache                          6,000   13,338   4,852           57               1,199      53   5,241   1,936
root store                                500      166       0            0                   0       0      93      73
pad cipher                             27,000   47,460  11,508           49               9,738   2,317  13,787  10,061
pad queue                                 500    9,268   2,661          192                 973   1,158   1,870   2,414
hash lanes                             28,500   26,575     974            4                 566   7,008   6,198  11,825
slot arbiter and read path               none    6,425   2,667           10                 813      60   2,442     433
line buffers                            2,000    1,218     130            0                 609       0     317     162
AXI master                              2,500    8,642   4,053          133               1,104       9   2,622     721
ring node                               3,500    4,893   1,553            0               1,543       5   1,557     235
resets and scan ports            in ring node       35       4            0                   5       0       0      26
total                                  76,500  140,963  36,849          557              18,645  13,053  40,055  31,804
==========================  =================  =======  ======  ===========  ==================  ======  ======  ======

Most of the difference lies in the registers. The 36,849 flops, 557 clock
gates and 18,645 inverters at flops make 56,051 cells, and the remaining logic,
84,912 cells, is near the first estimate. Synthesis maps every register to
DFFHQN, the one rising-edge flop of the library that has a scan twin (DFFHQx4
has none), and its only output is inverted. Every register also keeps its own
polarity for the equivalence and RTL checks, so a bit passed unchanged from one
flop to the next takes an inverter (10,699 of them). Clock gates drive 31,182
of the flops, which need no hold multiplexer. Adders are few, and the netlist
contains no full-adder cell. Synthesis leaves the full adder out because its
sum output built slow three-input XORs in the product trees of the hash lanes.

The following table gives the reason for each difference of more than 1,000
cells.

==========================  ==========  ====================================================
unit                        difference  reason
==========================  ==========  ====================================================
pad cipher                  +20,460     Each of the 48 stages holds the 64-bit block, 79
                                        bits of side data and the key halves still needed
                                        (11,508 flops), and each bit passed on takes an
                                        inverter. The round logic alone, 26,165 cells, is
                                        within the estimate.
request pipe                +9,134      The outstanding-write table holds 64 entries of 52
                                        bits in flops (3,328), the intake a 512-bit data
                                        register and the skid queue 664 flops. Most of the
                                        1,493 XOR cells compare each request with all 64
                                        entries.
pad queue                   +8,768      Beside the two-port register file, each of the 128
                                        entries keeps five state bits and a 12-bit bucket
                                        (line bits 11:0) in flops, and the write order is a
                                        64-entry queue (2,661 flops and 192 clock gates in
                                        all). The searches over the 128 entries and the
                                        bucket match take 5,442 cells.
ordering table and walker   +7,809      The walker holds two 512-bit lines and eight 56-bit
                                        counters and values (1,833 flops) and selects words
                                        from them (3,515 AND-OR cells).
metadata cache              +7,338      The merge buffer (3,042 flops), the open lines
                                        (1,016), the dirty bits of all 512 lines and the
                                        victim pointers of the 128 sets (768) are flops.
                                        Without its registers the unit is near its
                                        estimate (7,230 cells).
slot arbiter and read path  +6,425      This logic had no estimate. It holds four 512-bit
                                        line registers (staged write data, R data, transport
                                        and response) with their tags and MACs, 2,667 flops.
AXI master                  +6,142      The AR delay queue holds 64 entries of 41 bits in
                                        flops (2,643), and the W skid buffer two of 553 bits
                                        (1,108 flops and 885 inverters).
hash lanes                  -1,925      Within the estimate. The four multipliers map to
                                        XOR, AND and AND-OR cells.
ring node                   +1,428      The ring and core sides each hold the eight hash
                                        powers and the key (1,248 of the 1,553 flops). These
                                        flops have no clock gates and hold their value
                                        through a multiplexer. The logic alone, 1,823 cells,
                                        is below the estimate.
==========================  ==========  ====================================================

Layout adds 38,555 standard cells in run 20: 14,520 buffers, 16,140 hold
buffers, 7,429 inverters and 244 tie cells, with 222 other cells. Synthesis
leaves the buffering of its 157 nets of high fan-out to layout.

5. Units
========

The following table lists the units with their macros.

==================  ===========================================  ==========================
unit                function                                     macros
==================  ===========================================  ==========================
request pipe        west intake, write-buffer allocation,        none
                    transport, skid queue, stages 2 to 5,
                    outstanding-write table
ordering table      16 pending updates, walk queue               none
metadata cache      tags, data, open-line registers (open-line   8 x 256x128 data,
                    pair with eight lanes), merge buffer,        4 x 128x64 tags
                    victim choice
walker              tree walks, evictions, direct updates        none
pad cipher          48-stage TDES with key pipeline              none
pad queue           pads and expected MACs                       1 x 128x64 two-port
hash lanes          MAC_LANES multipliers, cross-lane XOR,       none
                    reduction
line buffers        64 writes (128 with eight lanes) and 64      8 x 64x256 (12 with
                    reads, two banks each                        eight lanes)
root store          256 root counters                            1 x 256x64
AXI master          AW, W, B, AR, R, IDs, same-line order        none
ring node           ring protocol, registers, crossings          none
==================  ===========================================  ==========================

SRAMs, clock gates and synchronizers are instantiated only through wrappers
(``mie_sram_*``, ``mie_regfile_128x64``, ``mie_clock_gate``, ``mie_sync``,
``mie_reset_sync``).

6. Request pipe
===============

6.1 Stages
----------

Requests carry no line data past the west edge. A request passes these stages.

========  ============================================================
stage     action
========  ============================================================
S1        West registers. A write's data is written into the write
          buffer at the entry allocated to it.
T1, T2    Transport registers from the west edge to the tag area.
SQ        Skid queue, 8 entries (16 with eight lanes). An entry is
          kept until its request leaves S4 (to S5, to the walk queue, or
          answered or dropped out of range), so a flush can refill S2 to
          S4 from it.
S2        Tag read of set(g) in the four tag macros. With eight
          lanes a request of the group last looked up reuses that
          result instead (section 6.3).
S3        Tag compare for leaf node (0, g) and MAC line g, range
          check, and the compare of a read's line with the
          outstanding-write table.
S4        Ordering check (section 8) and the decision: stall, pass
          to S5, queue a walk, or answer/drop out of range.
S5        Counter from the open counter register (loaded from the
          cache when the group changes), increment for a write, stored
          MAC from the open MAC register for a read, cipher request,
          pad-queue entry, outstanding-write entry for a write. With
          eight lanes the open-line pair takes the place of both
          registers.
========  ============================================================

``w_req_ready`` is a register driven from credits that cover S1, T1, T2 and the
skid queue, one credit for each skid-queue entry, and it is high only while the
engine is enabled, the sweep has ended and a write-buffer entry is free. The
ordering stall reaches only the skid queue and S2 to S4. A credit returns 9
cycles after its request was taken, because the return is registered, so eight
lanes take 16 credits and a skid queue of 16 entries.

A flush empties S2 to S4 and refills them from the oldest request in the skid
queue that has not passed S4. S2 to S4 are flushed whenever the walker writes a
tag, and when a walk's initiator is replayed. A request replayed from the walk
queue enters S2 ahead of the skid queue.

S4 takes no decision in a flush cycle. In that cycle no request passes to S5,
queues a walk, retires a fill entry or leaves the skid queue, and no
out-of-range request is answered or dropped. S5 is not flushed and goes on. The
request that was at S4 is sent again from the skid queue and is decided after
the flush. S4 is also held, without a flush, for two cycles each time the
walker reads the pins of a set and chooses a victim, so that no request can
enter S5 and pin a way after the pins were read. When a victim is found, its
tag is cleared in the second of these cycles, which is then a flush cycle too.
Its eviction entry, if it takes one (section 8.1), is written in the same
cycle, so the next decision is compared with the entry.

A request that queues a walk leaves the skid queue at S4 and returns its
credit, as a request that passes to S5 does. From then on only the walk queue
holds it, with its line, tag and write-buffer entry. A write's write-buffer
entry stays allocated until its W handshake, or until its walk fails (section
8.3). A flush therefore never sends such a request again. It comes back only as
the walk's replay, which takes no skid-queue entry and returns no credit.

An S3 hit means that the tag words read in S2 hold both leaf node (0, g) and
MAC line g as valid lines of set g[6:0]. The open-line registers take no part
in it. S5 takes the lines from them or loads them from the cache (section 6.3).
Tag data are present only in the first S3 cycle, so S3 keeps the result and the
two ways for a request that waits at S4. The result cannot go stale while the
request waits, because a tag write flushes S2 to S4 and S4 is held while the
walker chooses a victim. From S5 on, the request's two ways are pinned (section
7).

6.2 Outstanding-write table
---------------------------

The outstanding-write table holds 64 entries in pipe order (128 with eight
lanes). An entry is written
when a write passes S4 and holds the line address, the write-buffer entry and
the place of the MAC line in the cache. It is freed when the write's B has
arrived and its new MAC has been merged into the cache. A read is compared at
S3 with every valid entry and with the entry that the write leaving S4 writes in
that cycle. A read whose line matches stalls at S4 until the matched entries
are freed, so that its data and MAC are read after the write's.

S5 stalls while a resource that its request needs is full: a pad-queue entry
(every read that needs data and every write), the AR queue (reads), the
outstanding-write table (writes, checked at S4) or the response queue (reads
answered without data).

6.3 Open lines and merge buffer
-------------------------------

The open counter register holds the leaf node of the group in use, with its way
and a dirty flag. Writes increment its counters. When a request of another
group reaches S5, the register is written back to the cache if dirty and then
loaded with the new group's leaf node. The open MAC register holds the MAC line
of the group in use for reads. A merge into a MAC line that the open MAC
register holds invalidates that register.

With eight lanes the open-line pair takes the place of both registers, so that
S5 does not stall when the group changes. Each of its two entries holds the
leaf node of one group and, for reads, its MAC line. S5 uses the entry of its
group, and the pair alone makes S5's requests to the data port, in this order
of priority:

1. the leaf node and MAC line of S5's group,
2. the write back of a written entry of another group,
3. the lines of the request in S3,
4. the lines of the group after the last one looked up.

An entry is loaded only when it is not S5's, has no load in flight and has
been written back. A request in S2 of the group last looked up reuses that tag
result, which leaves the tag port free in 6 of every 8 cycles of a sequential
stream, and those cycles read the tags of the next group for item 4. A walker
tag write discards both tag results. An entry is dropped when the walker
writes a tag or data of its line, and its MAC line when a merge or the walker
writes it. While the walker holds S4 to choose a victim, every entry that S5
does not use is dropped and none is loaded until the walker reads the pins
again, so that the pair pins no more ways than the two registers. The walker
takes the counters of its group from the entry that holds it.

A write's new MAC goes to the merge buffer (4 entries, keyed by MAC line). Each
entry gathers the MACs of one group with a slot mask and is merged into the
cache in one read-modify-write. An entry is merged when it holds all eight
slots, when a MAC of a fifth group arrives, or after 16 cycles without a new
MAC.

7. Metadata cache
=================

The cache holds 512 lines of 64 bytes (32 KB) in 128 sets of 4 ways. MAC lines
and counter nodes of every level share it. The set of a line is:

====================  ===================================
line                  set
====================  ===================================
MAC line g            g[6:0]
node (0, g)           g[6:0]
node (k, n), k >= 1   n[6:0] XOR {k[2:0], 4'b0000}
====================  ===================================

The leaf node and the MAC line of one group share a set, so one tag read finds
both. A tag word (one 128x64 macro per way, row = set) holds a valid bit, a
3-bit line kind (0 to 6 for a node level, 7 for a MAC line) and the 26-bit
index. Dirty flags are registers. The line of (set s, way w) lies in data macros
4w[1] to 4w[1]+3 at row {s, w[0]}; macro j holds bits [128j+127:128j].

The four tag macros have one port, shared by the sweep, the walker and S2, in
that order of priority. A read enables all four macros at one set, and a walker
write enables only the macro of its way. The walker reads the set of its group,
the sets of ancestors of its group or of a victim, and the set in which it needs
a victim. It writes a tag when it clears a chosen victim and when it installs a
node or a MAC line. S2 waits in every cycle in which the walker uses the port
and while the sweep runs. Read data appear in the next cycle on one bus, which
S3 and the walker both see, and belong to whichever had the port.

A victim is the first invalid way of the set, or else the next way in
round-robin order that is not pinned. A way is pinned while it is held by the
open counter or MAC register or an entry of the open-line pair, by a request in S5, by a merge-buffer entry, by
a valid outstanding-write entry (its MAC line), or by the current walk. If every
way of the set is pinned, the walker waits.

A core reset and every key load clear the tags of all 128 sets and the 256 root
counters by a sweep of 256 cycles, during which ``w_req_ready`` is low.

8. Ordering and walks
=====================

8.1 Ordering table
------------------

The ordering table holds 16 entries of pending updates. An entry holds a node
address (level and index), a counter slot, and its kind:

- A fill entry is written when a request misses at S4 and its walk is queued.
  It names the leaf node (0, g) of the request's group, which also stands for
  MAC line g, and the slot A[2:0]. The walk queue keeps the entry's index, and
  the entry is retired when the walk's initiator, replayed, passes S4, or by
  the walker when the walk fails, which replays nothing (section 8.3).
- An eviction entry is written when the walker chooses a leaf node or a MAC
  line as a victim, clean or dirty. It names the evicted line. Every eviction
  entry of a walk is retired when the walk ends or fails, which comes after
  the B of each of its write backs and before the initiator is replayed, so a
  replay never waits for an entry of its own walk.

Nodes of level 1 and above take no entry, because no request names them and
the walker handles one walk at a time.

Every cycle the request at S4 compares its group's leaf node and MAC line with
all 16 entries. In the base rule, any match stalls the request pipe. A miss
without a match queues a walk and writes a fill entry in the same cycle, and
the next request is compared against it. This is the one-cycle loop:
back-to-back writes to sibling lines whose leaf node misses must see the first
one's entry, or two walks would fill the same node and one increment would be
lost.

A replayed initiator is compared with eviction entries only, never with fill
entries: its own entry is the one it retires, and any other fill entry of its
group can only belong to a read of another slot (section 8.2). The walker
sends the replay once and then waits, writing no tag, until the replay has
passed S4, so no flush can occur in that time. The walk stays at the head of
the walk queue until then, and the next walk starts only after the replay has
passed S4.

The walk queue holds 4 walks. A miss with a full walk queue stalls at S4. A
walk keeps its place and its fill entry until its replay passes S4, or until it
fails and its initiator has been answered or dropped. Fill entries are at most
4 and the active walk writes at most T + 1 eviction entries, so the table never
overflows and a walk is always admitted with its whole path held.

8.2 ECO rule
------------

The ECO revision (``pampas_mie_eco``) lets a read pass a fill entry of its own
group whose slot differs from the read's slot. Writes never pass a fill entry,
and eviction entries stall every request of their group, in both revisions.
The ring bit ``base_rule`` (CTRL bit 1) restores the base rule. Its reset value
0 selects the ECO rule. The base revision has no such bit and always applies the
base rule.

The following table gives the decision at S4 for a request that meets an entry
of its own group. Entries of other groups never stall a request, even in the
same set. A request that meets several entries takes the strictest outcome.

==========================  ===================================  ==========================
request and entry           ECO revision, ``base_rule`` = 0      ``base_rule`` = 1, and the
                                                                 base revision
==========================  ===================================  ==========================
read, fill entry of the     stalls until the entry retires,      same
same slot                   when the initiator's replay passes
                            S4 or when the walk fails. After a
                            replay it looks up again behind
                            the replay. A failed walk neither
                            replays nor flushes, and the read
                            then misses and queues a walk of
                            its own
read, fill entry of         passes to S5 and is answered         stalls as above
another slot, S3 hit        without waiting for the initiator
read, fill entry of         queues a walk with a fill entry of   stalls as above
another slot, S3 miss       its own (or stalls while the walk
                            queue is full)
read of another slot,       passes as above. The walk it         stalls until the failed
its group's fill fails      queues reads the nodes again and     walk retires its entry,
its node check              fails the same way while memory is   then misses and walks again
                            unchanged. The read is answered      with the same outcome
                            with the fail flag and zeros, and
                            ``tree_error`` is not set
write, fill entry of any    stalls until every fill entry of     stalls until every fill
slot                        its group has retired, up to 4       entry of its group has
                            walks (the initiator's and those     retired, normally one walk
                            of reads of other slots that
                            passed it)
any request, eviction       stalls until the walk that made the  same
entry                       entry ends or fails
replayed initiator          compared with eviction entries       same
                            only, never with fill entries. A
                            replayed read also waits for the
                            outstanding-write table. A
                            replayed write goes on as any
                            write and has no response
initiator of a failed walk  not replayed. The walker retires     same
                            its fill entry, answers a read
                            with the fail flag and zeros, and
                            drops a write, which sets
                            ``write_dropped`` and
                            ``tree_error`` and has no response
==========================  ===================================  ==========================

A read that passes returns the data and fail flag of the last write to its
line accepted before it, as under the base rule. Any such write is either in S5
or the outstanding-write table, which hold the read (section 6.2), or it is the
initiator of a fill entry of the read's own slot, which stalls the read. The
rule therefore changes only the order in which reads of different lines of one
group are answered, and the order of their AR requests. Under the base rule a
read that met a fill entry issues its AR after the initiator's replay has passed
S4. Under the ECO rule a read that passes with a hit can issue its AR and be
answered before the initiator.

A read that passes with a miss takes its place in the walk queue. When its walk
starts, the walker usually finds the leaf and MAC line present, reads nothing
and replays the read at once. If they were evicted in the meantime, the walk
fills them again. Two walks never fill the same line, because the walker runs
one walk at a time and each walk looks the lines up before it fills them.

Fill entries of one group therefore follow a fixed pattern. At most one belongs
to a write, and it is then the oldest entry of the group. Every other entry
belongs to a read, each of a different slot. A replayed initiator ignores fill
entries because every other fill entry of its group belongs to a later read,
which waits in the walk queue behind it. A write initiator compared with such
an entry, or any initiator once ``base_rule`` is set, would wait for ever
(PAMPAS-MIE design review, SP-2).

Reads of other slots of a group whose fill is pending are decided at S4 one at
a time and in arrival order, like any request, and at most one request passes
S4 in a cycle. A read that hits passes to S5 without waiting for the group's
walks. A read that misses takes a place in the walk queue and a fill entry, and
is answered only after its own walk, which starts after the walks ahead of it
and replays that one read. Because the walk queue holds 4 walks of all groups,
at most three reads of other slots can be queued behind the initiator of their
group. A read that misses while the walk queue is full stalls at S4, and the
requests behind it wait too. A read of a slot that already has a fill entry
stalls until that entry retires. Each replay flushes S2 to S4, so the requests
behind it are looked up again. No rate is given for such reads, because it
depends on the length of each walk and on the flushes. One case has been
measured (PAMPAS-MIE verification plan, section 7.5).

Writes never pass. The ECO change is limited to reads, and writes keep the
one-cycle loop of section 8.1 as in the base revision, so a write never queues
a walk while a fill entry of its group is pending. A write that meets fill
entries of its group waits for all of them, and no new one can be added while
it waits, because S4 decides requests in arrival order and a replay adds none.

``base_rule`` crosses from the ring with the control transfer (section 11.3).
The request at S4 in the cycle after the core's copy of the bit changes is the
first request decided under the new value. A request stalled at S4 is compared
again in every cycle under the value of that cycle, so a read that stalls under
the base rule can pass in the first cycle after the ECO rule returns. A change
never falls inside one decision. Fill entries written under one rule stay valid
under the other, including a second fill entry of one group written under the
ECO rule.

The two Murphi models check this rule with ``base_rule`` fixed and with it
changed in any cycle, and find no error. With a replay compared with fill
entries they find the hang of SP-2. The decisions above that the models had
to make, and the bench cases taken from them, are listed in PAMPAS-MIE ordering
and transaction models, section 6.

8.3 Walk
--------

The walker runs one walk at a time, in queue order. A walk of group g:

1. Looks up leaf node (0, g) and MAC line g. If both are present the walk ends.
2. If the leaf misses, looks up its ancestors (1, A >> 6), (2, A >> 9) and so
   on, up to level T-1, and stops at the first that is present. If none is, the
   parent counter comes from the root store.
3. Fills down the path from below that ancestor to the leaf. For each node it
   takes the parent counter pc, which it keeps in a register, so the parent's
   way is pinned only until its child has been checked. With pc = 0 the node is zeros. Otherwise it
   reads the node from memory, computes its MAC with pc, and compares it with
   the stored MAC. A node that fails is never installed. A node that passes is
   installed in a victim way (section 8.4 first, if the victim is dirty).
4. If the MAC line misses, fills it (zeros when the leaf's eight counters are
   zero, else read from memory without a check, because each data MAC checks
   itself) into a victim way. The leaf's counters are taken from the open
   counter register when it holds the leaf, because the cached copy may be
   older. The walk's leaf node and MAC line stay pinned until the replay has
   passed S4.
5. Replays the initiator, which passes S4 as a hit and retires the fill entry.
   A replayed write goes on as any write. The memory's B of its data write
   frees its outstanding-write entry (section 6.2), and writes are posted, so
   nothing is returned on the west port (section 10).

If a node fails its check, or the memory answers a metadata read of the walk
with an error, the walk fails. The failing line is not installed, while the
lines of the path installed before it stay in the cache. The walker retires the
walk's fill entry and eviction entries and does not replay the initiator, so
the failure itself flushes nothing. A read initiator is answered with the fail
flag and zeros, and its failure does not set ``tree_error``. A write initiator
is dropped, its write-buffer entry is freed and the sticky bits
``write_dropped`` and ``tree_error`` are set. A dropped write has no response,
as no write has. A later request of that group walks again and fails the same
way while memory is unchanged.

8.4 Eviction
------------

A clean victim is dropped. A dirty MAC line is written back as it is. A dirty
node (k, n) is written back with a new MAC under its parent's incremented
counter:

- If the parent (k+1, n >> 3) is in the cache, its slot n[2:0] is incremented
  there (the parent becomes dirty). For k = T-1 the root counter is incremented.
  If the parent is the node that the walker is about to install in the victim's
  way, the slot is incremented in the walker's held copy, which is installed
  dirty; a direct update would leave the held copy older than memory.
- Otherwise the walker updates the path directly in memory, top-down, without
  allocating a way. A first pass reads every missing node from the nearest
  cached ancestor (or the root) down to the parent and checks it, keeping only
  the counter for the next node down. If a node fails, nothing in memory is
  changed, ``tree_error`` is set, the victim is dropped (its tag was cleared
  when it was chosen) and the walk goes on. The victim's increments since its
  last write back are then lost, and its older copy in memory still verifies,
  so lines below it can read older data after such a detected fault (design
  review, ER-2). Otherwise a second pass increments the counter in the
  ancestor (or the root), and for each missing node from there down to the
  parent reads it again, checks it with the old counter, increments the slot
  on the path, computes its MAC with the new counter above it and writes it
  back. A failure in the second pass means that memory changed between the
  passes: the update stops there, the victim is dropped and ``tree_error`` is
  set, so the lines below fail when read. So an eviction never causes another
  eviction.
- The victim's MAC is computed with the new counter and the victim is written.

The walker waits for the B of each write back before it goes on, so a later
fill of the same line reads the new copy. The victim's tag is cleared when it is
chosen, and its eviction entry stalls every request of its group until the walk
ends.

9. Data paths
=============

9.1 Cipher requests and pad queue
---------------------------------

S5 and the walker share the cipher, one block per cycle; the walker has
priority. A block leaves the cipher 49 cycles after it enters. The pad queue
(128 entries) gives each request at S5 its lowest free entry, is freed out of
order, and is written when the
pad leaves the cipher: a read's entry holds its expected MAC (pad XOR stored
MAC) and its tag, and a write's entry holds its pad. The walker's pads go to the
walker.

9.2 Hash slots
--------------

The hash lanes take one line per slot of 8 / MAC_LANES cycles, so a slot is two
cycles with four lanes and one with eight. A slot is given out in the cycle
before it, which is also the cycle in which R can be taken for it. Read data has
first claim on a slot, then a staged write, then a node of the walker. With
four lanes ``m_axi_rready`` is high in one cycle of every two, and with eight
in every cycle. A staged write or a walker line that has waited 4 slots takes
the next slot, and ``m_axi_rready`` is held low for it, so a read stream cannot
starve writes or walks. A write is staged when its pad is ready: the line is
read once from the write buffer for both the hash and AXI W, and the
write-buffer entry is freed at the W handshake. Writes are hashed and issued in
S5 order.

With eight lanes the staging holds a second pad word and a second staged
write, so that a write can be read from the pad queue, staged and hashed in
every cycle. A slot is given to the staged write that follows the one hashed in
that cycle. If in the slot itself the write's bucket is busy (section 9.4), the
write channel has no room or the walker has an AW waiting, the write stays
staged and the slot passes unused.

9.3 Read path
-------------

A read's AR leaves from an AR queue 49 - L_min cycles after the read entered
the cipher, where L_min is the controller's minimum read latency in cycles
(ring register, 0 to 48, 0 until the first load). Its data can then never arrive
before its pad, provided that the controller keeps to L_min (integration notes).
Read data that arrives before its pad is discarded, and the read is answered
with the fail flag once its pad leaves the cipher.

The following table gives the cycles of a read whose data arrives in cycle 0
(the R handshake), with four lanes.

======  ==========================================================
cycle   action
======  ==========================================================
0       R handshake, data into the R register
1       words 0-3 into the hash lanes, pad-queue read, transport
2       words 4-7, write into the read buffer
3, 4    hash stages, cross-lane XOR, reduction
5       compare with the expected MAC, read-buffer read
6       response register loaded
7       ``w_rsp_valid`` high
======  ==========================================================

So a read whose metadata hits is returned 7 cycles after its data arrives (6
with eight lanes). The fail flag is set, and the data forced to zeros, when the
MAC differs, RRESP is not OKAY, RLAST is low, or the data arrived early.

9.4 AXI master
--------------

Every request is a single beat of 64 bytes (AxLEN 0, AxSIZE 6, INCR). Every
write uses AWID 0, so writes complete in issue order. A data read uses ARID
{1'b0, pad-queue entry}, and a walker read uses ARID 8'h80.

AXI orders only transfers of one ID on one channel, so the engine keeps the
same-line order itself:

- A data read waits at S4 while a write of its line is outstanding
  (section 6.2).
- A data write waits at the head of the write channel while a read of its line
  is outstanding. The pad-queue entry of each read that issues an AR holds the
  read's line bits 11:0 from S5 to R, and the staged write's bits 11:0 are
  compared with all such entries. Writes behind it wait too, so writes keep
  their order.
- The walker reads and writes metadata lines one at a time and waits for each
  write back's B, so its own transfers are ordered.

The compare never misses a read of the write's own line. It also matches a
read of a line that lies a multiple of 4096 lines away, which only delays the
write. In a stream of sequential lines such a line comes at least 4096
requests later, so a mix of reads and writes of sequential lines never waits
for another line at any base address, unless a read stays outstanding for
about 4000 cycles.

The walker has priority over data transfers on AR and on AW/W.

10. Responses
=============

``w_rsp_valid`` carries verified reads 7 cycles after their data. Reads that
need no data (counter zero, out of range, walk failure, early data) wait in a
4-entry response queue and are sent in cycles without a verified read. Writes
are posted and have no response. Reads return out of order, each with its tag.

11. Clocks, resets and test
===========================

11.1 Clocks and modes
---------------------

The following table gives the clocks by mode.

==========  ============  ===============================  =========
clock       port          func                             shift
==========  ============  ===============================  =========
core        ``clk``       0.833 ns                         10 ns
ring        ``ring_clk``  5.0 ns, asynchronous to ``clk``  10 ns
==========  ============  ===============================  =========

11.2 Resets
-----------

Each domain has its own active-low reset (``rst_n``, ``ring_rst_n``),
synchronized by two flops in its domain and then used synchronously, because
ASAP7 has no scan flop with an asynchronous reset. No port accepts a transfer
while the logic behind it is in reset.

``rst_n`` must be low for at least 16 ``clk`` cycles, with ``ring_clk``
running or not. The memory controller's AXI port must be reset by the same
``rst_n`` and must discard all its transactions within those 16 cycles
(integration notes). A core reset discards the protected memory: it clears the
enable, the key-loaded state, the sticky bits and every queue, and after it
the sweep clears the tags and the roots. Requests are accepted again only after
a fresh key load and an enable through the ring, and the SoC must load new keys
after every core reset. ``m_axi_bready`` is low from the second ``clk`` edge
after ``rst_n`` falls to the second edge after it rises. ``w_req_ready``,
``m_axi_rready`` and the engine's valid outputs are low from the third ``clk``
edge after ``rst_n`` falls, and ``w_req_ready`` stays low during the sweep. A
core reset drops a ring transfer in progress: the core acknowledges it without
acting on it. The outcome is free for a CTRL or LOAD frame that reaches the
node within two ``ring_clk`` cycles before ``rst_n`` rises.

``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles. A ring reset
alone leaves the core running with the keys and configuration it holds.
Because the reset is synchronized, a frame sampled at the first or second
``ring_clk`` edge after ``ring_rst_n`` falls may still be executed, and the
core may still act on a transfer that such a frame starts. The ring drops
frames from then on. The ring master must send no frame from the fall of
``ring_rst_n`` until the fourth ``ring_clk`` edge after it rises, because a
frame at the third edge is dropped when ``ring_rst_n`` rises inside the setup
or hold window of the first edge. A ring reset
drops a transfer that the core has not acted on, and the core ignores the ring
while it is in reset, so a ring reset never loads values into the core, except
by a transfer that a frame of the first two edges started.

Both resets may be asserted together, in any order.

11.3 Configuration transfers
----------------------------

Keys and configuration cross from the ring domain as held data, by a
four-phase request and acknowledge handshake. The core takes a load only while
the engine is disabled and drained, and sets the sticky ``load_rejected``
otherwise. A load starts a new session: it runs the sweep. Because the sweep
restarts every counter at zero, a session must never reuse a key: the ring
node refuses a load unless all four KEY words have been written since the last
load, and KEY and HPOW are write-only. Enable and the
clearing of sticky bits cross the same way at any time. An enable written
while no key is loaded is ignored, so CTRL is written again after the load. Status crosses back by a second handshake that runs
continuously.

In the ECO revision the control transfer also carries ``base_rule``. The ring
node keeps bit 1 of every CTRL write in a register beside the enable bit,
cleared by a ring reset, and drives it on bit 1 of the transfer's control word.
The core takes it into its own register, cleared by a core reset, in the cycle
in which the control transfer starts in the core, the same cycle as the enable
bit. It is taken whether or not the engine is enabled or a key is loaded. A
load transfer leaves it unchanged, and a CTRL write that the ring node ignores
because a transfer is busy changes neither copy. The core register changes
about three ``clk`` cycles after the ring node raises the transfer request, a
delay that depends on the phase of the two clocks, so the ports cannot tell
which request is the first to see a change (section 8.2). Every request
accepted on the west port after STATUS shows ``status_fresh`` following the
CTRL write is decided under the new value.

11.4 Scan and clock gates
-------------------------

Full scan with 16 chains (15 on ``clk``, 1 on ``ring_clk``, none crossing
domains), ports ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``. Scan
flops are swapped in after the floorplan and stitched by location after global
placement. Clock gates are the kit's ICG behind ``mie_clock_gate``, with the
test enable tied to ``scan_en``: one per cipher stage, per hash input register
and per open-line register.

12. Floorplan and clocking
==========================

The floorplan, the power grid and the clock plan are given in the floorplan
document (PAMPAS-MIE floorplan and clocking).

13. Verification
================

The self-checking testbench (``tb/``) is written from this specification and
the interface specification. Its runs and the figures it prints are listed in
the verification plan (PAMPAS-MIE verification plan).
