# PAMPAS-MIE

PAMPAS-MIE is the memory integrity engine of a client SoC's inline memory
encryption, for one 64-bit LPDDR5X-9600 channel, in ASAP7 at 1.2 GHz. For
every 64-byte line written it increments the line's 56-bit version counter,
computes a 56-bit MAC over the ciphertext (GF(2^64) hash masked by a TDES pad)
and updates an 8-ary counter tree whose roots stay on die; every line read is
verified the same way and returned with a fail flag. It sits between the
encryption lanes (west, valid/ready) and the memory controller (east, AXI4
with 512-bit data), with a register ring on its own clock.

![Routed layout](doc/images/pampas_mie_final.png)

*Routed layout of run 15 (commit 37ee546), drawn by `make image-final`;
run 16 is the same layout. Line buffers in two columns west, cache data, tags
and root store in a comb of short columns along the north and south edges
east, pad queue in the middle; 339 x 271 um die.
`doc/images/pampas_mie_placed.png` shows the placement of run 12 without
wires.*

## Status

**Release 1.0 (commit 2cbedd9) is signed off by the sign-off command in both
revisions: the base in a complete run from a checkout of 2cbedd9, the ECO
revision in a complete run of commit 144ddd2, which differs from 2cbedd9
only in documents and records. Commits after the release add a bench case
that fails on an open defect of the RTL (below).** What stands and what is
open:

* Base revision `pampas_mie`: the complete run from a clean checkout of
  2cbedd9, with the layout of run 16 (rebuilt identically as run 17), ended
  in `SIGNOFF PASS pampas_mie: 29 passed` after 6 h 13 min, its record check
  passing against the figures recorded at commit 146bf1b
  (`runs/release_signoff.rst`, section 3). The earlier complete run of
  146bf1b also passed (`runs/third_signoff.rst`, section 5).
* ECO revision `pampas_mie_eco`: stage E4 on the routed base database adds
  169 cells against the 300 allowed, is proved equal to the patched RTL and
  shifts all 16 scan chains. The complete run of commit 144ddd2, from a
  clean checkout with the ECO build of stage E4, ended in
  `SIGNOFF PASS pampas_mie_eco: 29 passed` after 6 h 44 min
  (`runs/eco_signoff.rst`, section 5). Both revisions' figures stand in
  `runs/signoff.csv`.
* The project's own clock check misses the insertion delay in both
  revisions (390.7 against 380 ps, for which the sign-off command has no
  limit; `signoff/pending`, four attempts in `runs/clock_insertion.rst`),
  so `make signoff` exits non-zero. Every other own check passes.
* **Open defect in both revisions.** The walker's direct update of a path
  in memory has no first pass: it increments the ancestor and rewrites each
  node before it checks the next one down. A node that fails on that path
  leaves every line below it failing for the rest of the session, where the
  specification (section 8.4) drops only the victim's increments. No line
  verifies wrongly (design review, SP-7 and ER-2; integration notes,
  section 5). The tamper run's case for it, added after release 1.0, fails
  on the RTL of both revisions. From commit 5f58159 on, the sign-off bench
  check therefore fails on the tamper run, and coverage and mutants can't
  run, in both configurations. `signoff/pending` lists these items, so the
  function checks of `make ci` end with them open (verification plan,
  section 7.5). Release 1.0 has the defect but not the case. Mending it
  changes the frozen base RTL, and so the layout, the ECO and both complete
  runs.
* Mutant survivors 6, 10, 19, 90 and 92 (the ECO run set 6 and 19 aside and
  left 10, 14, 90 and 92) are open weaknesses (verification plan,
  section 6).
* After release 1.0 the ECO bench's eco run gained a second part that
  covers the review's cases ER-1 (a walk evicting its own group's MAC
  line), ER-4 (a ring reset alone under the base rule) and ER-6 (a write
  behind two and four fill entries of its group), and measures ER-7 (reads
  of other slots under a pending fill, for which the specification gives no
  rate). Each new check fails on the base RTL or on a damaged copy of the ECO
  RTL (`make eco-tests-bad`, now in CI), and the ECO function checks pass
  with it (coverage 97.71% of lines and 98.00% of branches). Each case runs
  in one geometry, so other orders of the same events stay untested
  (verification plan, section 7.5). These cases are not part of the release
  1.0 runs.

Two complete runs do not fit in the machine's memory side by side, and each
takes over six hours. `make signoff` builds both revisions to GDS with their
views and runs both full sign-off runs and the own checks.

## Release 1.0

Release 1.0 is commit 2cbedd9 (tag `v1.0`). The base configuration's
complete run from a checkout of 2cbedd9 ended in SIGNOFF PASS, and the own
checks of both revisions at that commit pass but for the clock insertion
(`runs/release_signoff.rst`). The ECO configuration's complete run from a
checkout of 2cbedd9 has not been made yet; its complete run of 144ddd2
passed, and 2cbedd9 differs from 144ddd2 only in documents and records. The
clock insertion miss and the open defect of the direct update are in the
release, as are the weaknesses above.

## Targets and results of the base revision

