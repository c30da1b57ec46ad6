ECO rounds to the premium revision
==================================

Rounds on the release 1.2 base
------------------------------

The rounds below ran with ``make eco`` in the main build at commit e5adef1, on the base of run power-10 (commit
d3e51d5), which sign-off puts at +1.685 ns at 7.8 ns. The aim is that slack plus 78 ps, +1.76 ns. Every figure is
sign-off's at 7.5 ns, setup at the slow corner and hold at the fast corner, from the partial runs that the make flow
makes on the base and on round 1, and from the premium sign-off for round 2 (signoff-17).

=====  ========  =========  ========  ========  ===============  =======  =====  =====  ==========  ============
Round  Setup     Setup TNS  Hold      Hold TNS  Under +1.76      Resized  Added  Moved  Disturbed   Largest move
=====  ========  =========  ========  ========  ===============  =======  =====  =====  ==========  ============
0      +1.478    0          +0.069    0         92, 7.101 ns     0        0      0      0           0
1      +1.536    0          +0.068    0         80, 5.488 ns     34       11     27     38 (0.10%)  14.28 um
2      +1.536    0          +0.068    0         72, 4.917 ns     40       18     33     51 (0.13%)  14.28 um
=====  ========  =========  ========  ========  ===============  =======  =====  =====  ==========  ============

The counts are against the base, whose budget is 1,198 (3% of its 39,955 instances). The count under the aim is the
round's own at the start of the next round, and round 2's at its end.

The base's worst path at 7.5 ns runs from ``u_vector.located_b_lanes`` into the vector response buffer, +1.478 ns.
Round 1 sized 25 cells, buffered 14 overloaded drivers with 12 buffers, sized 9 more once they were legal, and
lifted it::

    round1 start 92 endpoints under 1.760 ns, short by 7.101 ns in total
    round1 sized 79 endpoints under 1.760 ns, short by 5.934 ns in total
    round1 buffering: 14 overloaded drivers, 12 buffers added
    round1 placed 73 endpoints under 1.760 ns, short by 4.951 ns in total
    round1: round1_buffer21229 taken back, its pins had no access point
    round1 routed: 23 nets wired anew, 0 clock nets moved
    round1 against the base: 34 resized, 11 added, 27 moved, largest displacement 14.28 um, 38 of 39955 cells disturbed (0.10%)

The first tries of round 1 stopped in the router on a pin without an access point (DRT-0073): a buffer sized up,
with a padding of one site, and then the added buffer ``round1_buffer21229``, with no buffer sizing. Two sites of
padding moved a cell 20.52 um from its base place, over the limit, and rerouting every signal net left the pin shut
in, so the fixed clock wires or the grid, not signal wires, block it. The round now takes such a cell back and runs
again (``doc/eco.rst``). Round 2 took back ``round2_buffer21365`` the same way.

After the rounds the worst path runs from the input ``entropy_wb_data[95]`` to ``u_entropy.request_open``, +1.536 ns
after round 1. Its input delay is half the period, so it loses 0.15 ns when the period falls from 7.8 to 7.5 ns, and
the rounds found no cell on it whose size helped. The target of keeping the base's +1.685 ns is missed there by
0.149 ns, and the rounds' aim of +1.76 ns by 0.224 ns. Hold stays at +0.068 ns on a scan data input of the window,
a path that no round touched.

Rounds on rebuild-6 (release 1.1)
---------------------------------

The rounds below ran with ``make eco`` in the main build at commit b40cc03, on the base of run rebuild-6 (commit
3215a5e), signed off as signoff-14 at +1.870 ns at 7.8 ns. Every figure is sign-off's, from the partial runs
(``--only parasitics,slack``) that the make flow makes on the base and on round 1. Setup is at the slow corner and
hold at the fast corner, in the functional mode at 7.5 ns.

