===========================
Run record: stall at a wrap
===========================

With eight lanes the request pipe takes one line per cycle on sequential
lines, and stalls at S5 where a loop of requests wraps from the last group of
its range to the first. The block specification, section 4.1, gave the stall
for ranges that start and end on a group boundary only. This record gives
the run of ``make bench-wraps`` that measures it for every start and end of a
range, and the stall's causes as a trace of the RTL shows them.

1. Run
======

``make bench-wraps`` (``scripts/run_wraps.sh``) runs ``+test=wraps`` of the
system testbench in the four-state simulator, one simulation per setting and
kind of loop, seven at a time. A loop runs from line s of a group to line
e - 1 of the group k groups on, n = 8k - s + e lines, for every s and e from
0 to 7. Its lines are written and drained, and then max(8n, 1600) requests go
back to back to the lines in turn: all writes, all reads, or reads and writes
in turn with either first. The loss of a loop is the most cycles that any n
consecutive acceptances after the first pass take beyond n with eight lanes,
or beyond 2n with four. The memory is always ready and returns every read
exactly L_min cycles after its AR and every B one cycle after its W. Each
simulation ends with the memory image and sticky-bit checks, and
``scripts/wrap_table.py`` refuses a log that did not pass or has a missing or
unparsed loop.

The following table lists the settings. The ECO revision and the eight-lane
copies are made from the committed RTL by the make targets that the script
calls.

==================  =====  =======  =====  ==========  ======================
setting             lanes  T        L_min  rule        k
==================  =====  =======  =====  ==========  ======================
base_t1_l0          8      1        0      base        2 to 16, 20, 24, 32, 36
base_t3_l24         8      3        24     base        the same
base_t7_l48         8      7        48     base        the same
eco_t2_l44_r0       8      2        44     ECO rule    the same
eco_t2_l44_r1       8      2        44     base rule   the same
base4_t1_l44        4      1        44     base        the same
lmin0 to lmin48     8      1        0..48  base        12 to 16
==================  =====  =======  =====  ==========  ======================

The run at commit 467a204, by ``scripts/run_wraps.sh`` with six simulations
at a time (``make bench-wraps`` runs seven), took 83 minutes, and all 73
simulations ended with ``BENCH PASS``.

2. Figures with eight lanes
===========================

The largest loss with eight lanes is taken over every s and e and every
setting. From k = 12 on, every figure is the same at every k and in every
setting, but for reads and writes in turn. These lose 5
cycles on group boundaries with L_min 0 and 47, and 1 to 3 at every other
L_min. With a partial group they lose 12 with L_min 0 and 47, and 14 (n
even) or 15 (n odd) at every other L_min. The following lines are the
table script's, for the runs at k = 12 and more.

::

    run                     wri boundary         wri partial        rea boundary         rea partial  alt boundary neven   alt partial neven    alt partial nodd
    base_t1_l0                         1                   9                   2                   8                   5                  12                  12
    base_t3_l24                        1                   9                   2                   8                   3                  14                  15
    base_t7_l48                        1                   9                   2                   8                   3                  14                  15
    eco_t2_l44_r0                      1                   9                   2                   8                   3                  14                  15
    eco_t2_l44_r1                      1                   9                   2                   8                   3                  14                  15
    lmin0                              1                   9                   2                   8                   5                  12                  12
    lmin1                              1                   9                   2                   8                   3                  14                  15
    ...
    lmin46                             1                   9                   2                   8                   3                  14                  15
    lmin47                             1                   9                   2                   8                   5                  12                  12
    lmin48                             1                   9                   2                   8                   3                  14                  15

The following table gives the largest loss over every setting by k.

=====================================  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ===========
loop, range                            2    3    4   5   6   7   8   9   10  11  12 to 36
=====================================  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ===========
writes, on group boundaries            1    1    1   1   1   1   1   1   1   1   1
writes, partial group                  85   10   8   8   8   8   8   9   8   9   9
reads, on group boundaries             36   2    2   2   2   2   2   2   2   2   2
reads, partial group                   8    8    8   8   8   8   8   8   8   8   8
in turn, on group boundaries           84   27   4   9   3   3   3   3   13  5   5
in turn, partial group, n even         95   89   19  20  14  14  13  29  23  15  14
in turn, partial group, n odd          104  92   82  73  66  59  50  38  26  17  15
=====================================  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ===========

Below 12 groups the loops that alternate over an odd number of lines read
each line one pass after writing it, while its write is still outstanding,
and the read waits at S4 (block specification, section 9.4). In the loop
over 33 lines from line 0 (k = 4), reads first, at L_min 44, the monitor of
section 3 saw a read held at S4 for a write of its line in 2,266 of the loop's
4,386 cycles. The other large figures below 12 groups were not traced.

3. Cause
========

A copy of the bench with a monitor of S5 and the open-line pair, not
committed, ran every s, e and kind at k = 16 with L_min 0 and 44 at commit
467a204. It printed every cycle in which S5 held a request that it could not
issue, with the reason, and the cycle in which the range's first line left
S5. Every such cycle was a wait for the counters or the MAC line of the
request's group in the pair. None waited for the pad queue, the AR queue,
the outstanding-write table or the response queue. The waits fell on the
first group of the range (F), the second (F+1), the last (L) and, in some
loops that alternate, on one MAC line ten groups after the wrap. The stall
of each pass was the same in every pass from the third on, or the same in
every other pass (loops that alternate over an odd number of lines).

The following table gives the stall cycles of one pass by group and reason
for some of the loops at L_min 44, and two at L_min 0.

=========================  ==========  ======================================  =====
loop                       s, e        stall cycles of a pass                   loss
=========================  ==========  ======================================  =====
writes                     0, 0        F counter 1                             1
writes                     0, 1        L counter 4                             4
writes                     6, 1        F counter 4, L counter 4                8
writes                     7, 1        F counter 4, F+1 counter 1, L counter   9
                                       4