Figures are from the runs and commits named; `runs/runs.rst` lists every
run. Timing is at SS for setup and FF for hold, on extracted wires.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock | 833 ps at SS, 0.63 V, 100 C | sign-off slack check 36 of 36, both modes at SS, TT and FF: setup +24.8 ps at SS, hold +1.3 ps at FF (`runs/timing_excerpts.rst`) | run 16, sign-off runs of 924988a, cbaa44b and 146bf1b |
| placement | within 5% of the period at SS | WNS +14.3 ps after placement (ideal clock) | run 16 (flow of 669488f, run at 327ec0d) |
| routing | no router marker, no overflow | 0 markers, 0 wiring faults; sign-off's routing, DRC and LVS checks pass | run 16; sign-off run of 146bf1b |
| line rate (4 lanes) | at least 0.98 of one line per two cycles (490 per 1000 cycles) | 500 per 1000 cycles (1.00) | bench workload run, commit ec989a4 |
| line rate (8 lanes, RTL only) | at least 0.98 of one line per cycle (980 per 1000 cycles) | 984.9 per 1000 cycles (1.005) in the lowest pass, reads of 16 groups | `make bench-lanes8`, commit a657792 |
| read verify latency | at most 7 cycles | 7 cycles | bench, every run, commit ec989a4 |
| mutants | 85% over all modules, 70% in control logic | 28 of 30 (93.3%), 18 of 20 (90%); 97 is caught by the port signature check; survivor 90 is proved equivalent under an assumption on pins, 6 and 10 are argued to change no output (proofs undecided), and 92 is argued to change no output from the check's mutated netlist (no proof run) | sign-off mutant check at 483de74 (`--only bench,mutants`); `make survivor-proofs` at 8cdcae9 (`runs/survivor_proofs.rst`) |
| coverage | 90% of lines and branches | 97.42% of lines, 97.75% of branches | sign-off coverage check at 42899bb and in the complete run of 2cbedd9 (bench with the port signature check) |
| cells | 138,580 after synthesis, by unit in the specification, section 4.2 (first estimate about 82,000) | 138,580 after synthesis, 174,573 routed (no fill or taps) | run 16 (`make size`) |
| outline | die 91,990 to 92,080 um2, ratio 1.2475 to 1.2525, 56% starting utilization | 339.174 x 271.350 um (92,037 um2), ratio 1.24995, 55.29% after global placement | run 16, fixed in `flow/settings.tcl` since 669488f |
| SLVT share | at most 25% | 8.5% | run 16 |
| clock insertion / skew / port registers | 380 / 60 / 30 ps | **390.7** / 45.4 / 14.5 ps | run 16 (`make check-clock`) |
| IR drop | 2% per rail | 1.28% VDD, 1.14% VSS (worst pins, at SS, SRAMs at Liberty power plus 2.5 mW, 35 bumps a rail on 16 um pads) | run 16, sign-off IR check of 146bf1b (`runs/third_signoff.rst`); cbaa44b and run 14 read the same |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (record check 20 of 20), 5 not applicable (frozen, antenna, rebuilt, levels, faults) | complete run of release 1.0, commit 2cbedd9 (`runs/release_signoff.rst`, section 3); the run of 146bf1b passed too (`runs/third_signoff.rst`, section 5) |

## Targets and results of the ECO revision

The ECO revision has the same limits and targets. Its own figures:

