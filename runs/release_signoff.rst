=====================================================
Run record: complete sign-off runs of release 1.0
=====================================================

1. Runs
=======

Release 1.0 is commit 2cbedd9. Each configuration is run once, complete,
from a clean checkout of that commit, alone on the machine, with the build
files of the main checkout copied in:

* the base configuration, ``signoff run signoff/pampas_mie.toml -j 8``, with
  the synthesis netlist and the final DEF, GDS, database and parasitics of
  run 17;
* the ECO configuration, ``signoff run signoff/pampas_mie_eco.toml -j 8``,
  with the ECO build of stage E4 and the base's final database, DEF,
  netlist and slow parasitics.

Neither run has ``--record``, so the record check compares the run's figures
with those of ``runs/signoff.csv`` at that commit, which hold the complete
runs of commits 146bf1b and 144ddd2.

Before the base run, make reported every base stage unchanged against the
release's files (synthesis, floorplan, power grid, scan swap, placement,
clock tree, routing, ECO repair, finish and GDS), and the final DEF and GDS
equal those of the complete run of commit 146bf1b byte for byte. In a second
checkout of the same commit with the ECO build copied in, ``make eco-gds``
applied both patches cleanly and reported the ECO synthesis, netlist update,
layout stage and GDS unchanged.

2. The project's own checks
===========================

The own checks of ``make signoff`` were run in the checkout of commit 2cbedd9,
one make target each, while the base run went on. The following table gives
their results.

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
ECO: routed layout and SLVT share (8.6%)        ``make eco-route-check``         pass
ECO: clock insertion, skew and port registers   ``make eco-check-clock``         fail
ECO: four-state reset check                     ``make eco-xcheck``              pass
ECO: scan shift through all 16 chains           ``make eco-scan-sim``            pass
ECO: equivalence with the patched RTL           ``make eco-equiv``               pass
==============================================  ===============================  ======

Both clock checks fail on the insertion delay alone, as in every earlier run
and as ``signoff/pending`` lists:

::

    CLOCK clk      insertion   390.7 ps, limit 380.0 ps: FAIL (latest u_back.u_slot_arbiter.staged_data_q[99]$_DFF_P_)
    CLOCK clk      skew         45.4 ps, limit  60.0 ps: pass
    CLOCK clk      port         14.5 ps, limit  30.0 ps: pass (2292 port registers)

Both routed-layout checks read a worst setup slack of +10.3 ps on the
layout's own extraction, and both equivalence checks ended with the verdict
EQUIVALENT.

3. Base configuration
=====================

The base run took 6 h 13 min (22,362 s), and the machine's memory, sampled
every minute, peaked at 32.0 GB with the own checks and other simulations beside
it. It ended in ``SIGNOFF PASS``, with the
record check passing on all 20 items:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    7 of 7 items passed, 186 s
    PASS  design       14 of 14 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  bench        14 of 14 items passed, 479 s
    PASS  coverage     3 of 3 items passed, 766 s
    PASS  rtl          7 of 7 items passed, 1886 s
    PASS  gatesim      20 of 20 items passed, 2006 s
    PASS  mutants      2 of 2 items passed, 3194 s
    PASS  drc          3 of 3 items passed, 3354 s
    PASS  placement    4 of 4 items passed, 5171 s
    PASS  power        4 of 4 items passed, 5176 s
    PASS  lvs          7 of 7 items passed, 5414 s
    PASS  grid         7 of 7 items passed, 5586 s
    PASS  crossings    7 of 7 items passed, 5750 s
    PASS  electrical   13 of 13 items passed, 8148 s
    PASS  parasitics   3 of 3 items passed, 8158 s
    PASS  slack        36 of 36 items passed, 8170 s
    PASS  corners      11 of 11 items passed, 8170 s
    PASS  exceptions   3 of 3 items passed, 21472 s
    PASS  constrained  19 of 19 items passed, 21472 s
    PASS  clocks       16 of 16 items passed, 21472 s
    PASS  sdc          21 of 21 items passed, 21474 s
    PASS  ir           2 of 2 items passed, 21700 s
    PASS  macros       23 of 23 items passed, 21877 s
    PASS  routing      6 of 6 items passed, 22362 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pampas_mie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table gives its figures beside those of the complete run of
commit 146bf1b, whose layout is the same and whose bench came before the port
signature check.

===========  ==============================  ==============================
check        commit 146bf1b                  commit 2cbedd9
===========  ==============================  ==============================
slack        setup +24.8 ps, hold +1.3 ps    setup +24.8 ps, hold +1.3 ps
coverage     97.56% of lines, 97.83% of      97.42% of lines (2117 of
             branches                        2173), 97.75% of branches
                                             (1218 of 1246)
mutants      27 of 30 (90%), 17 of 20        27 of 30 over all modules
             (85%); survivors 6, 10, 19,     (90%), 1 proved equivalent, 1
             90, 92, 97                      set aside (19); 18 of 20 in the
                                             control logic (90%), 2 proved
                                             equivalent
power        175.1 mW                        175.0 mW on the workload at SS
IR drop      1.28% VDD, 1.14% VSS            1.28% VDD, 1.14% VSS
===========  ==============================  ==============================

The survivors of this draw are 6, 10 and 14 over all modules and 90 and 92
in the control logic (verification plan, section 6). Mutant 97 is caught by
the port signature check, which the bench of commit 146bf1b did not have.
Survivor 14 is new to a complete base run; the ECO run drew it before, and
the verification plan gives its argument. Coverage is 0.14 points lower on
lines than at commit 146bf1b, because the later bench reaches three lines
fewer. The power
figure differs by 0.08 mW because the workload's traffic timing changed with
the later bench; the record check holds it within 3.5 mW of the recorded
175.12 mW.

4. ECO configuration
====================

Not yet run from the checkout of commit 2cbedd9. The checkout and its build
folder are prepared, and make found every stage unchanged (section 1).
