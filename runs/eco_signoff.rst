=====================================================
Run record: sign-off checks of the ECO revision
=====================================================

1. Runs
=======

The ECO revision's layout is stage E3 (commit ee49341) on the routed database
of run 16 (ECO layout record). A full run of
``signoff run signoff/pampas_mie_eco.toml`` takes about as long as the
base's, five and a half hours, and one full run fills about half of the
machine's memory, so it could not run beside the base's full run at this
revision. Groups of checks were run instead, each from a clean checkout of
its commit with the ECO build of the main checkout:

* ``--only lock,structure,crossings,equiv -j 2`` at commit d9cdefd;
* ``--only frozen,placement,macros,grid,routing,slack,electrical,parasitics,
  corners,drc,lvs,design,bench,goals -j 4`` at commit d9cdefd.

The function checks (design, bench, coverage, mutants) pass in CI on the
patched RTL (verification plan, section 7.3).

2. Results
==========

The first run passed every check that it ran:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  crossings    7 of 7 items passed, 384 s
    SIGNOFF PARTIAL pampas_mie_eco (not signed off): 4 passed

The equivalence check compares the final netlist with the synthesized
netlist of the patched RTL, with ``scan_en`` held at 0. The crossings check
passes with the new ring register ``u_ring_node.ctrl_base_rule_q`` listed
in the held crossing that the configuration declares for the CTRL transfer.

The second run ended with these lines:

::

    PASS  design       14 of 14 items passed, 59 s
    PASS  bench        16 of 16 items passed, 235 s
    PASS  placement    4 of 4 items passed, 240 s
    PASS  frozen       7 of 7 items passed, 516 s
    PASS  grid         7 of 7 items passed, 1348 s
    PASS  drc          3 of 3 items passed, 2974 s
    FAIL  electrical   11 of 13 items passed, 4309 s
            fail slew/func/SS: 44 pins over; worst u_front.u_order_table.g_entry[15].slot[2]$_DFF_P_/D 0.3678 ns (at most 0.32), ...
            fail slew/shift/SS: 44 pins over; ...
    PASS  parasitics   3 of 3 items passed, 4317 s
    PASS  slack        36 of 36 items passed, 4340 s
    PASS  corners      11 of 11 items passed, 4344 s
    PASS  lvs          7 of 7 items passed, 4460 s
    PASS  macros       23 of 23 items passed, 4805 s
    PASS  routing      6 of 6 items passed, 5478 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL pampas_mie_eco (not signed off): 13 passed; failed: electrical

The frozen check allows the 50 new flops in the clock tree and the 25
removed cells in the placement, and finds nothing else changed. The goals
include the bound of 300 cells added or moved and the locked outline. Setup and
hold are met in both modes at every corner.

The electrical check fails on the slew at 44 data pins of the new slot
registers, 0.368 ns against the limit of 0.32 ns at SS. Each S4 slot bit
drives the slot registers of all 16 entries, and the ECO stage repairs
timing but not the slew of the new nets. The cause is in the stage: a slew
repair of the new nets alone (buffers on the three slot nets, with the old
cells locked) should mend it, and it was not run at this revision. The miss
stands in ``signoff/pending``.

Not run at this revision: IR, power, gate simulation, the RTL check, the
mutant and coverage checks on the layout's configuration, and the audits of
the constraints (clocks, SDC, constrained, exceptions).

3. Stage E4
===========

Stage E4 (commit a9fe8ca, ECO layout record) buffers the new registers'
data inputs and reads the constraints again after the netlist update. A run
of ``--only electrical,frozen,goals -j 4`` on that layout, from the main
checkout with the files of that commit, ended with these lines:

