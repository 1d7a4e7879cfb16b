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

2. Trials
=========

Each trial starts from run 15's placement (commit 37ee546) and changes only
the clock tree stage, then routes, repairs and extracts as the flow does.
Figures at the clock tree stage are on estimated wires, which read the mean
arrival about 18 ps later than the extracted wires of the final stage.

==========================================  ==============  ==============  =======  =========  =======
trial                                       latest (ps)     mean (ps)       skew     setup      cells
==========================================  ==============  ==============  =======  =========  =======
run 15, gates where the placer put them     390.7           364.1           45.4     +10.3      174,573
A1: each gate at the centre of its          394.3           351.1           60.7     +1.8       180,165
registers
A2: A1, and tree buffers at most 50 um      397.5           366.6           51.7     +9.4       188,845
apart
A3: A1, and the 94 gates of 64 registers    407.8 at the    387.3 at the    34.7     -56.4 at   178,680
or more that spread over 120 um split in    tree stage      tree stage               the tree
two, each half gated by a copy              (stopped)
A4: A1, and the routed tree evened out on   414.1           n/a             92.1     +3.1       180,049
extracted wires before the ECO stage's                                      routed
repair
==========================================  ==============  ==============  =======  =========  =======

A1 moves all 557 gates. The mean arrival falls by 13 ps and 98% of the
registers arrive within 339.9 to 366.1 ps, but one branch comes late: the
gate of pad cipher round 19 (163 registers over 380 ps, the latest at
394.3 ps), whose first buffer below the gate drives a net of 177 um
half-perimeter with 41.8 ps of wire delay. The registers of each pad cipher
round spread over 300 to 423 um half-perimeter (255 registers a round,
measured on the placement), because the round's side data and key halves
pass from round to round without logic and are placed along the whole
pipeline. A gate at their centre still leaves branches across half the die.

A2 makes the tree builder buffer every tree wire longer than 50 um. The
round 19 branch is cured, but the added levels make the whole tree later,
and twelve rounds of the pad cipher end over the limit.

A3 splits each widely spread gate in two. The 94 new gates deepen the tree
above the gates (14 levels against 13), and the enables that now drive two
gates apart cost 56 ps of setup at the tree stage, so the trial was stopped
there.

A4 evens out A1's routed tree on its extracted wires. The tool's balancer
read a routed skew of 92.1 ps and a clock slew of 81.5 ps on that tree, kept
two rounds that changed 1,546 clock cells and connections, and left the
round 19 branch later still (414.1 ps, 235 registers over the limit). A
fifth setting, A1 with tree buffers at most 120 um apart, built a tree equal
to A1's at the tree stage and was not routed.

3. Result
=========

No trial brought the latest register under 380 ps, and the flow keeps
run 15's tree. The miss stays in ``signoff/pending`` at 390.7 ps. Its cause
is the placement of the wide banks, not the tree: the trunk from the clock
pin in the south-west corner takes 143 ps to the die centre, and the gated
banks whose registers spread over 240 to 423 um half-perimeter (the staged
write data and the 48 pad cipher rounds) need three to four levels below
their gates, one more than compact banks. A cure would place those banks
compactly, by regions or by a pipeline floorplan of the pad cipher, which
changes the placement of a third of the registers and was not tried.
