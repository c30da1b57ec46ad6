Premium revision
================

The premium revision of ``mbaff_context`` runs the core clock at 7.5 ns (133 MHz) and ``axi_aclk`` at 15.0 ns. It is
reached from the routed base revision (7.8 ns) by timing ECO rounds. The base keeps its RTL, constraints and flow
scripts, so ``make`` builds it as before, and each round is a script, ``flow/eco_round.tcl``, run on the database of
the round before it. The premium revision has its own sign-off configuration,
``signoff/mbaff_context_premium.toml``, with the same locked limits, both clocks tightened and a ``[frozen]`` table
against the base DEF.

Target
------

We measured the base at 7.5 ns before any change (round 0 in ``runs/eco.rst``). It already passes every timing check
of the premium configuration, with a setup slack of +1.478 ns at the slow corner and a hold slack of +0.069 ns at the
fast corner (release 1.2 base, run power-10 and its round 0). So the ECO has no failure to repair. Its target is
that the premium grade keeps the setup margin that the base grade ships with, +1.685 ns by sign-off at 7.8 ns:

- setup slack of at least +1.685 ns at 7.5 ns at the slow corner, and no negative slack in either mode at any corner;
- hold met at both corners, and every slew, capacitance and fanout limit met, as in the base;
- at most 3% of the base's cells added or moved, none by more than 20 um.

At round 0, 92 endpoints lay under the round's aim, short by 7.10 ns in all. The worst run from the vector port's
locate stage into its response buffer and from the entropy port's inputs. A path from an input keeps its budget of
half the period, so it loses 0.15 ns with the period and has to be sped up by that much to keep the base's margin.
The SRAM read paths, which only the frozen clock tree could move, lie above the aim on this base.

Inside a round the script aims 78 ps above the target (``ECO_SETUP_TARGET``, +1.76 ns), because a round sees its
edits before routing. In the first trials, on the layout of the RTL before the reference-context change, the
router's patches added coupling to the clock and data wires beside them, and sign-off's worst slack after round 1
was 36 ps under the round's own view. A second round then works from sign-off's view of the first.

Rounds
------

Each round reads the routed database of its input and sign-off's own extraction of that layout at the slow and fast
corners, and holds ``scan_en`` at 0 as sign-off's functional mode does.

- Parasitics. Sign-off's files, read back in the round, give the same worst slacks as sign-off within 2 ps, so a
  round starts from exactly the misses that sign-off reports. The nets that a round changes are then estimated by
  the timer with the flow's own wire values (``doc/floorplan.rst``, section "Parasitics"). The files come from a
  partial sign-off run (``--only parasitics,slack``) on the round's input, which also gives the input's figures.
  The flow's own extraction now reads setup within 29 ps of sign-off and hold equal to it (``runs/correlation.rst``),
  so the files serve to make each round's input exactly sign-off's.
- Constraints. They are read after the parasitics, because the port delays count from the register whose clock
  arrival is nearest the mean, and sign-off picks that register with its parasitics in place. Read before them, the
  register picked was one 65 ps earlier, and the input paths looked that much better than sign-off saw them.
- Cost. Every edit is judged by the timer on the endpoints under the aim, with the quality score of *Drive Strength
  Aware Cell Movement Techniques for Timing Driven Placement* (the slide on its timing evaluation metric): ten times
  the summed shortfall plus five times the worst. An edit stands only if it lowers the cost, lowers neither worst
  hold slack and breaks no limit.

A round then works in these steps:

#. Fill cells are removed and an incremental global route is opened.
#. Sizing. The cells on the failing paths are ranked by their load over their input capacitance, times one plus the
   logarithm of the number of failing paths through them, as in *Cout/Cin-driven upsizing and buffering* (the
   slides on the Cout/Cin ratio and on the IPO algorithm). In that order each tries every larger drive of its family
   and keeps the best. Passes repeat until one resizes nothing. Registers, clock gates and macros keep their
   masters, so the tree's loads stay as built.
