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

Metal revision 1.2
------------------

Metal revision 1.2 adds ``STATUS.descriptor_error`` and reads 0x12 in ``REVISION`` ("Specification", section
"Descriptor check"). It is made on the routed layouts of both 1.1 revisions, the base's final layout and the
premium's last ECO round, in the metal layers alone, so that the base layers of release 1.2 serve again. The 1.1
RTL, bench and flow are left as they are, and make still builds both 1.1 layouts from them.

- The RTL, model and bench changes are patches, ``eco/rev12/rtl.patch`` and ``eco/rev12/bench.patch``, which
  ``make rev12-source`` applies to a copy under ``build/mbaff_context_rev12/source``. The copy's own synthesis, with
  the flow's script, is the reference for equivalence and sign-off's ``files.synth``. No cell of the layout comes
  from it.
- The change is written a second time as gates of the kinds that the spare clusters hold,
  ``eco/rev12/descriptor_error.v``, and ``eco/rev12/bindings.txt`` names the signal of the layout that each of its
  ports joins.
- ``flow/spare_map.py`` reads the routed DEF, finds each bound signal by query, and gives each gate the nearest free
  spare of its kind. It repeats the choice until it settles, since each gate's place depends on its neighbours'.
  ``flow/metal_change.tcl`` then moves only pins between nets, reroutes the touched nets and stops if any cell was
  added, removed, moved or resized.

Mapping
~~~~~~~

The compare takes each field bit at its pin through a spare buffer of its own. The input buffers already there drive
wires of up to 1.2 mm to the queue, whose slew of 1.24 ns cost 0.48 ns of setup in the first trial, and sign-off
allows nothing but a buffer on a port's net (run record "Metal revision 1.2"). The compare works from the top bit down
with multiplexers, so it needs the spare ``xnor2`` and ``mux2`` of seven clusters. The two flops, the set and the
next-value logic sit between the compare and the pins of ``pair_valid`` and ``pair_ready``. The read path's two gates
sit beside the read data register, and one buffer at each end of the long wires to and from the host registers keeps
their slews short.

The same script maps the same spares on both revisions. The table is the base's record,
``build/mbaff_context_rev12/mapping.txt``:

