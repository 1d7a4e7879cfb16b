# PAMPAS-MIE

PAMPAS-MIE is the memory integrity engine of a client SoC's inline memory
encryption, for one 64-bit LPDDR5X-9600 channel, in ASAP7 at 1.2 GHz. For
every 64-byte line written it increments the line's 56-bit version counter,
computes a 56-bit MAC over the ciphertext (GF(2^64) hash masked by a TDES pad)
and updates an 8-ary counter tree whose roots stay on die; every line read is
verified the same way and returned with a fail flag. It sits between the
encryption lanes (west, valid/ready) and the memory controller (east, AXI4
with 512-bit data), with a register ring on its own clock.

![Placed layout](doc/images/pampas_mie_placed.png)

*Placement of run 9 (commit e979659), drawn by `make image`: line buffers
west, cache data and tags east, pad queue and root store in the middle;
336 x 269 um core.*

## Targets and results

Figures are from the runs named; `runs/runs.rst` lists every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 833 ps at SS, 0.63 V, 100 C | WNS -7.3 ps, TNS -37.6 ps after placement (ideal clock); -180 ps on global routes after the clock tree | runs 9 and 8 |
| line rate (4 lanes) | at least 0.98 of one line per two cycles (490 per 1000 cycles) | 500 per 1000 cycles (1.00) | bench workload run, simulator, commit e979659 |
| read verify latency | at most 7 cycles | 7 cycles | bench, every run, commit e979659 |
| cells | about 82,000 | 137,697 after synthesis, 166,415 after placement | run 9 |
| outline | 1.25:1, 56% starting utilization | 1.250:1, 55.21% after global placement | run 9 |
| SLVT share | at most 25% | 4.6% | run 9 |
| clock insertion / skew | 380 ps / 60 ps | 400 ps / 33.5 ps on estimated wires | run 8 |
| IR drop | 2% per rail | not analysed yet | |
| sign-off | SIGNOFF PASS | not run in full yet | |

The design is **not signed off**. What is open stands in `signoff/pending`.

Closed so far: the specification, reference model and protocol models; the
full RTL with the system testbench (all ten runs pass, coverage passes);
constraints by mode; the flow through placement at full size within 5% of
the period; scan stitched and shifted through all 16 chains; the four-state
reset check; a first clock tree. Open: the mutant check (23 of 30 caught
over all modules against a bar of 85%; the survivors need better tests),
clock insertion (400 ps against 380),
routing (setup on global routes, congestion before the east SRAMs), GDS and
the full sign-off run,
IR drop, and the cell count, which is 1.7 times the estimate and above what
one full sign-off run fits on this machine (about 110,000 cells). RTL freeze
has not been declared.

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
| `scripts/` | the project's own checks (placement, flow structure, port trace comparison) |

## Tools

The project needs the sign-off command `signoff` (installed on the machine),
the tools named in `tools/README.rst`, OpenROAD and KLayout for pictures,
and Verilator. Only `SIGNOFF PASS` from `signoff` is sign-off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of the sign-off command, the flow through placement, the structural checks and the early sign-off (`.ci/run` calls it) |
| `make flow` | synthesis, floorplan, power grid, scan swap, placement, picture and placement check |
| `make layout` | clock tree, routing, finishing and GDS, then the clock check (routing is not closed yet) |
| `make xcheck`, `make scan-sim` | the four-state reset check, and the scan shift of the placed netlist through all 16 chains |
| `make equiv` | equivalence of the final netlist with the RTL (the tool and job are in `tools/`) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make model` | both Murphi models and the reference model's self-test (needs Debian's `rumur`; not in CI) |
| `scripts/trace_compare.py REV` | port trace of the sustained workload against revision REV, cycle for cycle |

`build/` is a link to a folder under `/var/cache` on the development
machines and a plain folder in CI; it is never committed.