#. Buffering. A driver that is at its largest size, or is a register, and drives at least eight times its input
   capacitance gets a buffer, either for its loads with slack to spare, placed at their centre (the worst-slack
   rule of the same slides on buffer clustering), or for its critical loads, placed a quarter or half of the way
   toward them (buffer balancing in the slides on cell movement). Buffers of drive 1 to 8 are tried.
#. Moves. Each cell of a path still under the aim tries six places: toward the centre of the pins that it connects
   to, in which its driver and load on the path count four times, at a full step of 10 um and at half of it, and
   half a step in each of the four directions. This is the force-directed move under a displacement limit of *A
   Force-directed Slack-based Method for Displacement-constrained Timing Refinement* (its proposed methodology), and
   the four-way search of the slides on iterative cell spreading. No cell is taken further than 16 um from its place
   in the base, which leaves 4 um to the legalizer.
#. Legalization. Every cell that the round did not change is locked, so that only new, resized and moved cells find
   sites, as the legalizer in the slides on cell legalization places cells without moving placed ones. A second
   sizing then runs on the legal places, whose changes are legalized once more.
#. Routing. The nets whose connections changed, those of the new buffers, lose their wires. The global route is
   closed and the detailed router completes the nets, extending the kept wires of resized and shifted cells to their
   new pins. In the trials on the earlier base, with every net of a changed cell rewired as well, round 1 lost 88 ps between
   its own view and sign-off and 15 ps of hold, against 36 ps and 4 ps with the wires kept. The clock nets are marked
   fixed while the router runs, because in a trial it rerouted two clock nets of the tree to make way and the skew
   cost 81 ps of hold. The round stops if a clock wire moved all the same.
#. Fill is placed again, the supplies are connected, and placement, grid and antennas are checked.

The round writes ``ROUND.odb``, ``.def`` and ``.v`` to ``build/mbaff_context_premium``, and the last round also
writes ``final.odb``, ``.def`` and ``.v``. The netlist leaves out fill cells.

There are two rounds. The first starts from the base, the second from the first, with sign-off's parasitics of the
first round's layout. The second round repairs what the first left under the aim once the wires were real.

Results
-------

The rounds on the base of run power-10 (``runs/eco.rst``), each figure by sign-off at 7.5 ns, setup at the slow
corner and hold at the fast corner. Disturbed cells are those added or moved, as a share of the base's 39,955
instances (cells, spare cells, antenna diodes and SRAMs, fill excluded).

=====  ===========  ==========  ==========  =====  =====  =======  ==============  ============
Round  Setup WNS    Setup TNS   Hold WNS    Added  Moved  Resized  Disturbed       Largest move
=====  ===========  ==========  ==========  =====  =====  =======  ==============  ============
0      +1.478 ns    0           +0.069 ns   0      0      0        0               0
1      +1.536 ns    0           +0.068 ns   11     27     34       38 (0.10%)      14.28 um
2      +1.536 ns    0           +0.068 ns   18     33     40       51 (0.13%)      14.28 um
=====  ===========  ==========  ==========  =====  =====  =======  ==============  ============

Round 1 cut the endpoints under the aim from 92 to 80 in sign-off's view, and round 2 to 72 in its own. The worst
path is then the input ``entropy_wb_data[95]`` into ``u_entropy.request_open``, on which no resize helped, so the
target of +1.685 ns is missed by 0.149 ns and the rounds' aim by 0.224 ns. The premium revision meets every limit
at 7.5 ns. The spare cells are not touched: their gates and tie cells are dont_touch, and the spare flops have no
timing path.

A changed cell can stand where the fixed clock wires or the grid leave one of its pins no access point, and the
router then stops (DRT-0073). Changed cells keep a free site on each side while they are legalized, and buffers are
no longer sized up, since both cases of release 1.2 began with a buffer. Where the router still stops, the make rule
reads the cell from the round's log and runs the round again with that cell taken back: an added buffer is removed
and a resized cell gets its base size again, before anything is routed. Each round took back one added buffer so.

