==========================================
PAMPAS-MIE clock insertion delay
==========================================

The clock check of run 15 (commit 37ee546) reads a latest register at
390.7 ps against the limit of 380 ps at SS. This record breaks the latest
path and a mean path into their stages, names the branches that come late,
and gives the trials that followed.

1. Breakdown of run 15
======================

``make clock-path`` (``scripts/clock_path.tcl``) walks a register's clock
pin back to the port on the routed database, with the slow corner's
extracted wires, and prints each cell's delay, the wire delay to the next
pin and the arrival at that pin. Arrivals are midway between the early and
late arrival, as in the clock check, so that the derates do not count.

The following table gives the latest register,
``u_back.u_slot_arbiter.staged_data_q[99]`` at (195.8, 142.7) um, against
the register nearest the mean arrival of 364.1 ps,
``u_back.u_axi_master.u_write_skid.spare_data_q[143]`` at (276.0, 112.2) um.
Each stage is a cell's delay and the wire after it, in ps.

======================================  =======================  =======================
stage                                   latest path              mean path
======================================  =======================  =======================
port to the first trunk buffer          4.7                      4.7
trunk buffer 0 at (2.4, 1.2)            19.8 + 10.0              19.8 + 10.0
trunk buffer 1 at (58.1, 45.5)          23.8 + 14.2              23.8 + 14.2
trunk buffer 2 at (113.8, 90.6)         25.6 + 11.5              25.6 + 11.5
trunk buffer 3, the tap, at (169, 136)  25.8 + 8.3               25.8 + 7.2
arrival at the first tree buffer        143.5                    142.5
tree above the gate                     4 levels, 105.3          3 levels, 92.0
arrival at the gate                     248.8                    234.5
clock gate (ICGx4)                      20.7 + 0.1,              22.4 + 0.4,
                                        at (103.3, 113.0)        at (253.1, 124.1)
tree below the gate                     3 levels: 40.7, 55.0,    4 levels: 23.1, 25.0,
                                        25.6                     34.5, 24.2
arrival at the register                 390.7                    364.1
======================================  =======================  =======================

The trunk from the clock pin in the south-west corner to the die centre
takes 143 ps on both paths. Of the 26.6 ps between them, 13.3 ps is one
level more above the gate and 14.5 ps the gated branch below it, whose
second and third buffers take 34.8 and 43.0 ps. That branch belongs to the
512 registers of the staged write data, which spread from x = 42.7 to
195.2 um (mean 81.7) and y = 67.2 to 152.0 um. The gate stands at
(103.3, 113.0), near their mean, so the branch to the registers near the
tap at x = 190 um first runs 66 um west to the gate and then 86 um back
east on BUFx8 cells.

Only 72 registers arrive after 380 ps. The following table gives them by
the clock gate above them.

============================================================  ========  ===========
clock gate                                                    over 380  latest (ps)
============================================================  ========  ===========
``u_back.u_slot_arbiter.u_staged_gate``                       24        390.7
``u_pad_cipher.round[23].u_gate``                             17        386.5
``u_pad_cipher.round[28].u_gate``                             14        381.9
``u_back.u_axi_master.u_delay_queue.entry[33].u_gate``        11        382.5
``u_front.u_merge_buffer.g_entry[0].g_slot[4].u_slot_gate``   3         380.2
``u_back.u_read_path.expected_entry[0].u_gate``               2         380.3
``u_pad_cipher.round[30].u_gate``                             1         381.5
============================================================  ========  ===========

The pad cipher's gates show the same cause. The gate of round 23 stands at
(105.3, 72.0) um, by its enable logic, and its registers at x = 31 to
65 um and y = 100 to 130 um, so the branch crosses 130 um before its first
register, on three levels of 20 to 33 ps each. The delay queue's gate of
entry 33 stands 31 um above its registers and reaches them in two BUFx8
levels of 30 and 33 ps.

The enable of the staged data's gate arrives with 290 ps of slack at SS
(``staged_landing_q`` to the gate's enable pin), so the gate can move
towards its registers without a setup cost.
