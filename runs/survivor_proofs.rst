==================================================
Run record: equivalence proofs of mutant survivors
==================================================

1. Method
=========

The sign-off command's mutant check leaves survivors 6 and 10 over all
modules and 90, 92 and 97 in the control logic on the base RTL. The
verification plan, section 6, argued that 6, 10, 90 and 92 change no output.
Each of the four was made into a mutated copy of its module by
``tests/mutants/survivors.py`` from the committed RTL, synthesized with every
register kept, and proved against the unchanged RTL by the equivalence
checker with ``make survivor-proofs`` at commit 8cdcae9. The checker starts
both designs from one cycle of ``rst`` and asks that whatever the mutated copy
does after it, the RTL can do alike at every output, with registers that no
reset sets free to start anywhere in the RTL. Each job had a wall budget of
900 s and 4 threads. Only an answer of equivalence passes.

The following table lists the proof level of each survivor and what it
assumes beyond the RTL.

========  ============================  ============================================================
survivor  proof level                   assumed
========  ============================  ============================================================
6         ``mie_request_pipe``          nothing; the module's own ports
10        ``mie_hash_slot``             a line enters only in the first cycle of a two-cycle slot
          (``tests/mutants/             (``in_valid`` as the slot arbiter drives it, never in two
          hash_slot.v``)                cycles in a row), and ``out_hash`` is read only with
                                        ``out_valid``, as by the slot arbiter and the read path
90        ``mie_victim_pins``           no pin names a way whose tag is invalid: ``victim_pins`` is
          (``tests/mutants/             masked with ``victim_valid_ways`` in both designs
          victim_pins.v``)
92        ``mie_walker``                nothing; the module's own ports
========  ============================  ============================================================

2. Verdicts
===========

The following table gives the verdict of each proof and its wall time. The
checker's own verdict lines are kept in ``tools/README.rst``, section 5.

========  ==============  ======  ==================================================================
survivor  verdict         time    reason given
========  ==============  ======  ==================================================================
6         undecided       573 s   no relation between the registers found; share of the budget used
          (exit 2)
10        undecided       388 s   no relation between the registers found, and no difference
          (exit 2)
90        equivalent      1 s     proof certificate accepted, under the pin assumption
          (exit 0)
92        not equivalent  11 s    outputs differ at ``ar_line[26]`` 30 cycles after reset
          (exit 1)
========  ==============  ======  ==================================================================

``make survivor-proofs`` therefore fails, naming 6, 10 and 92. ``make
survivor-proofs-bad`` makes a mutant whose round-robin victim search ignores
pins, at the level of survivor 90, and the checker found it not equivalent at
``victim_way[0]`` 4 cycles after reset (3 s), as it must.

3. Undecided proofs
===================

Survivors 6 and 10 differ from the RTL in registers that the outputs never
show. In 6 the spare's match vector takes a late allocation while the spare
is empty, and it is overwritten when the spare is loaded. In 10 the hash
accumulator holds a constant offset between the two halves of a line, and the
second half cancels it. Both proofs need an invariant that ties such a
register to the state of the pipeline, and the checker found no relation
between the registers of the two designs. Scratch runs before the make target, with one threshold voltage
and slightly different job settings, gave the same answer: 6 after 822 s, and
10 twice, with and without the reset (6 and 10 minutes). If the arguments of
the verification plan are right, no bench case can fail on these mutants, so
none was added. Both remain survivors argued but not proved.

4. Survivor 92
==============

The mutated copy follows the check's note: in the walker's fill step that
fetches a node under a nonzero parent counter, ``memory_node`` keeps its
value. After a MAC-line read or a MAC-line eviction it is 0, and the node
read goes to the MAC-line address. In a scratch run, the system bench run
``+test=order`` with this walker failed in its evict-and-refill case
(``AR 2c5e6fd140 for MAC line 554088, which was never written in this
session``, 20 errors), and the same run on the RTL passed (866 reads, 636
writes, 0 failed). The existing case already catches this copy, so no case
was added. The sign-off command reports its mutant 92 as surviving the same
bench, so its mutant is not this copy or its run differs from this one. That
difference was not examined further.

5. Not checked
==============

* The pin assumption of survivor 90 is not proved. Way validity is held in
  the tag SRAMs, which the checker compares at their pins alone. Without the
  mask the checker finds the mutant at ``victim_found`` and ``victim_way``
  (scratch run, 4 s).
* No proof of 6 or 10 was tried with other tools or with hints for the
  checker.
* Survivor 97 was not put to the checker. Its change is visible at the
  outputs and meets the specification, as the verification plan, section 6,
  explains.