=======================  =======================================  =========================  ====================
Gate                     Function                                 Spare instance             Kind
=======================  =======================================  =========================  ====================
``u_column_0``           buffer of ``column`` bit 0 at its pin    ``spare_r10_c00_buf_0``    ``sg13g2_buf_2``
``u_column_1``           buffer of ``column`` bit 1 at its pin    ``spare_r09_c01_buf_0``    ``sg13g2_buf_2``
``u_column_2``           buffer of ``column`` bit 2 at its pin    ``spare_r11_c01_buf_0``    ``sg13g2_buf_2``
``u_column_3``           buffer of ``column`` bit 3 at its pin    ``spare_r12_c00_buf_0``    ``sg13g2_buf_2``
``u_column_4``           buffer of ``column`` bit 4 at its pin    ``spare_r10_c02_buf_0``    ``sg13g2_buf_2``
``u_column_5``           buffer of ``column`` bit 5 at its pin    ``spare_r10_c04_buf_0``    ``sg13g2_buf_2``
``u_column_6``           buffer of ``column`` bit 6 at its pin    ``spare_r12_c02_buf_0``    ``sg13g2_buf_2``
``u_width_0``            buffer of ``width_m1`` bit 0 at its pin  ``spare_r14_c00_buf_0``    ``sg13g2_buf_2``
``u_width_1``            buffer of ``width_m1`` bit 1 at its pin  ``spare_r13_c01_buf_0``    ``sg13g2_buf_2``
``u_width_2``            buffer of ``width_m1`` bit 2 at its pin  ``spare_r12_c04_buf_0``    ``sg13g2_buf_2``
``u_width_3``            buffer of ``width_m1`` bit 3 at its pin  ``spare_r16_c00_buf_0``    ``sg13g2_buf_2``
``u_width_4``            buffer of ``width_m1`` bit 4 at its pin  ``spare_r14_c02_buf_0``    ``sg13g2_buf_2``
``u_width_5``            buffer of ``width_m1`` bit 5 at its pin  ``spare_r10_c06_buf_0``    ``sg13g2_buf_2``
``u_width_6``            buffer of ``width_m1`` bit 6 at its pin  ``spare_r12_c06_buf_0``    ``sg13g2_buf_2``
``u_equal_0``            bit 0 of the two fields equal            ``spare_r11_c01_xnor2_0``  ``sg13g2_xnor2_1``
``u_equal_1``            bit 1 of the two fields equal            ``spare_r10_c02_xnor2_0``  ``sg13g2_xnor2_1``
``u_equal_2``            bit 2 of the two fields equal            ``spare_r12_c02_xnor2_0``  ``sg13g2_xnor2_1``
``u_equal_3``            bit 3 of the two fields equal            ``spare_r12_c00_xnor2_0``  ``sg13g2_xnor2_1``
``u_equal_4``            bit 4 of the two fields equal            ``spare_r12_c04_xnor2_0``  ``sg13g2_xnor2_1``
``u_equal_5``            bit 5 of the two fields equal            ``spare_r10_c04_xnor2_0``  ``sg13g2_xnor2_1``
``u_equal_6``            bit 6 of the two fields equal            ``spare_r12_c06_xnor2_0``  ``sg13g2_xnor2_1``
``u_above_0``            ``column`` above in bit 0                ``spare_r10_c00_mux2_0``   ``sg13g2_mux2_1``
``u_above_10``           above in bits 1:0                        ``spare_r09_c01_mux2_0``   ``sg13g2_mux2_1``
``u_guess_32``           bits 3:2, where they differ              ``spare_r12_c00_mux2_0``   ``sg13g2_mux2_1``
``u_differ_32``          bits 3:2 differ                          ``spare_r12_c00_nand2_0``  ``sg13g2_nand2_1``
``u_above_30``           above in bits 3:0                        ``spare_r11_c01_mux2_0``   ``sg13g2_mux2_1``
``u_guess_54``           bits 5:4, where they differ              ``spare_r10_c04_mux2_0``   ``sg13g2_mux2_1``
``u_guess_64``           bits 6:4, where they differ              ``spare_r12_c04_mux2_0``   ``sg13g2_mux2_1``
``u_differ_64``          bits 6:4 differ                          ``spare_r10_c04_nand3_0``  ``sg13g2_nand3_1``
``u_above``              ``column`` above ``width_m1``            ``spare_r10_c02_mux2_0``   ``sg13g2_mux2_1``
``u_set_n``              malformed descriptor accepted, low       ``spare_r09_c01_nand3_0``  ``sg13g2_nand3_1``
``u_set``                the same, high                           ``spare_r10_c02_inv_1``    ``sg13g2_inv_1``
``u_descriptor_set``     register ``descriptor_set``              ``spare_r10_c04_flop_1``   ``sg13g2_sdfrbpq_1``
``u_clear_far``          buffer of ``CONTROL.clear``              ``spare_r06_c18_buf_0``    ``sg13g2_buf_2``
``u_clear_n``            clear, low                               ``spare_r10_c12_inv_1``    ``sg13g2_inv_1``
``u_hold_n``             kept without a clear, low                ``spare_r10_c08_nand2_0``  ``sg13g2_nand2_1``
``u_set_or_hold``        set or kept                              ``spare_r10_c04_nand2_1``  ``sg13g2_nand2_1``
``u_next_n``             next value with the core reset, low      ``spare_r10_c04_o21ai_0``  ``sg13g2_o21ai_1``
``u_next``               next value                               ``spare_r10_c04_inv_1``    ``sg13g2_inv_1``
``u_descriptor_sticky``  register ``descriptor_error``            ``spare_r10_c06_flop_1``   ``sg13g2_sdfrbpq_1``
``u_sticky_far``         buffer of the error to the read path     ``spare_r10_c10_buf_0``    ``sg13g2_buf_2``
``u_read_n``             ``STATUS`` term or the old bit 8, low    ``spare_r00_c16_a21oi_0``  ``sg13g2_a21oi_1``
``u_read``               read data bit 8                          ``spare_r00_c16_inv_0``    ``sg13g2_inv_1``
=======================  =======================================  =========================  ====================

