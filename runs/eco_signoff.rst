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

Not run at this revision: IR, power, gate simulation, the RTL check, the
mutant and coverage checks on the layout's configuration, and the audits of
the constraints (clocks, SDC, constrained, exceptions).
