Surviving clock-gate mutant
===========================

Sign-off's mutants check leaves two of its 30 mutants alive. One of them inverts the clock at pin ``CLK`` of
``slot[0].u_record.macroblock[0].position[4].u_reference_gate.u_cell``, the gate in front of the reference index of
block 3 of the top macroblock, which lies in the record's right column. The gated flops then load at the falling
edge of ``clk``, half a cycle early. A reader that samples them at the next rising edge sees the new value one cycle
early, so a write-back accepted in cycle t+1 could reach a request accepted in cycle t, against the ordering rule in
the interface note (section "Requests and responses").

The earlier record (``runs/signoff.rst``) said that no simulation without delays can see this. That was wrong: a
zero-delay simulation does show the early value. The real reason is the size at which the block is built.

Directed case
-------------

We looked for a request that reads the fields behind that gate in the same cycles as a write-back to them:

- Only the pair to the right reads a record's right column while the record is in flight, and that needs two pairs
  in flight. With ``PAIRS`` = 1 the column is read once, when it is copied into the left column at retirement, at
  least 13 cycles after block 3 is written.
- Entropy decoding of pair n+1 cannot overlap the reconstruction of pair n, and the intra and vector units never
  read each other's fields.
- The record is cleared a cycle after admission, which is after the retirement copy.

So at ``PAIRS`` = 1 no sequence at the ports can observe the early value, and a directed case cannot be written. A
probe confirmed both halves. A copy of the RTL with the clock inverted at that one instance passed all twelve bench
runs at ``PAIRS`` = 1. The same mutant in a copy built with ``PAIRS`` = 2 failed three runs of the unchanged bench,
and the clean copy at ``PAIRS`` = 2 passed all twelve::

    BENCH FAIL cycle 774: entropy response to request 7404 of the frame top macroblock of pair (7, 1) ...
      (accepted in cycle 771):  A expected cf0e34321e85405 got 4f0e34321e85405

Bench assertion
---------------

A checker bound to every clock-gate cell, which stores the time of each rising edge of the bench's ``clk`` and fails
when a gated clock rises at any other time, kills the mutant in a scratch copy. It never looks at the gate's own clock
input, which the mutant inverts. With it the mutants check read 29 of 30, the mutant caught by ``test=core_reset``.
The checker fired at the mutated gate::

    %Error: mbaff_context_tb.sv:604: Assertion failed in mbaff_context_tb.dut.slot[0].u_record.macroblock[0]
      .position[4].u_reference_gate.u_cell.u_clock_check: gated clock ... rose at 312.000 ns, not with a rising
      edge of clk

The same copy fails sign-off's design check, which allows no bench to reach inside the design::

    FAIL  design  13 of 14 items passed
      fail bench/inside: 1 places where the bench reaches inside the design: tb/mbaff_context_tb.sv:608 bind
      sg13g2_slgcp_1

A bind to the ``clock_gate`` wrapper would not help either, because the mutated netlist that the check simulates is
flat and holds only the 72 gate cells. The checker therefore did not land.

Result
------

=====================================  ===========================  ===========================
Run (RTL of commit 949dd06)            Mutants caught               Control logic
=====================================  ===========================  ===========================
Mutants check before                   28 of 30                     20 of 20
Mutants check again, bench unchanged   28 of 30 (12 and 30 alive)   20 of 20
Scratch copy with the bound checker    29 of 30                     20 of 20, design check fails
=====================================  ===========================  ===========================

The mutant stays listed as a survivor. The block as built cannot show it at its ports, and the one check that sees
it inside is barred by sign-off. The second survivor, the clear of a freed window entry's ``filled`` bit in
``pair_scheduler.v``, stays listed as redundant logic: admission clears the bit again before the entry is used.

The REVISION register
---------------------

Commit bd22d63 added the ``REVISION`` register and its tie pairs to the RTL, and the bench's ``registers``,
``core_reset`` and ``host_reset`` runs read it. On that RTL ``signoff run --only design,bench`` passed all twelve
runs, and ``--only coverage,mutants`` gave the same figures as before: 98.7% of lines (605 of 613), 97.5% of branches
(311 of 319), 28 of 30 mutants and 20 of 20 in control logic, with the same two survivors. None of the 30 sampled
mutants fell in the new register, so mutation says nothing about its tests. With the bench's expected value set to
0x12 in a scratch copy, the three runs that read the register failed, so the checks do see a wrong value. Every whole
sign-off run since (signoff-14 to signoff-16) repeats these figures.
