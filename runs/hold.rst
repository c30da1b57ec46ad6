Hold margin at the fast corner
==============================

The flow repairs hold at both corners to a margin of 0.1 ns (``HOLD_MARGIN``), after the clock tree and again at
global route. Sign-off read less at the fast corner on the base of f5700f5 (signoff-9, and signoff-11 on the same
layout)::

    hold fast worst slack 0.047 ns at u_registers.read_address[8]$_DFFE_PP_/SCD

The path runs from the port ``scan_in[3]`` through an input buffer and two hold buffers into the first flop of the
scan chain on ``axi_aclk``. Its input delay counts from the mean arrival of ``clk`` at the registers, and its capture
clock is ``axi_aclk``.

Diagnosis
---------

Two causes lay between the repair and sign-off.

- Constraints read before the wires. At global route the flow read the constraints before any wire was estimated,
  so ``at_mean_arrival`` picked the register nearest the mean arrival from ideal wires, and the input delays of every port
  counted from another register than sign-off's. The decomposition in ``runs/correlation.rst`` shows 21 ps of the
  fast corner's hold from this alone. The flow now reads the constraints again once the wires are estimated, and
  again after extraction.
- Clock wires at global route. The estimate from global routes gives every net the signal nets' values per layer.
  The clock nets, which the tree builder spaces wider, extract at 0.12 to 0.15 fF/um against 0.14 to 0.17 fF/um for
  signal nets (``doc/floorplan.rst``, section "Parasitics"), so the estimate put the fast corner's clock arrivals
  70 to 85 ps later than the extraction does.

After
-----

On rebuild-5 (commit d435a4f) the stage at global route ends with ``worst slack min 0.100``. Sign-off (signoff-12)
reads +0.077 ns at the fast corner, and the flow's own extraction reads the same. We timed the two worst endpoints
again with wires estimated from a global route of the same database and with the extraction:

==============================================  ============  ==========  ===============================
Endpoint at the fast corner                     Global route  Extracted   Where the margin went
==============================================  ============  ==========  ===============================
``u_entropy.u_buffer.store[1].entry[75]/SCD``   +0.107        +0.077      launch clock 84 ps earlier, the
                                                                          gated capture clock 76 ps
                                                                          earlier, ``Q`` 14 ps faster
``u_registers.read_address[6]/SCD``             +0.154        +0.088      mean ``clk`` arrival 68 ps
                                                                          earlier, ``axi_aclk`` 14 ps
==============================================  ============  ==========  ===============================

- ``store[1].entry[75]`` takes its scan data straight from ``u_entropy.write_word[25]``. The capture flop hangs
  three buffers below the clock gate of the entropy buffer's second entry, so its clock arrives 0.149 ns after the
  launch clock, and the two branches shrink by different amounts when the wires are extracted.
- ``read_address[6]`` is the head of the ``axi_aclk`` scan chain. Its input delay follows the mean ``clk`` arrival,
  which moves with the long core tree, while the ``axi_aclk`` tree is mostly its ten delay buffers and hardly moves.

So the margin shows in sign-off in part: +0.077 ns against +0.047 ns before, with the 0.1 ns aim missed by 23 ps on
shift paths at the fast corner. The functional data paths keep more. The remaining cause is the global route's
estimate of the clock wires, for which the flow has no separate per-layer setting.

Not done
--------

- No hold repair runs after detailed routing, on the extracted wires. There is no violation to repair, and such a
  step would reroute the nets it touches.
- The 0.1 ns margin was not raised to cover the estimate's error.
