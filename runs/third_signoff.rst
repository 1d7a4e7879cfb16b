=====================================================
Run record: sign-off of run 16 (outline fixed)
=====================================================

1. Runs
=======

Run 16 is run 15's layout built again with the outline as settings of the
flow; its final DEF equals run 15's but for the header lines. Two full runs
of the sign-off command read it, each from a clean checkout of its commit
with ``signoff run signoff/pampas_mie.toml -j 8``, the synthesis netlist and
the final DEF, GDS, database and parasitics copied into the checkout's build
folder.

* Commit 924988a, the first with the locked outline goals. It ran for 106
  minutes and then stopped with an error when the machine's disk filled up
  (``No space left on device``), while the checks of routing, macros, IR,
  clocks, SDC, constraints and exceptions were running. It has no verdict
  line.
* Commit e0d382e, started at once after space was freed, with ``--record``,
  so that it writes ``runs/signoff.csv``. Without that file the record check
  fails: a run of ``--only size,record`` at the same layout reported
  ``runs/signoff.csv has no row for pampas_mie: run once with --record``.
  It passed 20 checks (the same as above, with the same results) and was in
  the audits of the constraints when, after 133 minutes, the kernel's
  out-of-memory killer ended its sign-off process (15.0 GB resident). The
  machine's memory had reached 48.1 GB of 48.3 GB, with a group run of the
  ECO revision's sign-off started beside it minutes before. It has no
  verdict line.
* Commit 146bf1b, with ``--record``, started at the beginning of a session
  (section 5). The ECO revision's group runs went beside it, one at a time,
  each started with the highest out-of-memory score so that the kernel
  would end them first.

Peak memory of one run, sampled every 20 s on the machine during the run of
commit 924988a: the sign-off process held 15.6 GB, each timing session up
to 4 GB, and the machine as a whole reached 38.7 GB with the other work of
the session beside it. Two full runs side by side would not fit in the
machine's 47 GB, so the ECO revision's full run waits for the base's.

2. Results at commit 924988a
============================

Every check that reported before the stop passed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 131 s
    PASS  design       14 of 14 items passed, 184 s
    PASS  bench        14 of 14 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 362 s
    PASS  equiv        6 of 6 items passed, 417 s
    PASS  grid         7 of 7 items passed, 1143 s
    PASS  crossings    7 of 7 items passed, 1384 s
    PASS  gatesim      20 of 20 items passed, 1788 s
    PASS  rtl          7 of 7 items passed, 1834 s
    PASS  mutants      2 of 2 items passed, 2916 s
    PASS  drc          3 of 3 items passed, 2965 s
    PASS  lvs          7 of 7 items passed, 4303 s
    PASS  placement    4 of 4 items passed, 4658 s
    PASS  power        4 of 4 items passed, 5209 s
    PASS  electrical   13 of 13 items passed, 6357 s
    PASS  parasitics   3 of 3 items passed, 6364 s
    PASS  slack        36 of 36 items passed, 6372 s
    PASS  corners      11 of 11 items passed, 6372 s

Not reported: routing, macros, IR, clocks, SDC, constrained, exceptions,
goals, levels and record. The cause of the stop is the project's, not the
command's: old trial layouts and sign-off folders of earlier sessions filled
the disk. They were removed, and a sampler now logs the free disk space
beside the memory during a run.

3. The project's own checks
===========================

Run 17 builds the flow of the current commits again; its final DEF equals
run 16's but for the header lines. The own checks of ``make signoff`` were
run on it, one make target each. The following table gives their results.

==============================================  ===============================  ======
check                                           target                           result
==============================================  ===============================  ======
floorplan, scan targets, utilization, outline   ``make check``                   pass
the same check on a damaged placement           ``make check-bad``               refused
routed layout and SLVT share (8.5%)             ``make route-check``             pass
clock insertion, skew and port registers        ``make check-clock``             fail
supply feed points                              ``make power-sources-check``     pass
four-state reset check                          ``make xcheck``                  pass
scan shift through all 16 chains                ``make scan-sim``                pass
equivalence of the routed netlist               ``make equiv``                   pass
ring reset run on the routed netlist            ``make gatesim-final``           pass
==============================================  ===============================  ======

The clock check fails on the insertion delay alone (390.7 ps against 380 ps),
which ``signoff/pending`` lists. ``make signoff`` therefore exits non-zero
until that is mended, even where the sign-off command ends OPEN.