Seven signals of the layout are joined: the pins ``pair_data[6:0]`` and ``pair_data[22:16]``, the input buffer's copy
of ``pair_valid``, the net ahead of the output buffer of ``pair_ready``, a buffered copy of the core reset register
``core_run``, the register ``u_registers.control_clear``, the existing decode of ``read_address == STATUS``
(``spare_map.py`` finds it by the truth table of each net over the address register), and the old input of the
read data register's bit 8, which moves to the change's output. The revision tie pairs of bits 0 and 1 trade their
nets, so that bit 0 reads 0 and bit 1 reads 1, and each unused tie keeps an open net as before.

After the change, within 500 um of its centre, 19 ``buf_2``, 27 ``xnor2`` and 27 ``mux2`` are still free, with 32 to
65 of every other kind, and 63 spare flops.

Opened group and scan
~~~~~~~~~~~~~~~~~~~~~

- Both flops are taken from the group of ``spare_r12_c02_gate``, whose enable moves from its holder flop to a tie-high,
  so its 32 flops are clocked from then on. The holder's output is left open. The flops' ``RESET_B`` move to the same
  tie-high, since their reset is in the logic.
- The tie-high is an existing one of the layout (the tie of a window register), not the open tie-high beside the gate
  that "Floorplan and placement", section "Spare cells", names. Sign-off's frozen check counts a cell whose every pin
  is open as absent from the start layout, so the first net on that tie-high reads as one added cell. The two are the
  same cell kind, both in place since release 1.1.
- Each flop goes into the ``clk`` chain where it lengthens the stitching least: ``u_descriptor_set`` into chain 10
  before position 183 and ``u_descriptor_sticky`` into chain 10 before position 208, so chain 10 has 519 flops. Each
  takes the scan input of a chain flop, which takes its output, and its test enable from the nearest scan-enable
  buffer with room. The change's chain list, ``chains.txt``, is what the scan check reads.

Reroute and result
~~~~~~~~~~~~~~~~~~

Only the touched nets lose their wires and are routed again, by an incremental global route and a detailed route.
The detailed route mends antennas with metal bridges alone (11 bridges on 9 nets), because a diode would be a new
cell; without that option the first trial's router placed one diode over two fill cells, which the script's own check
stopped. The record of each build lists every touched net with its pins and wire length (``final_nets.txt``).

Both changed revisions pass every check of sign-off in whole runs of their own configurations, the frozen items
and the goals of no added, removed, moved or resized cell included (run signoff-18). Against the 1.1 layouts they were
made from:

============================================  ==============  ==============  ==============  ==============
Figure (sign-off unless named)                Base 1.1        Base 1.2        Premium 1.1     Premium 1.2
============================================  ==============  ==============  ==============  ==============
Setup slack, slow                             +1.685 ns       +0.383 ns       +1.536 ns       +0.234 ns
Hold slack, slow and fast                     +0.220,         +0.224,         +0.220,         +0.224,
                                              +0.069 ns       +0.069 ns       +0.068 ns       +0.068 ns
