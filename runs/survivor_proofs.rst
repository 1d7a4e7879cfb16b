==================================================
Run record: equivalence proofs of mutant survivors
==================================================

1. Method
=========

The sign-off command's mutant check leaves survivors 6 and 10 over all
modules and 90 and 92 in the control logic on the RTL of commit 7dbd701,
which has the walker's first pass, read buckets of line bits 11:0 and the
eight-lane pipe. The verification plan, section 6, argues that each of them
changes no output. Each of the four is made into a mutated copy of its module
by ``tests/mutants/survivors.py`` from the committed RTL, synthesized with
every register kept, and proved against the unchanged RTL by the equivalence
checker with ``make survivor-proofs``. The checker starts both designs from
one cycle of ``rst`` and asks that whatever the mutated copy does after it,
the RTL can do alike at every output, with registers that no reset sets free
to start anywhere in the RTL. Each job had a wall budget of 900 s and 4
threads. Only an answer of equivalence passes.

The proofs were first run at commit 8cdcae9, on the RTL of release 1.0. They
were run again at commit 391d4d2, on the present RTL and with a new copy of
survivor 92 (section 4), while the sign-off run of that RTL went on beside
them. This record gives the second run.

The following table lists the proof level of each survivor and what it
assumes beyond the RTL.

========  ============================  ============================================================
survivor  proof level                   assumed
========  ============================  ============================================================
6         ``mie_request_pipe``          nothing; the module's own ports
10        ``mie_hash_slot``             a line enters only in the first cycle of a two-cycle slot
          (``tests/mutants/             (``in_valid`` as the slot arbiter drives it at four lanes,
          hash_slot.v``)                never in two cycles in a row), and ``out_hash`` is read only
                                        with ``out_valid``, as by the slot arbiter and the read path
90        ``mie_victim_pins``           no pin names a way whose tag is invalid: ``victim_pins`` is
          (``tests/mutants/             masked with ``victim_valid_ways`` in both designs
          victim_pins.v``)
92        ``mie_walker``                nothing; the module's own ports
========  ============================  ============================================================

2. Verdicts
===========

The following table gives the verdict of each proof at commit 391d4d2 and its
wall time. The checker's own verdict lines are kept in ``tools/README.rst``,
section 5.

========  ==============  ======  ==================================================================
survivor  verdict         time    reason given
========  ==============  ======  ==================================================================
6         undecided       656 s   no relation between the registers found; share of the budget used
          (exit 2)
10        undecided       486 s   no relation between the registers found, and no difference
          (exit 2)
90        equivalent      2 s     proof certificate accepted, under the pin assumption
          (exit 0)
92        undecided       627 s   no relation between the registers found; share of the budget used
          (exit 2)
========  ==============  ======  ==================================================================

``make survivor-proofs`` therefore fails, naming 6, 10 and 92. ``make
survivor-proofs-bad`` makes a mutant whose round-robin victim search ignores
pins, at the level of survivor 90, and the checker found it not equivalent
(5 s), as it must.

At commit b190a79, with the budget raised from 900 to 5400 s
(``make survivor-proof-6 SURVIVOR_BUDGET=5400``, and the same for 92), both
stayed undecided (exit 2): 6 after 3123 s and 92 after 2886 s, each ending
before its budget with no relation between the registers found. A longer
budget alone does not decide them.

At commit 8cdcae9 the verdicts of 6, 10 and 90 were the same (573 s, 388 s
and 1 s), and the earlier copy of 92 was found not equivalent (section 4).

3. Undecided proofs
===================

Survivors 6, 10 and 92 differ from the RTL in registers that the outputs
never show. In 6 the spare's match vector takes a late allocation while the
spare is empty, and it is overwritten when the spare is loaded. In 10 the
hash accumulator holds a constant offset between the two halves of a line,
and the second half cancels it. In 92 ``memory_node`` is set in states where
the RTL leaves it, and it is read only in an address cycle that a state
without that set leads into (section 4). Each proof needs an invariant that
ties such a register to the state of the machine, and the checker found no
relation between the registers of the two designs. Scratch runs at release
1.0, with one threshold voltage and slightly different job settings, gave the
same answer for 6 after 822 s, and for 10 twice, with and without the reset
(6 and 10 minutes). If the arguments of the verification plan are right, no
bench case can fail on these mutants, so none was added. The three remain
survivors argued but not proved.

The sign-off command's own mutant check of the complete run of commit ff9fef5
found mutant 6 equivalent and left 10, 90 and 92 as survivors. Its proof is
its own; this record does not count it.

4. Survivor 92
==============

The check's note names the ``if`` of the walker's fill fetch: "the case match
for 'if (parent_counter == 56'd0) begin' stuck at 1, in the logic of
u_front.u_walker.memory_node". The copy of commit 8cdcae9 read this as a
fill fetch that does not set ``memory_node``. That copy fails the bench's
``+test=order`` (an AR for a MAC line never written), and the checker found
it not equivalent at ``ar_line[26]`` 30 cycles after reset, so it was not the
survivor.

The check's mutated netlist of the run at commit 7dbd701 shows the change.
The next value of ``memory_node`` is chosen by a chain of multiplexers, one
for each state whose case item assigns it, with the held value at the end.
The mutant ORs its select into the match of ``W_FILL_FETCH`` (state 9), which
stands at the hold end of the chain. The four states after it in the chain
(``W_MAC_ZERO``, ``E_CAPTURE``, ``E_DIRECT_START`` and ``E_VICTIM_WRITE``)
still choose their own value, and in every other state the register takes the
fill fetch's value: set while ``parent_counter`` is not zero, held
otherwise. The copy of commit 391d4d2 does the same in the RTL's own terms:
ahead of the case statement, ``memory_node`` is set while ``parent_counter``
is not zero and the state is none of those four.

``memory_node`` is read only through ``memory_offset`` in ``P_READ_ADDRESS``
and ``P_WRITE_ADDRESS``, which last one cycle each. The mutant only ever sets
it. The RTL enters an address state with ``memory_node`` low only straight
from ``W_MAC_ZERO`` or ``E_CAPTURE``, which clear it in the mutant too; a set
in the address cycle itself lands after ``memory_offset`` has been used.
Every other way into an address state passes a set of the register in both
designs (the fill fetch, ``E_DIRECT_START`` or ``E_VICTIM_WRITE``). This is
the argument of the verification plan, section 6; the checker left it
undecided.

5. Not checked
==============

* The pin assumption of survivor 90 is not proved. Way validity is held in
  the tag SRAMs, which the checker compares at their pins alone. Without the
  mask the checker finds the mutant at ``victim_found`` and ``victim_way``
  (scratch run at release 1.0, 4 s).
* No proof of 6, 10 or 92 was tried with other tools or with hints that state
  an invariant.
* Survivor 10's level holds four lanes only. With eight lanes a line takes
  one cycle (``mie_hash_lanes``, one half), lane 0 multiplies one word of it,
  and nothing cancels the flipped bit, so by reading the mutant changes every
  hash there. The mutant check draws from the four-lane default, and the
  mutant was not run through ``make bench-lanes8``.
* The copy of 92 was built from the check's mutated netlist by reading, and
  no proof ties the copy to that netlist.
