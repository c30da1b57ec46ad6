Clock crossings
===============

There is no synchronizer between ``clk`` and ``axi_aclk``: ``CONTROL.enable`` and ``CONTROL.clear`` enter the core,
and the status and counters the AXI read data, by single core-cycle paths that sign-off times with the two pins taken
as aligned. How far apart the top may bring the two pins therefore follows from each layout's crossing slacks. The
budget given to the chip top rested on the release 1.1 layout (signoff-15), which is not delivered, and no delivered
layout had been measured.

``make crossing-paths`` (``flow/crossing_paths.tcl``) reads each delivered layout with the extraction and the
effective constraints of its whole sign-off run, at the slow and fast corners, and reports the worst setup and hold
path each way from the registers of one clock into the data inputs of the other's. Ports and scan inputs are left
out. The target fails unless it finds all eight paths, and a run with a clock name that does not exist stopped with
``find_timing_paths has nothing to report on``.

Runs cross-1 to cross-4, on the extraction of signoff-22 to signoff-25 (slack at fast, then slow, in ns; each column
names the capturing clock):

===========  =================  ==============  ==================  ==============  =======  =======
Layout       Hold, to axi_aclk  Hold, to clk    Setup, to axi_aclk  Setup, to clk   Lag      Lead
===========  =================  ==============  ==================  ==============  =======  =======
Base 1.3     +0.151, +0.436     +0.376, +1.053  +5.977, +3.683      +6.416, +4.566  0.15 ns  0.37 ns
Premium 1.3  +0.151, +0.436     +0.376, +1.053  +5.695, +3.450      +6.116, +4.296  0.15 ns  0.37 ns
150 MHz 1.3  +0.161, +0.474     +0.306, +0.869  +5.065, +3.106      +5.466, +3.960  0.16 ns  0.30 ns
4K 2.1       +0.071, +0.278     +0.355, +0.953  +5.198, +3.385      +5.267, +3.515  0.07 ns  0.35 ns
===========  =================  ==============  ==================  ==============  =======  =======

- The lag of ``axi_aclk`` is held by the hold slack from ``clk`` to ``axi_aclk`` at the fast corner in every layout,
  on a path from a counter (``retired`` or ``max_interval``) into ``s_axi_rdata``. The lead is held by the hold slack
  the other way, at fast, from ``control_clear`` into ``max_interval``.
- The setup slacks across are 3.1 ns or more at slow, so they bound neither budget.
- Base and premium 1.3 share the base's tree and read the same hold slacks. The grade and the derivative have trees
  of their own.

The budgets go to the integration notes ("Clocks") and to each layout's figures there.
