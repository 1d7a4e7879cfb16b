==================
PAMPAS-MIE runs
==================

The following table lists the layout runs. Setup slacks are at the slow
corner in mode func, in ps, and hold at the fast corner; area is
standard-cell area. Run 7 is a trial, routed in detail despite the
overflow and the setup miss on its global routes. The final stage's slacks
are on extracted wires, after the ECO stage where there is one, and its DRC
count is the router's check after fill. Run 16 has the outline as settings
of the flow and is identical to run 15 (its final DEF differs only in its
header lines). Run 17 rebuilt run 16 identically and is not listed. Runs
18 to 20 lay out the mended RTL; run 18 stopped before detailed routing. The
trials of the clock insertion record and of the mended RTL's ECO are not
listed.

=====  ==========  ==========  =========  ========  ======  ========  ========  ==========  ============================
run    commit      stage       WNS        TNS       hold    overfl.   DRC       area um2    record
=====  ==========  ==========  =========  ========  ======  ========  ========  ==========  ============================
1      a201f44     synthesis   -185 est.  n/a       n/a     n/a       n/a       22,848      first_synthesis.rst
2      a201f44     placement   -70.2      -11,517   n/a     n/a       n/a       28,154      first_placement.rst
3      e52266d     placement   -10.5      -10.5     n/a     n/a       n/a       24,943      restructure_back_area.rst
4      e2b4252     placement   -27.9      -132.6    n/a     n/a       n/a       25,246      pad_queue_allocation.rst
5      7cf1c18     placement   -33.4      -127.7    n/a     n/a       n/a       25,399      pad_queue_allocation.rst
6      e52266d     clock tree  -12.6      -76.0     +4.0    n/a       n/a       26,315      first_clock_tree.rst
7      e52266d     route try   -240.8     -270,026  -51.5   GRT-0232  1,630     26,917      first_clock_tree.rst
8      7cf1c18     gl. route   -180.1     -69,930   -6.8    none      n/a       26,488      first_clock_tree.rst
9      e979659     placement   -7.3       -37.6     n/a     n/a       n/a       25,251      first_clock_tree.rst
10     6c123a5     final       +26.3      0         +2.9    none      0         26,430      comb_floorplan.rst
11     0499bab     final       +5.0       0         +0.3    none      0         27,271      signoff_layout.rst
12     a4c859d     final       +14.8      0         +2.6    none      0         27,690      first_signoff.rst
13     5cfa322     final       +14.8      0         +7.3    none      0         27,691      first_signoff.rst
14     ad36564     final       +22.4      0         +3.2    none      0         27,512      power_grid.rst
15     37ee546     final       +10.3      0         +1.6    none      0         26,932      power_grid.rst
16     327ec0d     final       +10.3      0         +1.6    none      0         26,932      clock_insertion.rst
18     848db71     gl. route   -49.0      -416.0    +2.8    none      n/a       n/a         mended_layout.rst
19     2f206a0     final       +4.8       0         +5.0    none      0         27,697      mended_layout.rst
20     4cff737     final       +21.9      0         +5.0    none      0         27,762      mended_layout.rst
=====  ==========  ==========  =========  ========  ======  ========  ========  ==========  ============================

The following table lists the runs of the ECO revision's layout stage, E1
to E4 on the routed database of run 16 and E5 on that of run 20. Added cells
count against the limit of 300.

=====  ==========  =========  =========  ======  ========  =====  ======================
run    commit      WNS        TNS        hold    markers   added  record
=====  ==========  =========  =========  ======  ========  =====  ======================
E1     0d28c3b     -144.6     -7,484.0   +1.6    0         631    eco_layout.rst
E2     33e0204     -76.6      -5,306.7   +1.6    0         357    eco_layout.rst
E3     ee49341     +8.9       0          +1.6    0         174    eco_layout.rst
E4     a9fe8ca     +10.3      0          +1.6    0         169    eco_layout.rst
E5     b55cffb     +1.7       0          +0.4    0         169    mended_layout.rst
=====  ==========  =========  =========  ======  ========  =====  ======================

The following table lists the complete sign-off runs, each of the whole
configuration from a clean checkout of its commit. Runs stopped before their
verdict are in their records.

==============  ==========  ======  ============  ========  =====================
configuration   commit      layout  verdict       duration  record
==============  ==========  ======  ============  ========  =====================
pampas_mie      146bf1b     16      PASS, 28      6 h 20    third_signoff.rst
pampas_mie_eco  144ddd2     E4      PASS, 29      6 h 44    eco_signoff.rst
pampas_mie      2cbedd9     16      PASS, 29      6 h 13    release_signoff.rst
pampas_mie      ff9fef5     20      PASS, 28      7 h 38    mended_signoff.rst
pampas_mie_eco  219da6c     E5      PASS, 29      7 h 12    mended_signoff.rst
==============  ==========  ======  ============  ========  =====================

The following table lists the records of runs other than layout and
sign-off runs.

===========================  ==========  ========================================================
record                       commit      run
===========================  ==========  ========================================================
mutant_flat_read.rst         n/a         the sign-off command's mutant check on the flat RTL
survivor_proofs.rst          391d4d2     ``make survivor-proofs``, equivalence of mutant survivors
wrap_stall.rst               467a204     ``make bench-wraps``, the stall at a wrap
===========================  ==========  ========================================================