=====  ========  =========  ========  ========  ===============  =======  =====  =====  ==========  ============
Round  Setup     Setup TNS  Hold      Hold TNS  Under +1.95      Resized  Added  Moved  Disturbed   Largest move
=====  ========  =========  ========  ========  ===============  =======  =====  =====  ==========  ============
0      +1.706    0          +0.080    0         301, 35.747 ns   0        0      0      0           0
1      +1.706    0          +0.080    0         274, 34.247 ns   38       1      25     26 (0.06%)  15.24 um
2      +1.706    0          +0.080    0         274, 34.247 ns   38       1      25     26 (0.06%)  15.24 um
=====  ========  =========  ========  ========  ===============  =======  =====  =====  ==========  ============

The counts are against the base, whose budget is 1,200 (3% of its 40,012 instances, which are cells, spare cells,
antenna diodes and SRAMs, fill excluded). The count of endpoints under the aim is the round's own, at its start.

Round 1 sized 35 cells on the failing paths in five passes, buffered one overloaded driver, moved one cell, and
resized 3 more once the new buffer was legal::

    round1 start setup slow worst slack 1.700 ns, total negative 0.000 ns
    round1 start 301 endpoints under 1.950 ns, short by 35.747 ns in total
    round1 sized 273 endpoints under 1.950 ns, short by 34.226 ns in total
    round1 buffering: 1 overloaded drivers, 1 buffers added
    round1 moves: 59 cells on failing paths, 1 moved
    round1 placed 275 endpoints under 1.950 ns, short by 34.281 ns in total
    round1 routed: 2 nets wired anew, 0 clock nets moved
    round1 against the base: 38 resized, 1 added, 25 moved, largest displacement 15.24 um, 26 of 40012 cells disturbed (0.06%)
    figures: period_ns=7.5 setup_slack_ns=1.7055 hold_slack_ns=0.079816

The worst slack did not move in any step. The worst path is the read of ``u_mvd48`` into its capture flop::

    Startpoint: u_line_store.u_mvd48.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_line_store.mvd_capture[72]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                        0.0006    1.1439 ^ u_line_store.u_mvd48.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
                        5.5925    6.7363 ^ u_line_store.u_mvd48.u_macro/A_DOUT[8] (RM_IHPSG13_1P_256x48_c2_bm_bist)
                        0.0019    6.7383 ^ u_line_store.mvd_capture[72]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                  1.7055   slack (MET)

The macro drives the flop directly, so the path holds nothing that a round may size, buffer or move, and only the
clock tree, which is frozen, could change it. At 7.8 ns the same path has 0.3 ns more and does not bind the base. The
target of +1.870 ns is therefore missed by 0.164 ns there, while round 1 lifted 27 other endpoints over the aim.
Round 2 started from sign-off's parasitics of round 1 and found nothing that lowered its cost.

The spare cells took no part: their gates and ties are dont_touch, and the spare flops have no timing path.

Rounds on rebuild-5 (release 1.0)
---------------------------------

The rounds below ran with ``make eco`` in the main build at commit 62d9096, on the base of run rebuild-5 (commit
d435a4f), signed off as signoff-12 at +1.393 ns. Every figure is sign-off's: from the partial runs (``--only
parasitics,slack``) that the make flow makes on the base and on round 1, and from the whole premium sign-off
(signoff-premium-3) for the final layout. Setup is at the slow corner and hold at the fast corner, in the
functional mode at 7.5 ns. TNS is the sum of negative slacks.

=====  ========  =========  ========  ========  ==============  =======  =====  =====  ==========  ============
Round  Setup     Setup TNS  Hold      Hold TNS  Under +1.47     Resized  Added  Moved  Disturbed   Largest move
=====  ========  =========  ========  ========  ==============  =======  =====  =====  ==========  ============
0      +1.242    0          +0.077    0         32, 2.824 ns    0        0      0      0           0
1      +1.357    0          +0.077    0         5, 0.327 ns     17       4      6      10 (0.03%)  11.88 um
2      +1.357    0          +0.077    0         5, 0.327 ns     17       4      6      10 (0.03%)  11.88 um
=====  ========  =========  ========  ========  ==============  =======  =====  =====  ==========  ============

The counts are against the base, whose budget is 1,082 (3% of its 36,090 instances, which are cells, antenna diodes
and SRAMs, fill excluded). Round 0 is the base timed at 7.5 ns.
It passes every timing check of the premium configuration, so the rounds work toward the base's guard band of
+1.393 ns (``doc/eco.rst``), with an aim of +1.47 ns inside a round.