| target | specification | measured | run and commit |
|---|---|---|---|
| function | bench, coverage and mutant bars of the base | 16 of 16 bench items, 97.62% of lines and 97.92% of branches, mutants 27 of 30 and 18 of 20, gate simulation 24 of 24 | sign-off group run at 42899bb on stage E4 (`runs/eco_signoff.rst`) |
| trace with `base_rule` set | equal to the base revision, cycle for cycle | equal over the workload, order and two random runs, and their port signatures equal the base's in both simulators | `make eco-trace` and `make eco-trace-signatures` at 483de74 |
| cells added or moved | at most 300 | 169 added (154 from the netlist patch with its 50 flops, 11 drivers of the kill terms, 4 buffers of the new registers' data), 0 moved, 4 resized in place, 25 removed | ECO stage E4, commit a9fe8ca, on run 16 (`runs/eco_layout.rst`) |
| timing | setup and hold met | sign-off slack check 36 of 36 in both modes at SS, TT and FF: setup +24.8 ps at SS and hold +1.3 ps at FF (base paths), the ECO's own worst path +28.9 ps at SS (`runs/timing_excerpts.rst`) | ECO stage E4; sign-off group runs at a9fe8ca and 59b8f01 (`runs/eco_signoff.rst`) |
| equivalence with the patched RTL | proved | equivalent (`make eco-equiv`); `make eco-equiv-bad` ends unproved on a copy with two pins crossed (stage E3) | ECO stage E4, commit a9fe8ca |
| scan | every chain shifts | 16 of 16 chains, the 50 new flops stitched into chains 2, 3, 4 and 15 | `make eco-scan-sim`, ECO stage E4 |
| electrical | Liberty's and the SDC's slew, capacitance and fanout limits | 13 of 13 items pass; the slew miss of stage E3 (0.368 ns against 0.32 ns at 44 D pins of the new slot registers) is mended by four data buffers | ECO stage E4; sign-off group run at 59b8f01 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed, 5 not applicable (antenna, rebuilt, levels, faults, record); coverage 97.62% of lines and 97.92% of branches, mutants 28 of 30 and 18 of 20, power 175.1 mW, IR drop 1.28% and 1.14% | full run of 144ddd2 on stage E4 (`runs/eco_signoff.rst`, section 5) |

**RTL freeze** is declared at commit c4d9342: the RTL of runs 10 to 16 and of
the sign-off runs is that commit's. The outline is fixed at a core of
336.474 x 269.190 um in a die of 339.174 x 271.350 um, which the flow takes
from its settings since commit 669488f.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog of the block, one module per file; SRAMs, clock gates and synchronizers behind `mie_*` wrappers |
| `tb/` | system testbench and simulation models of the SRAM macros |
| `model/` | Python reference model and vector generator, Murphi models of the ordering protocol |
| `tests/` | unit benches, vectors (`cases/`) and published known answers (`fixtures/`) |
| `eco/` | the ECO revision's RTL and testbench patches, applied by make to a copy |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | one Tcl script per layout stage, settings by stage |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations of both revisions, locked limits, pending misses |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review, models, verification plan |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks (placement, flow structure, port trace comparison) and the cell count by unit |

## Tools

The project needs the sign-off command `signoff` (installed on the machine),
the tools named in `tools/README.rst`, OpenROAD and KLayout for pictures,
and Verilator. Only `SIGNOFF PASS` from `signoff` is sign-off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both sign-off configurations, the ECO patches, the bench cases on damaged copies of the RTL (both revisions), and the port trace with `base_rule` set, the flow through detailed routing and the timing repair on extracted wires, the cell count by unit, the structural, routed-layout and scan checks, the early sign-off and the equivalence of the final netlist (`.ci/run` installs its Debian packages and calls it) |
| `make flow` | synthesis, floorplan, power grid, scan swap, placement, picture and placement check |
| `make layout` | clock tree, routing, the ECO on extracted wires, finishing and GDS, then the clock check |
| `make signoff` | both revisions to GDS with their hand-off views, each full sign-off run, and the project's own checks of each (`scripts/signoff.sh`); exits non-zero unless every step passes |
| `make views` | hand-off views in `build/pampas_mie/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC (integration notes, section 3) |
| `make eco-src`, `make eco-bench`, `make eco-function`, `make eco-trace` | the ECO revision's RTL and testbench from `eco/` applied to a copy in `build/pampas_mie_eco/src`, its bench, its function sign-off, and its port trace with `base_rule` set against the base |
| `make eco-synth`, `make eco-layout`, `make eco-gds`, `make eco-views` | the ECO revision on the routed base database: synthesis of the patched RTL, the netlist patch and its incremental place and route (`flow/eco_function.tcl`), GDS and views in `build/pampas_mie_eco` |
| `make eco-equiv`, `make eco-scan-sim`, `make eco-check-clock`, `make eco-route-check` | the ECO layout's equivalence with the patched RTL, scan shift through all 16 chains, clock check, and routed-layout check |
| `make clock-path` | stage-by-stage clock paths of the latest, a mean and the late registers (`runs/clock_insertion.rst`) |
| `make size` | cells of each unit in the synthesized netlist against the first estimate, and the cells that layout adds (specification, section 4.2) |
| `make route-check`, `make check-clock`, `make power-sources-check` | unrouted nets, router markers, setup slack at SS, and hold slack at FF in a session of each mode with that corner alone, of the routed layout; insertion, skew and port registers; the supply feed points of the sign-off configuration |
| `make xcheck`, `make scan-sim` | the four-state reset check, and the scan shift of the placed netlist through all 16 chains |
| `make equiv` | equivalence of the final netlist with the RTL (the tool and job are in `tools/`) |
| `make tests-bad`, `make eco-tests-bad` | the tamper run on damaged copies of the walker, and the ECO revision's eco run on the base RTL and on damaged copies of the ECO RTL; each copy must fail with its own message (verification plan, section 7.5) |
| `make trace-signatures`, `make trace-signatures-bad` | the expected port signature of every bench run, in the simulator and in Verilator, written to `tb/mie_port_signatures.svh` (verification plan, section 1); the workload run against a copy whose signature is one bit off, which must fail |
| `make eco-trace-signatures` | the ECO bench's own port signatures, carried by `eco/tb.patch`; fails when a run with `base_rule` set does not give the base signature |
| `make survivor-proofs` | equivalence of mutated copies of four mutant survivors with the RTL, each at its own level; fails unless every proof passes (verification plan, section 6) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make model` | both Murphi models and the reference model's self-test (needs Debian's `rumur`; not in CI) |
| `scripts/trace_compare.py REV` | port trace of the sustained workload against revision REV, cycle for cycle |

Each check of the project's own has a `-bad` target that shows it refusing a
damaged input.

`build/` is a link to a folder under `/var/cache` on the development
machines and a plain folder in CI; it is never committed.