::

    PASS  frozen       7 of 7 items passed, 506 s
    FAIL  electrical   13 of 14 items passed, 4375 s
            fail pending/*: nothing fails under the pending row pampas_mie_eco:electrical: remove the row
    ERROR goals        1 of 5 items passed, 0 s
    figures: eco_cells_added_or_moved=169

Every slew, capacitance and fanout item of both modes passes. The worst slew
at SS in mode shift is now a base hold buffer (``hold33168/A``, 0.285 ns
against 0.32 ns), and the new D pins no longer appear. The one failing item
is the pending row of the old miss, which the configuration must drop once
nothing fails under it, so the row is removed. The goals other than the
300-cell bound need figures of checks that this run left out (bench, size,
outline) and end in error for that reason alone. The bound itself reads 169
cells.

A full run of the ECO configuration was started beside the base's full run
at commit a9fe8ca with ``-j 4``. With the group run above also running, the
machine's memory reached 48.2 GB of 48.3 GB within 25 minutes. The ECO
run had been started with the highest out-of-memory score, so the kernel's
out-of-memory killer ended its sign-off process (13.5 GB) and the base's
run went on. Its remaining tool processes were then stopped by hand. With the base's full run and
smaller jobs alone, the machine held 26 to 35 GB in the run's first hours,
so two full runs do not fit side by side. The ECO's checks were therefore
run in groups, one group at a time, beside the base's run.

The first group at commit 59b8f01 (``--only lock,design,bench,size,
structure,equiv,crossings,placement,macros,grid,routing,parasitics,slack,
corners,drc,lvs,electrical,frozen,goals -j 4``, from a clean checkout with
the ECO build of stage E4 copied in) reported these lines:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  structure    7 of 7 items passed, 129 s
    PASS  bench        16 of 16 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  frozen       7 of 7 items passed, 477 s
    PASS  lvs          7 of 7 items passed, 1915 s
    PASS  placement    4 of 4 items passed, 1949 s
    PASS  crossings    7 of 7 items passed, 2678 s
    PASS  grid         7 of 7 items passed, 3368 s
    PASS  drc          3 of 3 items passed, 3834 s
    PASS  electrical   13 of 13 items passed, 4552 s
    PASS  parasitics   3 of 3 items passed, 4555 s
    PASS  slack        36 of 36 items passed, 4575 s
    PASS  corners      11 of 11 items passed, 4579 s

While its routing and macro checks were running, 77 minutes in, the
machine's memory reached 46.4 GB (a mutant run of the bench was going on as
well), and the kernel's out-of-memory killer ended this run's sign-off
process (13.5 GB resident). Routing, macros and goals therefore have no
result from it, and were run again in a group of their own.

The second group at the same commit (``--only routing,macros,goals,bench,
size,placement,frozen -j 4``) reported these lines:

::

    PASS  size         2 of 2 items passed, 54 s
    PASS  bench        16 of 16 items passed, 214 s
    PASS  placement    4 of 4 items passed, 219 s
    PASS  frozen       7 of 7 items passed, 464 s
    PASS  macros       23 of 23 items passed, 1447 s
    PASS  routing      6 of 6 items passed, 1807 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... die_area_um2=92035 ... die_aspect_ratio=1.25 eco_cells_added_or_moved=169
    SIGNOFF PARTIAL pampas_mie_eco (not signed off): 7 passed

The goals hold the locked outline and the bound of 300 cells added or moved
(169).

The third group ran at commit 42899bb, which adds the testbench's port
signature check (verification plan, section 1), with the same ECO build
(``--only design,bench,coverage,gatesim,mutants,rtl,power,ir -j 3``):

::

    PASS  design       14 of 14 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 1992 s
    PASS  bench        16 of 16 items passed, 2106 s
    PASS  rtl          7 of 7 items passed, 2571 s
    PASS  power        4 of 4 items passed, 3676 s
    PASS  gatesim      24 of 24 items passed, 3722 s
    PASS  mutants      2 of 2 items passed, 4764 s
    PASS  ir           2 of 2 items passed, 4803 s
    figures: ... power_mw=175.08
    SIGNOFF PARTIAL pampas_mie_eco (not signed off): 8 passed

The following table gives the figures of that run.

===========  ==================================================================
check        figure
===========  ==================================================================
coverage     97.62% of lines, 97.92% of branches
mutants      27 of 30 over all modules (90%), 18 of 20 in the control logic
             (90%); survivors 6, 10, 14, 90 and 92 (verification plan,
             section 6)
power        175.1 mW on the workload at SS
IR drop      1.28% on VDD, 1.14% on VSS
===========  ==================================================================

Across the three groups every check of the configuration has passed on
stage E4 except the audits of the constraints (clocks, SDC, constrained,
exceptions), levels, faults and record, which were not run. The audits take
about two hours a mode, one mode after the other, and did not fit beside the
base's full run in this session. The record check would compare with
``runs/signoff.csv``, which holds the base's figures only. No complete run
of the configuration had been made at that point. Section 5 gives the first.

4. The project's own checks on stage E4
=======================================

The ECO revision's own checks of ``make signoff`` were run on stage E4, one
make target each. The following table gives their results.

==============================================  ===============================  ======
check                                           target                           result
==============================================  ===============================  ======
routed layout and SLVT share                    ``make eco-route-check``         pass
clock insertion, skew and port registers        ``make eco-check-clock``         fail
four-state reset check                          ``make eco-xcheck``              pass
scan shift through all 16 chains                ``make eco-scan-sim``            pass
equivalence with the patched RTL                ``make eco-equiv``               pass
==============================================  ===============================  ======

The clock check reads the base's tree unchanged (latest register 390.7 ps
against 380 ps, skew 45.4 ps, port registers 14.5 ps), which
``signoff/pending`` lists as ``eco_clock_insertion``.

5. Complete run of commit 144ddd2
=================================

A complete run of the ECO configuration was made from a clean checkout of
commit 144ddd2, alone on the machine:
``signoff run signoff/pampas_mie_eco.toml -j 8 --record``. The ECO build of
stage E4 was copied in, and make found every stage of it unchanged against
that commit's files (synthesis, netlist update, layout stage and GDS each
reported unchanged inputs). The patched copy of the sources was made again by
``make eco-src``, so the bench is the one with the port signature check. The
run took 6 h 44 min, and the machine's memory peaked at 32.9 GB.

The run ended in ``SIGNOFF PASS``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  structure    7 of 7 items passed, 208 s
    PASS  design       14 of 14 items passed, 387 s
    PASS  bench        16 of 16 items passed, 561 s
    PASS  equiv        6 of 6 items passed, 605 s
    PASS  coverage     3 of 3 items passed, 898 s
    PASS  frozen       7 of 7 items passed, 1073 s
    PASS  gatesim      24 of 24 items passed, 2131 s
    PASS  placement    4 of 4 items passed, 2236 s
    PASS  crossings    7 of 7 items passed, 2416 s
    PASS  rtl          7 of 7 items passed, 2441 s
    PASS  lvs          7 of 7 items passed, 3283 s
    PASS  drc          3 of 3 items passed, 3436 s
    PASS  mutants      2 of 2 items passed, 3448 s
    PASS  power        4 of 4 items passed, 5689 s
    PASS  electrical   13 of 13 items passed, 7288 s
    PASS  parasitics   3 of 3 items passed, 7294 s
    PASS  slack        36 of 36 items passed, 7308 s
    PASS  corners      11 of 11 items passed, 7311 s
    PASS  grid         7 of 7 items passed, 7428 s
    PASS  exceptions   3 of 3 items passed, 22677 s
    PASS  clocks       16 of 16 items passed, 22679 s
    PASS  constrained  19 of 19 items passed, 22679 s
    PASS  sdc          21 of 21 items passed, 22683 s
    PASS  ir           2 of 2 items passed, 22976 s
    PASS  macros       23 of 23 items passed, 23197 s
    PASS  routing      6 of 6 items passed, 24236 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pampas_mie_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The following table gives its figures. The 19 figures of the run stand in
``runs/signoff.csv`` under the name ``pampas_mie_eco``, beside the base's.

===========  ==================================================================
check        figure
===========  ==================================================================
slack        setup +24.8 ps at SS, hold +1.3 ps at FF (base paths, 36 of 36
             items in both modes at SS, TT and FF)
coverage     97.62% of lines (2129 of 2181), 97.92% of branches (1225 of 1251)
mutants      28 of 30 over all modules (93.3%), 1 proved equivalent and 2 set
             aside; 18 of 20 in the control logic (90%), 2 proved equivalent
power        175.1 mW on the workload at SS
IR drop      1.28% on VDD, 1.14% on VSS
goals        169 cells added or moved (at most 300), locked outline, line rate
             and read latency
===========  ==================================================================

The mutant check set aside mutants 6 and 19 by its own rule, without proof,
and drew two others in their place (note: "Each changes only a RAM's idle
pins, unused reads or order of words, or scan mode"). The survivors are 10
and 14 over all modules and 90 and 92 in the control logic (verification
plan, section 6). The constraint audits took 2 h 16 min for mode func and
1 h 58 min for mode shift, one after the other. IR drop, macros and routing
ran after them.

The project's own checks on stage E4 are those of section 4, with the clock
check's miss in ``signoff/pending``. They were not run again, since the
layout is unchanged.