4. Recorded figures
===================

``runs/signoff.csv`` is written by the sign-off command, not by hand. It
comes from ``signoff run signoff/pampas_mie.toml --only size,placement,power,
ir,slack,electrical,parasitics,corners --record -j 4`` at commit cbaa44b on
the same layout, which passed all eight checks and wrote eight figures. The
record check of later runs holds their main figures to these within 2%.

::

    PASS  size         2 of 2 items passed, 57 s
    PASS  placement    4 of 4 items passed, 242 s
    PASS  electrical   13 of 13 items passed, 4479 s
    PASS  parasitics   3 of 3 items passed, 4488 s
    PASS  slack        36 of 36 items passed, 4495 s
    PASS  corners      11 of 11 items passed, 4495 s
    PASS  power        4 of 4 items passed, 5325 s
    PASS  ir           2 of 2 items passed, 6055 s
    N/A   record       8 figures were written to runs/signoff.csv, not compared

The IR check read 1.28% on VDD and 1.14% on VSS, as on run 14, and the power
check 175.1 mW. The recorded setup slack, 24.8 ps, is the worst over every
path group, mode and corner, and the hold slack 1.3 ps.

5. Run of commit 146bf1b
========================

The run of commit 146bf1b (``signoff run signoff/pampas_mie.toml -j 8
--record``, from a clean checkout with the build files of run 17) reported
these lines in its first 107 minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 69 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 150 s
    PASS  design       14 of 14 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  bench        14 of 14 items passed, 326 s
    PASS  coverage     3 of 3 items passed, 543 s
    PASS  grid         7 of 7 items passed, 1175 s
    PASS  gatesim      20 of 20 items passed, 1257 s
    PASS  rtl          7 of 7 items passed, 1485 s
    PASS  mutants      2 of 2 items passed, 3087 s
    PASS  drc          3 of 3 items passed, 3126 s
    PASS  placement    4 of 4 items passed, 4958 s
    PASS  crossings    7 of 7 items passed, 5203 s
    PASS  power        4 of 4 items passed, 5666 s
    PASS  lvs          7 of 7 items passed, 5787 s
    PASS  electrical   13 of 13 items passed, 6376 s
    PASS  parasitics   3 of 3 items passed, 6380 s
    PASS  slack        36 of 36 items passed, 6392 s
    PASS  corners      11 of 11 items passed, 6394 s

The mutant check caught 27 of 30 over all modules (90%) and 17 of 20 in the
control logic (85%), with survivors 6, 10, 19, 90, 92 and 97 (verification
plan, section 6). Coverage read 97.56% of lines and 97.83% of branches, and
IR drop 1.28% on VDD and 1.14% on VSS. After these lines the command ran the audit of the
constraints of mode func for 110 minutes and then that of mode shift for
another 130, one session at a time. The checks of routing, macros and IR
had started their first jobs by then and finished after the audits. The run
ended after 6 hours and 20 minutes with these lines:

::

    PASS  exceptions   3 of 3 items passed, 20850 s
    PASS  clocks       16 of 16 items passed, 20852 s
    PASS  constrained  19 of 19 items passed, 20853 s
    PASS  sdc          21 of 21 items passed, 20856 s
    PASS  ir           2 of 2 items passed, 21590 s
    PASS  macros       23 of 23 items passed, 21793 s
    PASS  routing      6 of 6 items passed, 22759 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.3856e+05 die_area_um2=92035 ... power_mw=175.12
             period_ns=0.833 setup_slack_ns=0.024805 hold_slack_ns=0.001321 ...
    SIGNOFF PASS pampas_mie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` now holds the 18 figures of this run, which replace the
8 of the group run of commit cbaa44b (section 4). The sign-off command has no
limit on the clock insertion delay, so the project's own clock check still
fails on it (390.7 ps against 380 ps, section 3), as ``signoff/pending``
lists.

Later commits changed the testbench (the port signature check and the
bench's own random streams), the pending list and the ECO stage, and left
the RTL, the constraints, the base flow and the layout as they were. The
bench, coverage and gate simulation checks passed again with the new bench
at commit 42899bb (verification plan, section 5), and its mutant check at
commit 483de74 (section 6). The complete run was not repeated on those
commits.
