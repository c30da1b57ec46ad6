Rebuild after the reference-context change
==========================================

A second reading of the plan found three cases (R8 to R10 in ``doc/design_review.rst``). Only R8 needed an RTL
change: the entropy response now gives the standard's condTermFlagN for ``ref_idx``, with a ``direct`` bit per 4x4
block carried from the entropy write-back through the records, the left column, the window and four spare bits of
the ``u_intra64`` word. These runs rebuilt the block from that RTL (commit 949dd06) and signed it off again.

Bench
-----

The bench gained the run ``test=directed`` (``direct_ref``, ``macroblock_end`` and ``unwritten``) and a check in
every run that a unit's readys are low while it has no current macroblock. On the RTL before the change every run
failed at the first skipped or direct neighbor holding a reference index above the threshold, for example::

    BENCH FAIL cycle 135: entropy response to request 3000 of the frame top macroblock of pair (1, 0) ...
      A expected 078e1a30c797801 got c78e1a30c797801

``macroblock_end`` and ``unwritten`` passed there too, apart from the skip term of the new rule, so R9 and R10 were
already met by the design. Sign-off takes at most twelve bench runs, so ``test=random +seed=3`` made room for
``test=directed``, and each remaining random run plays eight pictures instead of five.

Known weakness: the ``intra`` term of the context bit cannot be reached with legal traffic, because the vector unit
writes ``ref`` -1 for every intra block. Only the random runs' flags reach it.

Layout
------

rebuild-1 took the new RTL through the unchanged flow. Synthesis gave 26,660 cells (7,887 flops, 50 more for the
``direct`` bits). Its floorplan script sized the core from the new netlist, so the outline grew to 2,011.20 x
1,512.00 um. Sign-off (signoff-7) passed every check but ``record``, with setup +0.879 ns, and the project's clock
check failed::

    slow   clk            7749   1.526   1.935   1.653   0.409   0.300  FAIL skew over the limit

Two causes, two fixes:

- The tree builder had no bound on skew, and spends skew on data paths without one. rebuild-2 bounded it at 0.25 ns
  (``CTS_MAX_SKEW``, which includes the builder's reserve for routing). The clock check then read 0.213 ns, and a
  whole sign-off (signoff-8) passed with setup +0.582 ns and hold +0.036 ns, but on the grown outline.
- The outline is meant to be frozen since the RTL freeze. The floorplan script now takes the frozen core of 385
  rows of 4,081 sites from ``flow/config.mk`` and only prints the derived one (386 rows of 4,084 sites).

On the frozen outline (rebuild-3) the skew rose again to 0.346 ns, and a bound of 0.15 ns changed nothing (trial
skew-B). The tree measured 0.109 ns when it was built. The late registers were the ``mvd_capture`` flops and the
entropy port's buffer behind ``sg13g2_buf_4`` leaves in the capture pocket, which came out up to 0.25 ns later
after routing than the builder had estimated. Without ``sg13g2_buf_4`` in the tree (trial skew-A, then rebuild-4)
the skew fell to 0.227 ns and the core tree's mean latency from 1.83 to 1.50 ns.

==================================  ===============  ===============  ===============  ===============
Run (slow, flow's extraction)       rebuild-1        rebuild-2        rebuild-3        rebuild-4
==================================  ===============  ===============  ===============  ===============
Outline (um)                        2011.2 x 1512    2011.2 x 1512    frozen           frozen
Tree buffers                        buf_4 to _16     buf_4 to _16     buf_4 to _16     buf_8, buf_16
Skew bound                          none             0.25 ns          0.25 ns          0.25 ns
Routed setup, 7.8 / 7.5 ns          +1.003 / +0.843  +0.925 / +0.625  +1.362 / +1.062  +1.108 / +0.808
Routed hold, fast                   +0.078 ns        +0.017 ns        +0.063 ns        +0.047 ns
Clock check, clk skew at slow       0.409 ns         0.213 ns         0.346 ns         0.227 ns
Global route overflow (tracks)      5                11               not read         33
Sign-off                            signoff-7        signoff-8        none             signoff-9
==================================  ===============  ===============  ===============  ===============

The frozen outline is 2,009.76 x 1,508.22 um.

rebuild-4 was the base layout until rebuild-5 (``runs/routability.rst``). Placed with ideal clocks it reads +0.111 ns at 7.8 ns and -0.189 ns at 7.5 ns (TNS
-0.509 ns, on the ``u_mvd48`` read path, which the SRAM clock advance recovers after the tree). Its global route overflow of 33 tracks
lies beside the keep-out's west edge (tightest gcell at x 1,037 um, y 806 um, 105% of what detailed routing can
fill), and the detailed router clears it with no violation.