Round 1 sized 15 cells on the failing paths, buffered the loads of 4 overloaded drivers, found no move that helped,
and resized 4 more cells once the new buffers were legal::

    round1 start setup slow worst slack 1.243 ns, total negative 0.000 ns
    round1 start 32 endpoints under 1.470 ns, short by 2.824 ns in total
    round1 sized setup slow worst slack 1.284 ns, total negative 0.000 ns
    round1 buffering: 4 overloaded drivers, 4 buffers added
    round1 buffered setup slow worst slack 1.399 ns, total negative 0.000 ns
    round1 moves: 16 cells on failing paths, 0 moved
    round1 placed setup slow worst slack 1.406 ns, total negative 0.000 ns
    round1 routed: 8 nets wired anew, 0 clock nets moved
    round1 against the base: 17 resized, 4 added, 6 moved, largest displacement 11.88 um, 10 of 36090 cells disturbed (0.03%)
    figures: period_ns=7.5 setup_slack_ns=1.3574 hold_slack_ns=0.077017

The six moved cells are resized cells that the legalizer shifted, by 11.88 um at the most. Sign-off read 49 ps less
than the round's own view after routing.

Round 2 started from sign-off's parasitics of round 1 with five endpoints under the aim: the enables of the entropy
buffer's clock gates (``u_entropy.u_buffer.store[0..2].u_gate`` and ``u_head_gate``, +1.357 to +1.459 ns) and the
register ``u_entropy.u_buffer.waiting[0]`` (+1.470 ns). A clock gate sits early in the tree, so its enable has about
0.5 ns less than a register's data. The rounds keep the tree, the gates and the registers as built, and no sizing,
buffer or move on the enable logic lowered the cost, so round 2 changed nothing.

The target of +1.393 ns is missed by up to 36 ps at three of those clock-gate enables. The premium revision meets 7.5 ns with
+1.357 ns of setup slack.

Rounds on rebuild-4
-------------------

