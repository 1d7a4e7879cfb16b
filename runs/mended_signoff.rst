===========================================================
Run record: complete sign-off run of the mended base design
===========================================================

1. Run
======

The base configuration of run 20 was run once, complete, with ``--record``,
from a clean checkout of commit ff9fef5, with the build folder of the main
checkout copied in:

::

    signoff run signoff/pampas_mie.toml -j 8 --record

Before the run, ``make layout`` in that checkout reported every stage
unchanged (synthesis, floorplan, power grid, scan swap, placement, clock
tree, routing, ECO repair, finish and GDS), and its final DEF equals that of
the main checkout byte for byte. Commit ff9fef5 holds the RTL of commit
39dec10 and the flow of commit b55cffb, which made run 20; the commits after
it change documents, records, the survivor proofs' copy of mutant 92 and
the make targets of the eight-lane copy; none of them changes the RTL, the
bench, the constraints, the flow or the sign-off configuration.

The run started at 07:24. The machine's memory, sampled every minute, had
peaked at 27.5 GB by 12:30, with the own checks, the survivor proofs
(``runs/survivor_proofs.rst``) and an eight-lane synthesis beside it. The
ECO configuration's complete run was not made here: two complete runs do
not fit in the machine's memory side by side, and each takes over six
hours.

2. The project's own checks
===========================

The own checks of ``make signoff`` for the base revision were run in the
checkout of commit ff9fef5, one make target each, while the run went on. The
ECO revision's own checks were run in the main checkout at commit 1c672a7 on
the ECO build of stage E5, which ``make eco-gds`` had made from the same
files. The following table gives their results.

==============================================  ===============================  ======
check                                           target                           result
==============================================  ===============================  ======
floorplan, scan targets, utilization, outline   ``make check``                   pass
routed layout, SLVT share (8.9%), hold in       ``make route-check``             pass
both modes
clock insertion, skew and port registers        ``make check-clock``             fail
supply feed points                              ``make power-sources-check``     pass
four-state reset check                          ``make xcheck``                  pass
scan shift through all 16 chains                ``make scan-sim``                pass
equivalence of the routed netlist               ``make equiv``                   pass
ring reset run on the routed netlist            ``make gatesim-final``           pass
ECO: routed layout, SLVT share (8.9%), hold in  ``make eco-route-check``         pass
both modes
ECO: clock insertion, skew and port registers   ``make eco-check-clock``         fail
ECO: four-state reset check                     ``make eco-xcheck``              pass
ECO: scan shift through all 16 chains           ``make eco-scan-sim``            pass
ECO: equivalence with the patched RTL           ``make eco-equiv``               pass
==============================================  ===============================  ======

Both clock checks fail on the insertion delay alone, as ``signoff/pending``
lists:

::

    CLOCK clk      insertion   385.8 ps, limit 380.0 ps: FAIL (latest u_pad_cipher.round[25].key_register.key_d_q[3]$_DFF_P_)
    CLOCK clk      skew         39.2 ps, limit  60.0 ps: pass (earliest u_front.u_write_table.g_entry[22].line[8]$_DFF_P_)
    CLOCK clk      port         18.6 ps, limit  30.0 ps: pass (2292 port registers, worst u_front.u_intake.s1_data[211]$_DFF_P_)

The routed-layout checks read these slacks on the layout's own extraction:

==========  =====================  =====================
revision    setup at SS            hold at FF, each mode
==========  =====================  =====================
base        +21.9 ps               +5.0 ps
ECO         +1.7 ps                +0.4 ps
==========  =====================  =====================

Both equivalence checks ended with the verdict EQUIVALENT.

3. Base configuration
=====================

The run ended with these lines:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  design       14 of 14 items passed, 90 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 504 s
    PASS  bench        14 of 14 items passed, 534 s
    PASS  coverage     3 of 3 items passed, 552 s
    PASS  rtl          6 of 6 items passed, 1435 s
    PASS  gatesim      20 of 20 items passed, 1781 s
    PASS  crossings    7 of 7 items passed, 1821 s
    PASS  mutants      2 of 2 items passed, 3094 s
    PASS  lvs          7 of 7 items passed, 3170 s
    PASS  drc          3 of 3 items passed, 3237 s
    PASS  grid         7 of 7 items passed, 4117 s
    PASS  power        4 of 4 items passed, 5447 s
    PASS  placement    4 of 4 items passed, 6252 s
    PASS  electrical   13 of 13 items passed, 7378 s
    PASS  parasitics   3 of 3 items passed, 7390 s
    PASS  slack        36 of 36 items passed, 7403 s
    PASS  corners      11 of 11 items passed, 7403 s
    PASS  ir           2 of 2 items passed, 7639 s
    PASS  constrained  19 of 19 items passed, 26585 s
    PASS  exceptions   3 of 3 items passed, 26586 s
    PASS  clocks       16 of 16 items passed, 26586 s
    PASS  sdc          21 of 21 items passed, 26588 s
    PASS  macros       23 of 23 items passed, 26589 s
    PASS  routing      6 of 6 items passed, 27491 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pampas_mie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures, written by ``--record``.

