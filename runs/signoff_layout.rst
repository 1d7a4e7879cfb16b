============================================
Run record: layout for the first sign-off
============================================

1. Runs
=======

Run 11 (commit 0499bab) and run 12 (commit a4c859d) took the comb floorplan
of run 10 through ``make layout`` with the changes below, each from a cause
found in a report. Trials A to G started from the placement of run 11 and ran
the clock tree, routing, the ECO and the finishing stage in copies of the flow
with one change each, 4 threads apiece.

2. Causes and fixes
===================

2.1 Scan enable
---------------

A sign-off timing run on run 10 found 174 pins over their slew limit at SS,
all on the scan-enable net:

::

    u_pad_cipher.round[8].u_gate.u_icg/SE    0.320000    0.473527   -0.153527 (VIOLATED)
    u_pad_cipher.round[7].aux_q[52]$_DFF_P_/SE    0.320000    0.429087   -0.109087 (VIOLATED)

The flow read the functional constraints, which hold ``scan_en`` at 0, so no
repair saw its net, and no hold repair saw the shift paths. From the clock
tree on, the flow now times ``scan_en`` as a free input (with its paths into
the ``ring_clk`` flops left out). Placement keeps it held, because with it
free the worst slack at placement went from +0.2 to -53.8 ps.

2.2 Ports and constraints
-------------------------

Every switching port gets a buffer (``buffer_ports``), as sign-off's
electrical check asks. Bits 5:0 of ``w_req_addr`` drive nothing; with their
input delay referenced to a register's clock pin, ``check_setup`` on the
routed layout counted them as unconstrained ends, so their delay now counts
from the clock itself.

2.3 Hold on extracted wires
---------------------------

Extraction moved hold slack at FF by a few ps against the global-route
estimates (run 11 before the ECO: -29.0 ps at SS, -22.9 ps at FF on a few
ends). The new ECO stage repairs only the ends that miss, aimed 2 ps past
zero, and routes the touched nets again. A margin of 4 ps at every end took
5,479 buffers and a margin of 1 ps took 3,132; repairing only the misses took
1 to 28 nets.

2.4 Clock tree
--------------

Three causes set the latest arrival, each read from the clock path of the
latest register:

- A BUFx4 drove a gated branch of the read responses over 20 fF in 63 ps
  (``u_read_path.response_fail_q`` at 387 ps, port registers 34.9 ps apart).
  BUFx4 left the tree's cells.
- An SRAM's leaf buffer stood at the SRAM, so its wire loaded the shared
  parent net (56.7 fF on a BUFx16f), and another leaf on that net took 61 ps
  (``u_write_buffer.rd_bank_q`` at 390 ps). The buffer now stands beside the
  nearest register leaf and drives the SRAM's wire itself.
- Weak cells on the gated branches: a 25 ps slew aim at the registers made
  the builder pick stronger ones.

3. Trials
=========

The following table gives the clock figures of the trials at SS on extracted
wires (``scripts/check_clock.tcl``), against the base, run 11.

=====  ====================================  =========  ========  =====  =====  ==========
trial  change against run 11                 latest     mean      skew   port   setup/hold
=====  ====================================  =========  ========  =====  =====  ==========
base   run 11                                403.0      370.9     53.5   22.4   +5.0/+0.3
A      slew aim 25 ps                        390.4      348.6     59.7   19.1   +36.6/+3.2
B      3 trunk stages, not 4                 403.1      371.4     50.6   17.4   +6.4/+0.7
C      slew aim 20 ps                        n/a        n/a       n/a    n/a    -18.4 at global route, stopped
D      as A, skew limit 30 ps                390.4      348.6     59.7   19.1   +36.6/+3.2, as A
E      as A, SRAM leaf at the register leaf  381.3      352.3     47.8   15.7   +14.8/+2.6
F      as E, 32 sinks a cluster              401.1      371.1     50.0   23.2   +14.2/+1.1
G      as E, slew aim 23 ps                  401.9      366.2     58.8   26.4   +25.0/+3.7
=====  ====================================  =========  ========  =====  =====  ==========

The trunk is not the cause (B). Changes to the clustering and a sharper slew
aim moved the whole tree by about 20 ps in either direction (F, G), so the
latest arrival shifts with the tree's levels as much as with any setting.
Trial E went into the flow (commit 8156f09) and is run 12.

4. Result
=========

The following table gives run 11 and run 12 at their final stage.

==============================  =================  =================
figure                          run 11             run 12
==============================  =================  =================
setup WNS at placement          +7.2 ps            +7.2 ps
setup WNS on global routes      -0.3 ps (repair)   -15.9 ps (repair)
setup / hold, extracted         +5.0 / +0.3 ps     +14.8 / +2.6 ps
router markers                  0                  0
cells (no fill or taps)         184,697            185,940
standard-cell area              27,271 um2         27,690 um2
SLVT share of cells             7.2%               8.3%
clk latest register             403.0 ps           381.3 ps
clk skew                        53.5 ps            47.8 ps
clk port registers              22.4 ps            15.7 ps
==============================  =================  =================

5. Not checked
==============

Run 12 misses the insertion limit by 1.3 ps (``signoff/pending``). The trials'
figures were read once each; no trial was repeated.
