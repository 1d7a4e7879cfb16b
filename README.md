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

*Routed layout of run 15 (commit 37ee546), drawn by `make image-final`:
line buffers in two columns west, cache data, tags and root store in a comb
of short columns along the north and south edges east, pad queue in the
middle; 339 x 271 um die. `doc/images/pampas_mie_placed.png` shows the
placement of run 12 without wires.*

## Targets and results

Figures are from the runs named; `runs/runs.rst` lists every run. Timing is
at SS for setup and FF for hold, on extracted wires after the ECO stage.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833 ps at SS, 0.63 V, 100 C | sign-off timing, both modes at SS, TT and FF: setup +63.3 ps at SS, hold +1.3 ps at FF | run 15 (`runs/second_signoff.rst`) |
| placement | within 5% of the period at SS | WNS +14.3 ps after placement (ideal clock) | run 15 |
| routing | no router marker, no overflow | 0 markers, 0 wiring faults; sign-off's DRC and LVS pass | run 15 |
| line rate (4 lanes) | at least 0.98 of one line per two cycles (490 per 1000 cycles) | 500 per 1000 cycles (1.00) | bench workload run, commit ec989a4 |
| read verify latency | at most 7 cycles | 7 cycles | bench, every run, commit ec989a4 |
| mutants | 85% over all modules, 70% in control logic | 28 of 30 (93.3%), 17 of 20 (85%); survivor 90 is proved equivalent under an assumption on pins, 6 and 10 are argued to change no output (proofs undecided), 92 as read from its note is caught by the bench, and 97 changes only timing the specification leaves free | sign-off mutant check, bench of commit ec989a4; `make survivor-proofs` (`runs/survivor_proofs.rst`) |
| coverage | 90% of lines and branches | 97.56% of lines, 97.83% of branches | sign-off coverage check, commit ec989a4 |
| cells | 138,580 after synthesis, by unit in the specification, section 4.2 (first estimate about 82,000) | 138,580 after synthesis, 174,573 routed (no fill or taps) | run 15 (`make size`) |
| outline | 1.25:1, 56% starting utilization | 1.250:1, 55.29% after global placement | runs 13 and 15 |
| SLVT share | at most 25% | 8.5% | run 15 |
| clock insertion / skew / port registers | 380 / 60 / 30 ps | 390.7 / 45.4 / 14.5 ps | run 15 |
| IR drop | 2% per rail | 1.28% VDD, 1.14% VSS (worst pins, at SS, SRAMs at Liberty power plus 2.5 mW, 35 bumps a rail on 16 um pads) | run 14, sign-off IR check (`runs/power_grid.rst`) |
| sign-off | SIGNOFF PASS | no verdict yet: the full run of commit c25ffa8 on run 15 passes every one of the 20 checks that had reported (slack 36 of 36, power 4 of 4); IR and the four audits of the constraints, about two hours a mode, had not reported; IR passes on run 14, which has the same grid | run 15 (`runs/second_signoff.rst`) |

The design is **not signed off**. What is open stands in `signoff/pending`.

**RTL freeze** is declared at commit c4d9342: the RTL of runs 10 to 15 and of
the sign-off runs is that commit's, and the outline is fixed at a core of
336.474 x 269.190 um in a die of 339.174 x 271.350 um (92,035 um2), 55.29%
utilization after global placement (runs 10 to 13).

Closed so far: the specification, reference model and protocol models; the
full RTL with the system testbench (all ten runs pass, coverage and mutants
meet their bars); constraints by mode; scan stitched and shifted through all
16 chains; the four-state reset check; the layout to GDS at full size, routed
with no marker; the hand-off views; the static IR drop, under 2% on both
rails since the power grid of run 14; and in the sign-off run of run 15, DRC,
LVS, equivalence, crossings, setup and hold in both modes at SS, TT and FF,
electrical, the gate-level runs and the function checks. Open
(`signoff/pending`, `runs/second_signoff.rst`): the clock insertion delay
(390.7 ps against 380) and the verdict of that sign-off run, whose audits of
the constraints and IR check had not reported. The cell count, 1.7 times the
first estimate, is explained unit by unit in the specification, section 4.2,
which now plans the block at the synthesized count.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog of the block, one module per file; SRAMs, clock gates and synchronizers behind `mie_*` wrappers |
| `tb/` | system testbench and simulation models of the SRAM macros |
| `model/` | Python reference model and vector generator, Murphi models of the ordering protocol |
| `tests/` | unit benches, vectors (`cases/`) and published known answers (`fixtures/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | one Tcl script per layout stage, settings by stage |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration, locked limits, pending misses |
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
| `make ci` | the test command: function checks of the sign-off command, the flow through detailed routing and the ECO, the cell count by unit, the structural, routed-layout and scan checks, the early sign-off and the equivalence of the final netlist (`.ci/run` calls it) |
| `make flow` | synthesis, floorplan, power grid, scan swap, placement, picture and placement check |
| `make layout` | clock tree, routing, the ECO on extracted wires, finishing and GDS, then the clock check |
| `make signoff` | everything to GDS and the hand-off views, the full sign-off run and the project's own checks (`scripts/signoff.sh`) |
| `make views` | hand-off views in `build/pampas_mie/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC (integration notes, section 3) |
| `make size` | cells of each unit in the synthesized netlist against the first estimate, and the cells that layout adds (specification, section 4.2) |
| `make route-check`, `make check-clock`, `make power-sources-check` | unrouted nets, router markers and slack of the routed layout; insertion, skew and port registers; the supply feed points of the sign-off configuration |
| `make xcheck`, `make scan-sim` | the four-state reset check, and the scan shift of the placed netlist through all 16 chains |
| `make equiv` | equivalence of the final netlist with the RTL (the tool and job are in `tools/`) |
| `make survivor-proofs` | equivalence of mutated copies of four mutant survivors with the RTL, each at its own level; fails unless every proof passes (verification plan, section 6) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make model` | both Murphi models and the reference model's self-test (needs Debian's `rumur`; not in CI) |
| `scripts/trace_compare.py REV` | port trace of the sustained workload against revision REV, cycle for cycle |

Each check of the project's own has a `-bad` target that shows it refusing a
damaged input.

`build/` is a link to a folder under `/var/cache` on the development
machines and a plain folder in CI; it is never committed.