The rounds of release 1.1, on the base of run rebuild-6, stayed at +1.706 ns against a target of +1.870 ns, with 1
cell added, 25 moved and 38 resized.
The rounds of release 1.0, on the base of run rebuild-5, reached +1.357 ns against a target of +1.393 ns, with 4
cells added, 6 moved and 17 resized (``runs/eco.rst``).

The final premium netlist is proved equivalent to the frozen RTL by ``make eco-equivalence``, with ``scan_en`` held
at 0, the scan outputs taken off both sides and the eight SRAMs compared at their pins.

Budget and frozen items
-----------------------

A moved cell is one whose place or orientation differs from the base, for whatever reason, so a resized cell that
the legalizer shifts counts as moved. Its displacement is the Manhattan distance between its origins in the two
layouts. The share counts added and moved cells over the base's cells, fill cells
excluded (the design has no tap or decap cells). Antenna diodes count as cells. Resizing is free.

==========  ===================================================  ============================================
Item        Held as                                              Checked by
==========  ===================================================  ============================================
Macros      place, orientation and master                        ``placement`` in ``[frozen]``, ``check-eco``
Pins        every pin shape, edge and order                      ``ports``, ``pins``, ``pin_order``,
                                                                 ``check-eco``
Keep-out    blockages unchanged, no added or moved cell in it    ``check-eco``
Grid        every special wire unchanged                         ``check-eco``, ``layers`` (``TopVia1``,
                                                                 ``TopMetal1``)
Clock tree  clock nets and their connections, tree cells in      ``clock_tree``, ``check-eco``
            place and size
Logic       only sizes and buffers                               ``logic``, ``eco-equivalence``
Budget      at most 3% added or moved, at most 20 um             ``check-eco``, each round
==========  ===================================================  ============================================

The names in the last column are items of sign-off's ``[frozen]`` table and make targets.

Sign-off's ``placement`` item holds every cell of the base, so the cells that the rounds moved are listed under
``except`` in ``signoff/mbaff_context_premium.moved.toml``, which ``make eco-frozen`` writes from the premium layout
once the rounds are done. The list is bounded by the budget, which ``make check-eco`` holds. Metal5 carries signal
wires beside its straps and cannot be frozen as a layer, so the whole grid is compared by the own check.

Checks
------

- Each round stops on a routing or antenna violation, a clock wire that moved, a cell moved over 20 um, or the budget
  exceeded.
- Each round's layout but the last is timed by the partial sign-off run at 7.5 ns that gives the next round its
  parasitics. The last round's is timed by the premium sign-off.
- ``make check-eco`` compares the premium DEF with the base DEF: cells added, removed, moved and resized, the largest
  displacement and the share, macros, pins, keep-out, grid, clock nets and tree cells. It prints one ``ECO PASS`` or
  ``ECO FAIL`` line and fails on any line that it cannot read. ``make check-eco-selftest`` plants thirteen faults
  (generated by ``tests/cases/eco_faults.py``) and expects each to fail.
- ``make eco-equivalence`` proves the premium netlist equal to the frozen RTL, with the scan outputs removed and
  ``scan_en`` at 0, as for the base's placed netlist.
- ``make signoff-premium`` runs the whole premium sign-off, then the own checks on the premium layout and netlist:
  ECO, scan shift, reset and clocks.

Make targets
------------

=======================  ==============================================================================
Target                   Result
=======================  ==============================================================================
``eco``                  both rounds and the premium GDS, ``build/mbaff_context_premium/final.{def,gds}``
``eco-equivalence``      the premium netlist proved equal to the RTL
``check-eco``            the budget and frozen items against the base DEF
``check-eco-selftest``   the check on planted faults
``eco-frozen``           the list of moved cells for sign-off's ``[frozen]`` table
``signoff-premium``      the whole premium sign-off and the own checks
=======================  ==============================================================================

The rounds' settings stand in ``flow/eco.mk``. They run on six threads, pinned so that they repeat.
