Sign-off of the frozen RTL
==========================

These runs took the frozen RTL (commit 016e30e, with the flow of that commit) through the whole flow and two whole
sign-off runs. Both ran in a copy of the checkout, with its own build folder, while an earlier run of the previous RTL
still held the main build.

signoff-3
---------

The first whole run failed one check::

    FAIL  structure    5 of 6 items passed, 32 s
            fail unread_input: 101 unread inputs not listed under [[allow]] what = "unread_input": entropy_req_data[6],
            entropy_req_data[7], entropy_wb_data[57], entropy_wb_data[58], entropy_wb_data[59] and 96 more
    SIGNOFF FAIL mbaff_context (not signed off): 28 passed; failed: structure

The 101 bits are the reserved fields of the descriptor and of the request and write-back words, which the interface
note says are ignored, and the AXI protection attributes, which the slave does not use. The RTL reads none of them,
so synthesis leaves their ports unconnected. We listed each bit by name under ``[[allow]]`` with that reason, rather
than a pattern, so that a bit which the RTL starts to read shows up as a listed name that matches nothing.

The first sign-off, on the previous RTL, had found ``s_axi_bresp`` and ``s_axi_rresp`` unknown after reset in the
project's own four-state check. Their three flops now have a reset, and the check passes on the RTL and the routed
netlist.

The run left out the kit's extra DRC rules (``[decks] extra_rules = false``), as a release of a block of over 10,000
cells does. In the earlier run on the previous RTL they took over half an hour a tile on one core each. The density
rules were not checked either.

========================= ===========
Figure (signoff-3 and 4)  Value
========================= ===========
Setup slack, 7.8 ns       +1.323 ns
Hold slack                +0.063 ns
Placed cells              36,319
Utilization (whole core)  50.1%
Power (workload)          15.28 mW
Static IR drop            0.06%
Clock skew                0.307 ns
Line coverage             98.7%
Branch coverage           97.5%
Mutants caught            28 of 30, 20 of 20 in control logic
========================= ===========

Mutant survivors
----------------

Two mutants survive, within the bars, and no test was found for either:

- An inverted clock at one clock gate of a pair record. The gated flops then take the same value half a cycle
  earlier. At ``PAIRS`` = 1 no request reads those fields while they are written, so the bench cannot see it
  (``runs/mutants.rst``, which corrects the reason first given here).
- The clear of a freed window entry's ``filled`` bit, stuck off. Admission clears the bit again before the entry is
  used, so the clear changes no output. The proof did not finish within its minute, so it counts as a survivor.

signoff-4
---------

With the reserved inputs listed, the second whole run passed every check, on the same layout::

    PASS  structure    6 of 6 items passed
            note: unread inputs that are listed: 101
    PASS  drc          3 of 3 items passed, 1104 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF PASS mbaff_context: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 18 minutes on 8 jobs and wrote ``runs/signoff.csv``. The project's own checks passed on the same build:
floorplan (51.95% over the core less the keep-out), scan (16 chains at their stitched lengths), reset (19 control
outputs known after reset in the RTL and the netlist) and clocks (skew 0.295 ns of ``clk`` at the slow corner, against
the 0.300 ns that the script allows).

Not checked: the kit's extra DRC rules and the density rules, glitch power, and the premium period, which no
sign-off has timed yet.
The floorplan check was also run by hand on the routed DEF of the same build. It finds the keep-out free of cells
and of Metal1 to Metal4 shapes, wires included, and every other item as at placement, except utilization, which it
holds to the starting 52% and which reads 53.52% over the core less the keep-out after the tree and repairs.

signoff-5
---------

``make signoff`` on a clean checkout of e6b68b8, with an empty home folder, rebuilt the block from the RTL to the
GDS and ran the whole sign-off and the project's own checks in 21 minutes::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN PASS 16 chains, 1734 shift cycles at 20.0 ns
    RESET PASS 19 control outputs known in all 300 cycles after reset
    CLOCKS PASS slow
    CLOCKS PASS fast

The record check found every main figure within 2% of ``runs/signoff.csv`` from signoff-4, so the clean build
repeats the layout of the earlier runs.