Skew of ``clk``, sign-off                     0.191 ns        0.191 ns        0.191 ns        0.191 ns
Skew of ``clk``, own check, slow and fast     0.195, 0.103    0.196, 0.103    as the base     0.196, 0.103
Workload power                                8.74 mW         9.07 mW         9.09 mW         9.43 mW
Static IR drop, worst rail                    0.043%          0.043%          0.044%          0.044%
Cells added, removed, moved, resized          ..              0, 0, 0, 0      ..              0, 0, 0, 0
Nets rerouted (sign-off's count)              ..              106             ..              106
============================================  ==============  ==============  ==============  ==============

The 1.1 figures are those of run signoff-17. The worst setup path of each changed revision is now the new one, from a
descriptor pin through the compare into ``descriptor_error``: its input budget is half the period, and the spare
cells stand 100 um apart. The new paths, timed by ``make rev12-paths`` on the extraction and constraints of each
sign-off run:

=========================================================  ===============  ===============  ===============
Path (worst of each kind)                                  Base, slow       Premium, slow    Both, fast
                                                           setup            setup            hold
=========================================================  ===============  ===============  ===============
Descriptor pins into ``descriptor_set``                    +0.570 ns        +0.419 ns        +0.219 ns
Descriptor pins and ``descriptor_set`` into the sticky     +0.383 ns        +0.234 ns        +0.278 ns
register
``descriptor_error`` to read data bit 8                    +5.523 ns        +5.242 ns        +0.356 ns
Scan data into the new flops                               +6.451 ns        +6.151 ns        +0.179 ns
A new flop to the next flop of its chain                   +6.437 ns        +6.140 ns        +0.105 ns
=========================================================  ===============  ===============  ===============

Opening the group costs 0.32 mW: the spares' share of the workload power, with the tree buffers that feed them
alone, rises from 0.180 mW to 0.502 mW, because the group's 32 flops and its subtree of the tree now take every clock
edge (``flow/power_breakdown.py`` on the base's sign-off folder). The rest of the change adds 0.01 mW.

The equivalence checker proves each changed netlist equal to the patched RTL (``make rev12-equivalence``). The 1.1
netlists are still proved equal to the 1.1 RTL, as before.

=========================  ===========================================================================
Target                     Result
=========================  ===========================================================================
``rev12-source``           the patched copy of the RTL, model and bench
``rev12``                  the changed base, ``build/mbaff_context_rev12/final.{odb,def,v,gds}``
``rev12-premium``          the changed premium revision, ``build/mbaff_context_premium_rev12``
``rev12-equivalence``      both changed netlists proved equal to the patched RTL
``rev12-paths``            the new paths at both corners in both modes
``rev12-mutants``          thirteen mutants of the new RTL lines, each to be caught by the bench
``rev12-picture``          ``doc/images/spares_rev12.png``
``signoff-rev12``,         the whole sign-off and the own checks of each changed revision
``signoff-premium-rev12``
``views-rev12``,           the hand-off views of each changed revision
``views-premium-rev12``
=========================  ===========================================================================

.. image:: images/spares_rev12.png
   :width: 600

The picture shows the changed base: the 192 spare clusters in grey, the 43 spares that the change uses in red and the
opened group's clock gate in blue, with the SRAMs and the keep-out.

Metal revisions 1.3 and 2.1
---------------------------

Metal revisions 1.3 and 2.1 mend two faults of revision 1.2's function ("Specification", sections "Releases and the
revision register" and "Row tracking"). Every delivered layout takes them in its metal layers alone: base and
premium 1.3 are made from the 1.2 layouts, the 150 MHz grade from its own routed layout, and the 4K derivative's
revision 2.1 from its routed layout of revision 2.0. The released RTL, bench and flow are left as they are, and make
still builds every earlier layout from them.

- The RTL, model and bench changes are patches applied after those of the copy that each layout was built from:
  ``eco/rev13`` after ``eco/rev12`` for the three 2,048-wide parts, and ``eco/rev21`` after ``eco/4k`` for the
  derivative. ``make rev13-source rev21-source`` makes the mended copies.
- Each copy is synthesized with the settings of its layouts, the base's for base and premium 1.3 and the grade's and
  the derivative's by their own makes, as the reference for equivalence and sign-off's ``files.synth``. No cell of
  a layout comes from it.
- The mends are written a second time as gates of the spare kinds, ``eco/rev13/mend.v`` and ``eco/rev21/mend.v``
  (the derivative's compare is 8 bits wide), with the bindings of their ports in ``bindings.txt``. The same
  ``flow/spare_map.py`` and ``flow/metal_change.tcl`` as in revision 1.2 map and wire them.

Mapping
~~~~~~~

The row marks take 19 cells and a flop, 21 in the derivative. A compare of the arrival register's ``column`` with its
``width_m1`` from the bottom bit up (six ``xnor2`` and six ``mux2``, seven of each in the derivative, an ``inv`` and a
``nand2``) gives the new input of ``head_last_column``.
The flop ``started`` takes the core reset and the enable of the head's clock gate (an ``o21ai`` and an ``inv``), and
an ``inv`` and a ``nand2`` of ``started`` and ``head_last_column`` give the new input of ``head_first_column``. A
``mux2`` holds ``head_first_row`` within a row. The enable of the head's clock gate is found by following the clock
of ``head_first_column`` back through the tree to the gate.

Neighbor D takes three cells on the intra port and five on the vector port. In a frame bottom macroblock beside a
field pair A, the left column gives D a lane of A's top macroblock only at x 0 and y 0, and only in block row 1,
which is the wrong one. A ``nand3`` of the reconstruction pair's frame flag, the port's ``taken_bottom`` and A's field
flag steers one ``mux2`` that clears that lane and one that sets the bottom macroblock's lane of row 1 in its place,
once on the intra port and once for each list on the vector port. The located-lane registers' inputs move to the
multiplexers.

=======================  ============  ============  ============  ============
Item                     Base 1.3      Premium 1.3   150 MHz 1.3   4K 2.1
=======================  ============  ============  ============  ============
Spares used              28            28            28            30
Group opened             r12_c10       r12_c10       r04_c20       r02_c20
Flop on chain            11            11            15            1
Nets routed again        88            88            85            90
``REVISION``             0x13          0x13          0x13          0x21
=======================  ============  ============  ============  ============

Base and premium 1.3 already have the group that revision 1.2 opened. ``flow/spare_map.py`` charges a flop of a
group still to be opened 400 um, as it charges a second group, but the open group's free flops lie farther still
from the queue, so the change opens the group of ``spare_r12_c10``. The revision tie pair of bit 0 trades its nets
again, which in base and premium 1.3 puts it back as it was built.

Checks and result
~~~~~~~~~~~~~~~~~

Each changed netlist is proved equal to its mended copy (``make mend-equivalence``). Each changed layout passes every
check of sign-off in a whole run of its own configuration, with the frozen items held against the layout of the
first masks (base 1.1, premium 1.1, the grade and the derivative 2.0) and no cell added, removed, moved or resized,
and then in a release run. Its own checks follow: the floorplan check with the spares of every change made to it,
scan over its chain list, reset on the mended RTL and the changed netlist, and clocks.

====================================  ===============  ===============  ===============  ===============
Figure (sign-off)                     Base 1.3         Premium 1.3      150 MHz 1.3      4K 2.1
====================================  ===============  ===============  ===============  ===============
Setup slack, slow (ns)                +0.380           +0.232           +0.389           +0.230
Hold slack, fast (ns)                 +0.069           +0.069           +0.058           +0.060
Before the change (ns)                +0.383, +0.069   +0.234, +0.068   +0.437, +0.058   +0.230, +0.060
Workload power (mW)                   9.33             9.70             10.72            11.26
Cells added, removed, moved, resized  0, 0, 0, 0       0, 0, 0, 0       0, 0, 0, 0       0, 0, 0, 0
Verdicts                              signoff-22 PASS  signoff-23 PASS  signoff-24 PASS  signoff-25 PASS
                                      release-11 PASS  release-12 PASS  release-13 PASS  release-14 PASS
====================================  ===============  ===============  ===============  ===============

The figures before the change are those of signoff-18 (base and premium 1.2), signoff-19 (the grade) and signoff-21
(the derivative). In base and premium 1.3 the worst setup path is still revision 1.2's descriptor compare. In the
grade it is now the vector port's locate into the D lane of list 1 through the new multiplexer, 0.048 ns short of
its old worst at vector stage 3.
In the derivative it is still the read of ``u_mv0``.

=========================  ===========================================================================
Target                     Result
=========================  ===========================================================================
``rev13-source``,          the mended copies of the RTL, model and bench
``rev21-source``
``rev13``,                 the changed layouts, ``build/mbaff_context_rev13``,
``rev13-premium``,         ``build/mbaff_context_premium_rev13``, ``build/mbaff_context_150mhz_rev13``
``grade13``, ``rev21``     and ``build/mbaff_context_4k_rev21``
``mend-equivalence``       the four changed layouts built, then their netlists proved equal to their mended
                           copies
``signoff-rev13`` and so   the whole sign-off and the own checks of each changed layout
on
``views-rev13`` and so on  the hand-off views of each changed layout
``crossing-paths``         the clock crossings of each changed layout
=========================  ===========================================================================

150 MHz grade
-------------

The 150 MHz grade is a new implementation, not a change of a frozen layout, so the premium's budget of 3% of the
instances and 20 um does not bind it. The scripted rounds would have run on its routed database had any violation
been left. None was: round 0, the routed grade itself, is the signed-off layout (``runs/grade_150mhz.rst``).

=====  ===========  ==========  ==========  =========
Round  Setup WNS    Setup TNS   Hold WNS    Disturbed
=====  ===========  ==========  ==========  =========
0      +0.437 ns    0           +0.058 ns   0
=====  ===========  ==========  ==========  =========

The figures are sign-off's at 6.666 ns (signoff-19).