These rounds ran on the base before the closure changes (routing channels, the flow's parasitics), and their layout
is no longer built.

The rounds below ran with ``make eco`` in the main build on the base of run rebuild-4 (``runs/review_cases.rst``),
signed off as signoff-9 at +0.612 ns. Every figure is sign-off's: from the partial runs (``--only parasitics,slack``)
that the make flow makes on the base and on round 1, and from the whole premium sign-off for the final layout. Setup is at the slow corner and hold at the fast corner, in the functional mode at 7.5 ns. TNS is the
sum of negative slacks.

=====  ========  =========  ========  ========  =============  =======  =====  =====  ==========  ============
Round  Setup     Setup TNS  Hold      Hold TNS  Under +0.69    Resized  Added  Moved  Disturbed   Largest move
=====  ========  =========  ========  ========  =============  =======  =====  =====  ==========  ============
0      +0.312    0          +0.047    0         4, 1.099 ns    0        0      0      0           0
1      +0.840    0          +0.047    0         0              4        0      0      0 (0.00%)   0
2      +0.840    0          +0.047    0         0              4        0      0      0 (0.00%)   0
=====  ========  =========  ========  ========  =============  =======  =====  =====  ==========  ============

The counts are against the base, whose budget is 1,098 cells (3% of 36,613). Round 0 is the base timed at 7.5 ns. It
passes every timing check of the premium configuration, so the rounds work toward the base's guard band of +0.612 ns
(``doc/eco.rst``), with an aim of +0.69 ns inside a round.

Round 1
-------

::

    round1 start setup slow worst slack 0.312 ns, total negative 0.000 ns
    round1 start 4 endpoints under 0.690 ns, short by 1.099 ns in total
    round1 sizing pass 1: 9 candidates, 4 resized, cost 0.000
    round1 sized setup slow worst slack 0.841 ns, total negative 0.000 ns
    round1 buffering: 0 overloaded drivers, 0 buffers added
    round1 moves: 0 cells on failing paths, 0 moved
    round1 routed: 0 nets wired anew, 0 clock nets moved
    round1 against the base: 4 resized, 0 added, 0 moved, largest displacement 0.00 um, 0 of 36613 cells disturbed (0.00%)
    figures: period_ns=7.5 setup_slack_ns=0.84011 hold_slack_ns=0.046637

The four endpoints under the aim were response registers of the vector port (``u_vector.u_buffer.data[135]`` and its
neighbors), behind one gather path from ``u_vector.located_b_lanes[51]``. On it an ``sg13g2_a22oi_1`` and an
``sg13g2_and4_1`` each drove about 98 fF with edges of 1.28 and 0.64 ns. Sizing by load over input capacitance
changed four cells on that path:

===================  ====================  ===================
Cell                 Base                  Premium
===================  ====================  ===================
``_36193_``          ``sg13g2_and4_1``     ``sg13g2_and4_2``
``_36199_``          ``sg13g2_nor3_1``     ``sg13g2_nor3_2``
``rebuffer13019``    ``sg13g2_inv_2``      ``sg13g2_inv_4``
``rebuffer17464``    ``sg13g2_inv_2``      ``sg13g2_inv_4``
===================  ====================  ===================

Each resized cell fit its own sites, so the legalizer moved nothing and the router only extended the kept wires to
the new pins. Sign-off read +0.840 ns after routing, 1 ps under the round's own view, and the worst path moved
elsewhere. Round 2 started from sign-off's parasitics of round 1, found no endpoint under the aim and changed nothing.

Hold stayed at +0.047 ns at the fast corner, on a scan path that no round touches.

Premium sign-off on rebuild-4
-----------------------------

signoff-premium-1, the first whole run of ``make signoff-premium``, failed ``power`` and ``ir``, because the
workload ran the bench at the base period::

    FAIL  power        3 of 4 items passed, 432 s
            fail period/clk: the workload test=workload runs clk at 7.8 ns, and the mode func signs it off at 7.5 ns

The premium configuration now passes ``+period_ns=7.5`` to the workload, and the bench derives ``axi_aclk`` from it.
signoff-premium-2, with ``--record``, then passed, and the own checks passed on the same layout::

    PASS  frozen       9 of 9 items passed, 315 s
    PASS  power        4 of 4 items passed, 392 s
    PASS  ir           2 of 2 items passed, 608 s
    PASS  drc          3 of 3 items passed, 1155 s
    SIGNOFF PASS mbaff_context_premium: 30 passed; not applicable: rebuilt, levels, faults, record
    ECO PASS added 0, removed 0, moved 0, resized 4, largest displacement 0.00 um, disturbed 0 of 36613 (0.00%), 8 macros, 1456 clock nets, 1454 tree cells
    SCAN PASS 16 chains, 1743 shift cycles at 20.0 ns
    RESET PASS 19 control outputs known in all 300 cycles after reset
    CLOCKS PASS slow
    CLOCKS PASS fast

=====================================  ================  ================
Figure (sign-off)                      Base, 7.8 ns      Premium, 7.5 ns
=====================================  ================  ================
Setup slack, slow                      +0.612 ns         +0.840 ns
Hold slack, slow / fast                +0.195 / +0.047   +0.195 / +0.047
Power (workload)                       16.14 mW          16.78 mW
Static IR drop                         0.07%             0.08%
Clock skew (sign-off figure)           0.212 ns          0.212 ns
=====================================  ================  ================

The premium run took 26 minutes with the rounds, which it rebuilt because the configuration had changed. The kit's
extra DRC rules and the density rules were not run, as for the base.

signoff-10 on rebuild-4
-----------------------

``make signoff`` on a clean checkout of f5700f5, with an empty home folder, rebuilt the base, signed it off, wrote
its views, ran both ECO rounds, signed off the premium revision and wrote its views, in 51 minutes::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context_premium: 31 passed; not applicable: rebuilt, levels, faults
    ECO PASS added 0, removed 0, moved 0, resized 4, largest displacement 0.00 um, disturbed 0 of 36613 (0.00%), 8 macros, 1456 clock nets, 1454 tree cells

The floorplan, scan, reset and clock checks passed after each sign-off, and both sets of views passed their check.
The rounds repeated those of the main build exactly: the same four cells, and sign-off's +0.312 and +0.840 ns.

Trials on the earlier base
==========================

These trials took the routed base of the RTL before the reference-context change (the layout signed off as
signoff-6) to 7.5 ns by two ECO rounds,
with ``make eco`` on six threads in a copy of the base's build folder. Every figure below is sign-off's: from the
partial runs (``--only parasitics,slack``) that the make flow makes on the base and on round 1, and for round 2 from
a run of the whole timing group. Setup is at the slow corner and hold at the fast corner, in the functional mode.
TNS is the sum of negative slacks, and the shortfall is the sum of what endpoints miss +1.323 ns by.

=====  ========  =========  ========  ========  ===============  =======  =====  =====  ===========  ============
Round  Setup     Setup TNS  Hold      Hold TNS  Under 1.323 ns   Resized  Added  Moved  Disturbed    Largest move
=====  ========  =========  ========  ========  ===============  =======  =====  =====  ===========  ============
0      +1.023    0          +0.063    0         44, 4.647 ns     0        0      0      0            0
1      +1.369    0          +0.059    0         0                101      1      40     41 (0.11%)   13.86 um
2      +1.409    0          +0.059    0         0                101      1      40     41 (0.11%)   13.86 um
=====  ========  =========  ========  ========  ===============  =======  =====  =====  ===========  ============

The counts are against the base. The budget is 1,089 cells (3% of 36,327). Round 0 is the base timed at 7.5 ns. It
passes every timing check of the premium configuration, so the rounds work toward the base's guard band of
+1.323 ns (``doc/eco.rst``).

Trial round 1
-------------

::

    round1 start setup slow worst slack 1.021 ns, total negative 0.000 ns
    round1 start 72 endpoints under 1.400 ns, short by 9.268 ns in total
    round1 sized setup slow worst slack 1.301 ns, total negative 0.000 ns
    round1 buffering: 2 overloaded drivers, 1 buffers added
    round1 moves: 25 cells on failing paths, 0 moved
    round1 placed setup slow worst slack 1.405 ns, total negative 0.000 ns
    round1 routed: 2 nets wired anew, 0 clock nets moved
    round1 against the base: 101 resized, 1 added, 40 moved, largest displacement 13.86 um, 41 of 36327 cells disturbed (0.11%)
    figures: period_ns=7.5 setup_slack_ns=1.3692 hold_slack_ns=0.058873

Sizing did most of the work: 101 cells, 48 of them buffers and 36 inverters that placement repair had left at drive
1 or 2 on loads of 50 to 140 fF in the gathers (``buf_2`` to ``buf_4`` 25 times, ``inv_2`` to ``inv_4`` 16 times).
The one buffer serves the input ``entropy_rsp_ready``, whose last gate (``sg13g2_nor2b_2``, the largest of its
family) drove the enable of a clock gate 380 um away. An ``sg13g2_buf_4`` a quarter of the way there took that path
from +1.30 to +1.39 ns in the round's view. No move lowered the cost, so all 40 moved cells are resized cells that the
legalizer shifted, by 13.86 um at most.

Sign-off's worst slack was 36 ps under the round's own, on that same input path, at +1.369 ns.

Trial round 2
-------------

::

    round2 start setup slow worst slack 1.370 ns, total negative 0.000 ns
    round2 start 1 endpoints under 1.400 ns, short by 0.030 ns in total
    round2 sized setup slow worst slack 1.409 ns, total negative 0.000 ns
    round2 placed setup slow worst slack 1.404 ns, total negative 0.000 ns
    round2 routed: 0 nets wired anew, 0 clock nets moved
    round2 against the base: 101 resized, 1 added, 40 moved, largest displacement 13.86 um, 41 of 36327 cells disturbed (0.11%)
    figures: period_ns=7.5 setup_slack_ns=1.4094 hold_slack_ns=0.058611

Round 2 started from sign-off's parasitics of round 1 and read its worst slack within 1 ps of sign-off. Only the
input path of ``entropy_rsp_ready`` was under the aim, and the round made round 1's buffer an ``sg13g2_buf_8``, which
the legalizer shifted by 4.8 um. That path went to +1.427 ns, and the worst setup path is now
``u_vector.located_c_lanes[14]`` to ``u_vector.u_buffer.data[112]`` at +1.409 ns. The counts against the base are
those of round 1, since the buffer counts as added either way.

Hold
----

The worst hold path is the same in every round, a scan path from ``slot[0].u_record.macroblock[1].position[2]
.motion[23]`` to the next flop's ``SCD``. Its capture clock runs through ``clknet_2_0__f__00483_``, a 1.4 mm net of
the tree, which gains coupling from the wires that the router lays beside it. Hold went from +0.063 to +0.059 ns. No
round changed a cell of that path, and a round's own guard (no edit lowers the worst hold) cannot see coupling before
routing.

Trials that decided the method
------------------------------

- The first trial read the constraints before the parasitics. The port delays then counted from a register whose
  clock arrival was 65 ps earlier than the one that sign-off picks, so the round saw the input path of
  ``entropy_rsp_ready`` at +1.35 ns where sign-off read +1.29 ns. The round now reads the parasitics first.
- The next removed the wires of every net on a changed cell, 222 nets, as for a metal ECO. The router rerouted two
  clock nets of the tree to make way, and hold at the fast corner fell to -0.018 ns on the path above. The clock
  wires are now fixed while the router runs, and the round stops if one moves.
- With the clock wires fixed, the router laid the new wires beside them at the least spacing. The clock nets gained
  0.86 pF in all by the flow's extraction, and round 1 ended at +1.317 ns and +0.048 ns of hold at sign-off, 88 ps
  under its own view. Rewiring only the nets of new and shifted cells (97 nets) gave +1.333 ns and +0.053 ns. Keeping
  every wire but those of the new buffer gave +1.369 ns and +0.059 ns, with 0.10 pF on the clock nets, and the
  routing check of sign-off found no open or short. The round now keeps them.
- With six sizing passes in place of thirty, round 1 stopped at +1.256 ns in its own view. The passes now run until
  one resizes nothing.

A round counts 427 broken capacitance limits from its first timing on. They are the SRAM read pins, whose platform
Liberty states the limit in the wrong unit (see the clock tree in ``doc/floorplan.rst``). Sign-off reads the kit's
limit and passes them, and each round only keeps the count from rising.

Other checks
------------

On round 2's layout::

    ECO PASS added 1, removed 0, moved 40, resized 101, largest displacement 13.86 um, disturbed 41 of 36327 (0.11%), 8 macros, 1492 clock nets, 1490 tree cells
    PASS  frozen       10 of 10 items passed, 145 s
            note: placement: frozen.except allows 40 changes
    PASS  routing      6 of 6 items passed, 396 s
    SCAN PASS 16 chains, 1734 shift cycles at 20.0 ns
    RESET PASS 19 control outputs known in all 300 cycles after reset
    CLOCKS PASS slow
    CLOCKS PASS fast
    PASS  lvs          12 of 12 items passed, 947 s
    PASS  drc          3 of 3 items passed, 1014 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Sign-off's timing group (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions) passed, and so
did its placement, macros, grid, antenna, structure and equiv checks, and DRC and LVS on the premium GDS. The own
clock check reads a skew of 0.295 ns of ``clk`` at the slow corner, as on the base, against its limit of 0.300 ns. On
the trial layout with every touched net rewired it read 0.304 ns and failed. The own check's self-test found all
thirteen planted faults.

=====================================  ==========
Stage                                  Time (s)
=====================================  ==========
Sign-off parasitics and slack, a run   110 to 150
Round 1                                32
Round 2                                16
GDS merge                              25 to 40
Equivalence                            50
Own check                              7
Own check, self-test                   120
=====================================  ==========

Not run or not checked
----------------------

- These trial rounds ran on the base of the RTL before the reference-context change. The rounds at the top of this
  record were made again on the rebuilt base, with a new list of moved cells (empty).
- No whole premium sign-off was run on the trial layouts. Power, IR drop, the bench on the netlists, coverage, mutants, crossings, the
  RTL check and the goals did not run on round 2's layout, nor did the kit's extra DRC rules and the density rules,
  which the base leaves out too.
- The move step found no move that lowered the cost in either round, at steps of up to 10 um.
