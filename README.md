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

*Routed layout of run 20 (commit 4cff737), drawn by `make image-final`
and halved. Line buffers in two columns west, cache data, tags
and root store in a comb of short columns along the north and south edges
east, pad queue in the middle; 339 x 271 um die.
`doc/images/pampas_mie_placed.png` shows the placement of run 12 without
wires.*

## Status

**The RTL of both revisions has been mended since release 1.0, and the
mended design is laid out again. The base revision's complete sign-off run
of run 20 ended in SIGNOFF PASS, and the ECO revision's complete run of
stage E5 ended in SIGNOFF PASS.** Three
defects of release 1.0 are mended: the walker's direct update now has its
first pass (specification, section 8.4), the read buckets are line bits
11:0, so that a mixed sequential stream keeps the line rate (section 9.4),
and eight MAC lanes take one line per cycle (section 4.1). The base revision
is laid out as run 20 and the ECO revision redone on it as stage E5
(`runs/mended_layout.rst`). What stands and what is open:

* Base revision, complete sign-off run of run 20 from a clean checkout of
  commit ff9fef5, with `--record` (`runs/mended_signoff.rst`): SIGNOFF PASS after 7 h 38 min
  (27,491 s), 28 checks passed, among them bench (14 of 14), coverage,
  mutants, rtl, equiv, gatesim (20 of 20), lvs, drc, grid, power,
  placement, electrical (13 of 13), slack (36 of 36: setup +30.5 ps at SS
  and hold +4.6 ps at FF in its timing reports), IR, macros and the SDC
  audits (sdc, clocks, constrained, exceptions), then routing and goals.
  `runs/signoff.csv` holds its figures (power 184.2 mW).
* Base layout, run 20: setup +21.9 ps at SS and hold +5.0 ps at FF on the
  flow's extraction, no router marker, no slew, load or fanout miss, and
  `make route-check` passes 14 of 14 with hold judged in both modes.
* Function of the ECO revision: the sign-off command's function checks
  (lock, design, bench, coverage, mutants) pass at commit 7dbd701: 16 of 16
  bench items, 97.99% of lines and 98.27% of branches, mutants 28 of 30 and
  18 of 20. Each new test failed on the RTL before its mend (verification
  plan, sections 7.5 and 8).
* ECO revision, stage E5 on run 20: 169 cells added and 1 moved against
  the 300 allowed, setup +1.7 ps at SS and hold +0.4 ps at FF on the flow's
  extraction, `make eco-route-check` 14 of 14, `make eco-equiv`
  EQUIVALENT, and the sign-off command's frozen check passes. Its slack
  check was stopped before its end; its timing reports of every mode and
  corner but shift at SS read setup +11.3 ps at SS and hold +0.2 ps at FF,
  a thin hold margin. Its complete run, from a clean checkout of commit
  219da6c with `--record` (`runs/mended_signoff.rst`, section 4), ended in
  SIGNOFF PASS after 7 h 12 min, 29 checks passed; its slack check's timing
  reports read setup +11.3 ps at SS and hold +0.2 ps at FF.
* The project's own clock check misses the insertion delay in both
  revisions (385.8 against 380 ps on run 20, for which the sign-off command
  has no limit; `signoff/pending`, attempts in `runs/clock_insertion.rst`),
  so `make signoff` exits non-zero. Every other own check of run 20 passes.
* Mutant survivors are open weaknesses (verification plan, section 6): 10,
  90 and 92 in the base's complete run, 6, 10, 90 and 92 in the ECO's
  function checks. `make survivor-proofs` at commit 391d4d2 proves 90 under
  an assumption on pins and leaves 6, 10 and 92 undecided.
* Eight lanes are checked in the RTL (`make bench-lanes8`, which also
  holds 128 writes and bursts of MACs since commit 54ff0eb) and
  synthesized (`make synth-lanes8` at 54ff0eb: 195,315 cells and 62,857
  um2 of cell area, against 140,963 and 46,941 um2 with four lanes); the
  eight-lane configuration is neither laid out nor timed.
* With eight lanes a loop over a range stalls at each wrap, by up to 9
  cycles (writes), 8 (reads) and 15 (both in turn) where its first or last
  group is partial (`make bench-wraps` at commit 467a204, specification,
  section 4.1). Ranges of fewer than 12 groups lose up to 104 cycles a
  wrap. With four lanes, loops that alternate reads and writes over 129
  lines take 457 lines per 1000 cycles, where the line rate target for
  sequential lines is 490, because their reads wait for outstanding writes
  of the pass before. Why those writes stay outstanding for up to 257
  cycles was not traced (`runs/wrap_stall.rst`, section 4).