The slack check's timing reports read, in ps:

======  ======  ========  ======
mode    corner  setup     hold
======  ======  ========  ======
func    SS      +30.5     +16.5
func    TT      +126.8    +11.6
func    FF      +173.5    +4.6
shift   SS      +240.8    +16.5
shift   TT      +423.2    +11.6
shift   FF      +522.4    +4.6
======  ======  ========  ======

In the mutant check's list, 29 mutants over all modules are caught and 1
survives, besides 3 proved equivalent (6, 15 and 17) and 1 set aside and
redrawn (21); in the control logic 18 are caught and 2 survive, besides 2
proved equivalent (96 and 100). Its
survivors are 10 over all modules and 90 and 92 in the control logic. Mutant
6, a survivor at commit 7dbd701, was proved equivalent by the check in this
draw.

4. ECO configuration
====================

The ECO configuration of stage E5 on run 20 was run once, complete, with
``--record``, from a clean checkout of commit 219da6c, with the build folders
of the main checkout copied in:

::

    signoff run signoff/pampas_mie_eco.toml -j 8 --record

Before the run, ``make layout`` and ``make eco-gds`` in that checkout
reported every stage of both revisions unchanged. The run took 7 h 12 min
(25960 s), and the machine's memory, sampled every minute, peaked at 34.9 GB.
It ended with these lines:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 110 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 234 s
    PASS  design       14 of 14 items passed, 433 s
    PASS  equiv        6 of 6 items passed, 733 s
    PASS  bench        16 of 16 items passed, 746 s
    PASS  placement    4 of 4 items passed, 855 s
    PASS  crossings    7 of 7 items passed, 1217 s
    PASS  frozen       7 of 7 items passed, 1250 s
    PASS  coverage     3 of 3 items passed, 1251 s
    PASS  rtl          6 of 6 items passed, 2033 s
    PASS  gatesim      24 of 24 items passed, 2666 s
    PASS  grid         7 of 7 items passed, 2837 s
    PASS  mutants      2 of 2 items passed, 4400 s
    PASS  drc          3 of 3 items passed, 4451 s
    PASS  lvs          7 of 7 items passed, 7744 s
    PASS  power        4 of 4 items passed, 8366 s
    PASS  parasitics   3 of 3 items passed, 9671 s
    PASS  electrical   13 of 13 items passed, 9671 s
    PASS  slack        36 of 36 items passed, 9682 s
    PASS  corners      11 of 11 items passed, 9683 s
    PASS  exceptions   3 of 3 items passed, 24848 s
    PASS  clocks       16 of 16 items passed, 24848 s
    PASS  constrained  19 of 19 items passed, 24848 s
    PASS  sdc          21 of 21 items passed, 24851 s
    PASS  ir           2 of 2 items passed, 25287 s
    PASS  macros       23 of 23 items passed, 25287 s
    PASS  routing      6 of 6 items passed, 25953 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pampas_mie_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures, written by ``--record``.

The slack check's timing reports read, in ps:

======  ======  ========  ======
mode    corner  setup     hold
======  ======  ========  ======
func    SS      +11.3     +16.5
func    TT      +127.7    +11.6
func    FF      +172.8    +0.2
shift   SS      +238.4    +16.5
shift   TT      +421.5    +11.6
shift   FF      +521.4    +0.2
======  ======  ========  ======

The mutant check reports, over all modules, 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside), and in the control logic,
90 % (at least 70), 18 of 20 caught (2 others proved equivalent). Its survivors: 6 (all), 10 (all), 90 (control), 92 (control).

Before this run, the slack check run alone with ``--only`` at commit
b55cffb had read hold +0.2 ps at FF on the scan path from
``u_front.u_order_table.g_entry[1].slot[0]`` to the scan input of
``g_entry[0].group[9]``, whose capture register sits one clock gate deeper
in the tree (``runs/mended_layout.rst``, section 4).