reads                      0, 0        F counter 1, F MAC 1                    2
reads                      7, 1        F counter 3, F MAC 1, L counter 3, L    8
                                       MAC 1
in turn, reads first       0, 0        F counter 2, F MAC 1                    3
in turn, reads first       2, 2        F counter 2, F MAC 1, F+10 MAC 1        4
in turn, writes first      6, 1        F counter 4, F MAC 4, L counter 4,      15
                                       then F counter 4, F+1 MAC 3, L
                                       counter 4, L MAC 1
in turn, writes first, L0  0, 0        F counter 2, F MAC 3                    5
=========================  ==========  ======================================  =====

The loss can exceed a pass's stall where the stalls of two passes differ,
since a window of n acceptances then takes the larger parts of both.

The lookahead reads the tags of the group after the last one looked up in
the cycles where a request in S2 reuses its group's tag result, and the pair
loads that group's counters when an entry is free (block specification,
section 6.3). The pair loads the lines of a group that the lookahead did not
predict when its first request is in S3, and S5 can use a counter three
cycles after the load's grant. So the first group of the range, which is
never predicted, makes S5 wait at least one cycle, and a read at least two
(counter, then MAC line). Where the first group has two lines or one, no
request in S2 reuses its result before the second group comes, and the
second group is not predicted either and is loaded from S3 like the first.
With three to six lines the second group's load sometimes comes too late. Where the last group has one line,
the load of the first group takes the entry that holds it, since that entry
is free until its request reaches S5. S5 then loads it again, after the write
back of the group before. Merge writes take the data port first.

The following excerpt, from the monitor at L_min 44, is the wrap of the loop
of writes with s = 7 and e = 1 (k = 16, groups 8 to 24, group 8 of one line
and group 24 of one line), which loses 9 cycles.

=====  ========================================================================
cycle  event
=====  ========================================================================
1956   S3 holds 24.0, S5 23.6. The pair holds 23 (written) and 24 (loaded ahead).
1957   S3 holds 8.7. The load of group 8 takes the entry of 24, which S5 has not
       reached.
1958   S5 holds 24.0, not in the pair: write back of 23.
1959   S5's load of 24.
1960   S3 holds 9.1: the load of group 9 takes the entry of 8.
1962   24.0 issues, 4 cycles late.
1963   S5 holds 8.7, not in the pair: a merge write takes the data port.
1964   S5's load of 8, in the entry of 9.
1965   Write back of 24.
1966   The load of 9.
1967   8.7 issues, 4 cycles late.
1969   9.0 issues, 1 cycle late.
=====  ========================================================================

4. Four lanes
=============

With four lanes S5 takes a line every two cycles, and acceptances run ahead
of S5 into the skid queue, so a window of n acceptances can take less than
2n cycles and the next one more. The following table gives the slowest mean
over a loop after its first pass instead, in cycles per 1000 lines, at T 1
and L_min 44. One line per two cycles takes 2,000. Reads come out below
2,000 because the queues take requests during the count. A loop of writes or
of reads with k of 4 or more loses no cycle at a wrap. In one window of 2n
cycles, loops that alternate lose up to 10 cycles on group boundaries, 20
with a partial group and n even, and 23 with n odd, at k of 12 or more but
16. At k = 16 they lose up to 23, 17 and 165.

=====================================  ========================  ================
loop, range                            k = 12 to 36 but 16       k = 16
=====================================  ========================  ================
writes                                 2,012                     2,008
reads                                  1,972                     1,907
in turn, on group boundaries           2,006                     2,001
in turn, partial group, n even         2,046                     2,030
in turn, partial group, n odd          2,011                     2,186
=====================================  ========================  ================

The slow loops at k = 16 are those over 129 lines (e = s + 1), for every s
from 0 to 6, at 2,152 to 2,186 cycles per 1000 lines, 457 lines per 1000
cycles at the slowest. The loops over 127 and 131 lines take less than
2,000. A copy of the bench with stall counters, not committed, ran the loops
over 129 and 131 lines from line 0 at commit a78c812. Over 129 lines a read
waited at S4 for an outstanding write of its line in 507 cycles, and
outstanding-write entries were held for up to 257 cycles. Over 131 lines no
read waited there, and entries were held for up to 265 cycles. Why the
entries are held so long with four lanes was not traced. Eight lanes held
them for up to 90 cycles in the same loops.

5. Specification before and after
=================================

The following table compares the stall at a wrap that the block
specification, section 4.1, gave before this run with the figures it gives
now (eight lanes, k of 12 or more).

=============================  ====================  ========================
loop                           before                now
=============================  ====================  ========================
writes                         1                     1 on group boundaries,
                                                     9 with a partial group
reads                          2                     2 and 8
in turn, from a boundary       1 to 4                5 on group boundaries (3
                                                     with L_min other than 0
                                                     and 47)
in turn, from inside a group   2 to 8                15 (14 with n even)
=============================  ====================  ========================

6. Not covered
==============

* The figures rest on the run and on the argument of the block
  specification, section 4.1, that T and the rule take no part and that a
  longer range adds no stall. T of 4 to 6, the rule at settings other than T
  2 with L_min 44, k above 36, and k from 17 to 35 but 20, 24 and 32 were
  not run.
* L_min other than 0, 24, 44 and 48 was run for k = 12 to 16 only.
* Requests with gaps, misses, and a memory that is not always ready were not
  run, and can stall S5 longer.
* The four lanes ran at one setting only, and the long hold of their
  outstanding-write entries is not explained.
* The monitor that gave section 3 is not part of the bench, and ran at k =
  16 with L_min 0 and 44 only.
