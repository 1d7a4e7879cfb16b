=====================================================
Run record: sign-off of run 15 (power grid, clocks)
=====================================================

1. Runs
=======

Run 15 (``runs/power_grid.rst``) was taken to the sign-off command twice.
Both runs read the same layout (``final.def``, ``final.gds`` and the
synthesis netlist of run 15) from a clean checkout of their commit with
``signoff run signoff/pampas_mie.toml -j 8``.

* Commit 37ee546, the commit of run 15, with the bench of commit 05c32d4
  and the pending rows of run 13. It was stopped after 95 minutes, while
  the checks of clocks, SDC, constraints and exceptions were still running
  their first session, so that a run of the later commit could start with
  the machine's memory free. It has no verdict line.
* Commit c25ffa8, with the bench of commit ec989a4 and the pending list
  of section 3. Its results are in section 4.

2. Results at commit 37ee546
============================

Every check that reported passed, except the slack check, which failed only
on a pending row with nothing left under it:

::

    PASS  lvs          7 of 7 items passed, 1020 s
    PASS  gatesim      20 of 20 items passed, 1281 s
    PASS  rtl          7 of 7 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 2310 s
    PASS  mutants      2 of 2 items passed, 2370 s
    PASS  power        4 of 4 items passed, 3658 s
    PASS  crossings    7 of 7 items passed, 4411 s
    PASS  electrical   13 of 13 items passed, 4912 s
    FAIL  slack        36 of 37 items passed, 4921 s
            fail pending/hold/shift/FF: nothing fails under the pending row pampas_mie:slack:hold/shift/FF: remove the row
    PASS  corners      11 of 11 items passed, 4923 s
    PASS  grid         7 of 7 items passed, 5006 s

The other checks that passed were lock, size, structure, design, bench,
placement, equiv and coverage. The gate-level runs pass 20 of 20, so the
ring reset race of run 12 is gone. The IR check had not reported; it passed
on run 14, whose grid and feed points run 15 shares (``runs/power_grid.rst``).

The following table gives the worst slack of each session, in ps, from its
reports. The setup figures of mode func were first read from the first path
of each report, which is the path group of the reset port's bound; the worst
over every path of the same layout, read again in the sign-off record of
run 16, section 4, is +24.8 ps at SS (pad cipher round 14 to 15), +135.6 ps
at TT and +186.2 ps at FF. The table gives the corrected figures.

==========  ==========  =======
session     setup       hold
==========  ==========  =======
func SS     +24.8       +19.8
func TT     +135.6      +11.3
func FF     +186.2      +1.3
shift SS    +320.0      +19.8
shift TT    +477.9      +11.3
shift FF    +560.6      +1.3
==========  ==========  =======

Hold at FF is met in both modes, so the pending row of mode shift was
removed at commit c25ffa8, as were the two rows of IR drop.

3. Pending at commit c25ffa8
============================

Only the clock insertion delay of the project's own check is listed: 390.7 ps
against 380 ps (``make check-clock`` on run 15). It is not a check of the
sign-off command, so it does not change that command's verdict, but the design
is not signed off while it is open.

4. Results at commit c25ffa8
============================

The run started at 09:57 with 8 cores. After 77 minutes every check that
had reported passed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 126 s
    PASS  design       14 of 14 items passed, 187 s
    PASS  bench        14 of 14 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 418 s
    PASS  grid         7 of 7 items passed, 440 s
    PASS  gatesim      20 of 20 items passed, 1140 s
    PASS  rtl          7 of 7 items passed, 1221 s
    PASS  placement    4 of 4 items passed, 1447 s
    PASS  lvs          7 of 7 items passed, 1562 s
    PASS  mutants      2 of 2 items passed, 2041 s
    PASS  drc          3 of 3 items passed, 2152 s
    PASS  crossings    7 of 7 items passed, 2300 s
    PASS  electrical   13 of 13 items passed, 4592 s
    PASS  parasitics   3 of 3 items passed, 4595 s
    PASS  slack        36 of 36 items passed, 4603 s
    PASS  corners      11 of 11 items passed, 4604 s

The mutant check caught 28 of 30 over all modules and 17 of 20 in the control
logic; the survivors are 6 and 10, and 90, 92 and 97 (verification plan,
section 6). The sessions' worst slacks are those of section 2. The rtl check
notes that 3 of its 113,307 compare points (product bits of the hash lanes)
rest on 20,000 random cycles rather than a proof.

The power check passed after 5,114 s. Not reported at the time of this
record: ir, clocks, sdc, constrained and exceptions. The last four rest on
audits of the constraints, one session a mode at SS, run one at a time. The
session of mode func started at about 11:25; it passed over the 2,348
constrained ports in about 55 minutes and had begun a second pass over them
at 12:20, so each mode takes about two hours and the run's verdict comes
about five and a half hours after its start. A full run must therefore start
at least six hours before its verdict is needed.