## Release 1.0

Release 1.0 is commit 2cbedd9 (tag `v1.0`). The base configuration's
complete run from a checkout of 2cbedd9 ended in SIGNOFF PASS, and the own
checks of both revisions at that commit pass but for the clock insertion
(`runs/release_signoff.rst`). The ECO configuration's complete run from a
checkout of 2cbedd9 was not made; its complete run of 144ddd2 passed, and
2cbedd9 differs from 144ddd2 only in documents and records. Release 1.0 has
the three defects mended above, the clock insertion miss (390.7 ps) and the
weaknesses that its records list.

## Targets and results of the base revision

Figures are from the runs and commits named; `runs/runs.rst` lists every
run. Timing is at SS for setup and FF for hold, on extracted wires.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock | 833 ps at SS, 0.63 V, 100 C | sign-off slack check 36 of 36, both modes at SS, TT and FF: setup +30.5 ps at SS and hold +4.6 ps at FF in its timing reports; +21.9 and +5.0 ps on the flow's extraction | run 20, commit 4cff737; complete sign-off run of commit ff9fef5 (slack group) |
| placement | within 5% of the period at SS | WNS -14.6 ps after placement (ideal clock), within the 41.7 ps allowed | run 20 |
| routing | no router marker, no overflow | 0 markers, 0 wiring faults; sign-off's DRC, LVS and routing checks pass | run 20; complete sign-off run of commit ff9fef5 |
| line rate (4 lanes) | at least 0.98 of one line per two cycles (490 per 1000 cycles) | 500 per 1000 cycles (1.00), the lowest of the workload run's write, read and mixed passes | bench workload run, commit 7dbd701 |
| line rate (8 lanes, RTL only) | at least 0.98 of one line per cycle (980 per 1000 cycles) | 984.9 per 1000 cycles (0.985) in the lowest sequential pass, reads of 16 groups | `make bench-lanes8`, commit 54ff0eb |
| read verify latency | at most 7 cycles | 7 cycles | bench, every run, commit 7dbd701 |
| mutants | 85% over all modules, 70% in control logic | 29 caught and 1 surviving over all modules (3 proved equivalent, 1 set aside), 18 caught and 2 surviving in control logic (2 proved equivalent); survivors 10, 90 and 92; `make survivor-proofs` proves 90 under an assumption and leaves 6, 10 and 92 undecided | complete sign-off run of commit ff9fef5; `runs/survivor_proofs.rst` at 391d4d2 |
| coverage | 90% of lines and branches | 97.62% of lines, 97.95% of branches | sign-off function checks at commit 7dbd701 |
| cells | by unit in the specification, section 4.2 (first estimate about 82,000) | 140,963 after synthesis, 179,496 routed (no fill or taps) | run 20 (`make size`) |
| outline | die 91,990 to 92,080 um2, ratio 1.2475 to 1.2525, 56% starting utilization | 339.174 x 271.350 um (92,037 um2), ratio 1.24995, 55.85% after global placement | run 20, fixed in `flow/settings.tcl` since 669488f |
| SLVT share | at most 25% | 8.9% | run 20 |
| clock insertion / skew / port registers | 380 / 60 / 30 ps | **385.8** / 39.2 / 18.6 ps | run 20 (`make check-clock`) |
| IR drop | 2% per rail | 1.26% VDD, 1.16% VSS (worst pins, at SS, SRAMs at Liberty power plus 2.5 mW, 35 bumps a rail on 16 um pads, 375 feed points) | run 20, sign-off IR check at commit b55cffb |
| sign-off | SIGNOFF PASS | complete run of run 20 SIGNOFF PASS, 28 passed (`runs/mended_signoff.rst`); release 1.0 (run 16) passed (`runs/release_signoff.rst`) | commit ff9fef5 |

## Targets and results of the ECO revision

The ECO revision has the same limits and targets. Its own figures:

| target | specification | measured | run and commit |
|---|---|---|---|
| function | bench, coverage and mutant bars of the base | 16 of 16 bench items, 97.99% of lines and 98.27% of branches, mutants 28 of 30 and 18 of 20 | sign-off function checks at commit 7dbd701 |
| trace with `base_rule` set | equal to the base revision, cycle for cycle | equal over the workload, order and two random runs, and their port signatures equal the base's in both simulators | `make eco-trace` at 7dbd701 and `make eco-trace-signatures` at 0070f37 |
| cells added or moved | at most 300 | 169 added (the netlist patch's 50 flops and its kill-term gates, the stage's buffers of the slot number and of the new registers' data, and hold buffers), 1 moved (the slot number's bit 2 register, resized in place from SDFHx1 to SDFHx2 and shifted one site), 23 removed | ECO stage E5 on run 20, commit b55cffb (`runs/mended_layout.rst`, section 3) |
| timing | setup and hold met | setup +1.7 ps at SS and hold +0.4 ps at FF on the flow's extraction, both modes; the complete sign-off run's timing reports read setup +11.3 ps at SS and hold +0.2 ps at FF | ECO stage E5, commit b55cffb; complete sign-off run of commit 219da6c |
| clock insertion / skew / port registers | 380 / 60 / 30 ps | **385.8** / 39.2 / 18.6 ps | `make eco-check-clock`, ECO stage E5 |
| sign-off | SIGNOFF PASS | complete run of E5 SIGNOFF PASS, 29 passed (`runs/mended_signoff.rst`); release 1.0's ECO revision (stage E4) passed in the complete run of 144ddd2 (`runs/eco_signoff.rst`) | commit 219da6c |

**RTL freeze**: the RTL of run 20 and stage E5 is that of commit 39dec10,
which mends the three defects of the RTL of runs 10 to 16 and release 1.0
(commit c4d9342). Commit 54ff0eb changes the eight-lane configuration
alone; the four-lane netlist stays byte-identical, and make reports every
layout stage of both revisions unchanged. The outline is fixed at a core of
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
| `make ci` | the test command: function checks of both sign-off configurations, the ECO patches, the bench cases on damaged copies of the RTL (both revisions), and the port trace with `base_rule` set, the eight-lane line rate, the flow through detailed routing and the timing repair on extracted wires, the cell count by unit, the structural, routed-layout and scan checks, the early sign-off and the equivalence of the final netlist (`.ci/run` installs its Debian packages and calls it) |
| `make flow` | synthesis, floorplan, power grid, scan swap, placement, picture and placement check |
| `make layout` | clock tree, routing, the ECO on extracted wires, finishing and GDS, then the clock check |
| `make signoff` | both revisions to GDS with their hand-off views, each full sign-off run, and the project's own checks of each (`scripts/signoff.sh`); exits non-zero unless every step passes |
| `make views` | hand-off views in `build/pampas_mie/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC (integration notes, section 3) |
| `make eco-src`, `make eco-bench`, `make eco-function`, `make eco-trace` | the ECO revision's RTL and testbench from `eco/` applied to a copy in `build/pampas_mie_eco/src`, its bench, its function sign-off, and its port trace with `base_rule` set against the base |
| `make eco-synth`, `make eco-layout`, `make eco-gds`, `make eco-views` | the ECO revision on the routed base database: synthesis of the patched RTL, the netlist patch and its incremental place and route (`flow/eco_function.tcl`), GDS and views in `build/pampas_mie_eco` |
| `make eco-equiv`, `make eco-scan-sim`, `make eco-check-clock`, `make eco-route-check` | the ECO layout's equivalence with the patched RTL, scan shift through all 16 chains, clock check, and routed-layout check |
| `make clock-path` | stage-by-stage clock paths of the latest, a mean and the late registers (`runs/clock_insertion.rst`) |
| `make size` | cells of each unit in the synthesized netlist against the first estimate, and the cells that layout adds (specification, section 4.2) |
| `make bench-lanes8` | the lanes run on a copy of the RTL with eight MAC lanes, which must reach 980 lines per 1000 cycles in every sequential pass, prints the mixed loops' figures, and holds 128 writes and bursts of MACs without a hang or a wrong W (verification plan, section 8) |
| `make bench-wraps` | the wraps run: loops of writes, reads and both in turn over ranges from every start to every end within a group, with eight and four lanes at several settings, printing the stall at each wrap; it checks no figure against a limit (run record `runs/wrap_stall.rst`) |
| `make synth-lanes8` | synthesis of the same eight-lane copy in `build/lanes8`, printing its cells, registers and cell area beside the four-lane netlist's (specification, section 4.1) |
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
