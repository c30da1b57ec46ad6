Releases
========

Each release builds from its own commit, and later commits change run records and documents only. A release is
decided by a clean ``make signoff`` of its commit, with an empty home folder, and by ``signoff run ... --release`` of
each configuration on the layouts of that run. The report lines of these runs are in "Sign-off and release runs"
(``runs/release.rst``).

=======  ========  ==================================  ======================
Release  Commit    Clean ``make signoff``              Release runs
=======  ========  ==================================  ======================
1.0      bf1097e   signoff-13                          release-1, release-2
1.1      b8dbe85   signoff-16                          release-3, release-4
1.2      9b37af7   signoff-17, of commit 80922a8       release-5, release-6
1.3      6da621b   signoff-18, of commit f6b562b       release-7, release-8
1.4      8971282   signoff-19, of commit ff1067b       release-9
=======  ========  ==================================  ======================

The releases leave out the kit's extra DRC rules, as for every block of over 10,000 cells, and run no density rules.
Release 1.2 ran the extra rules once on its layouts (``runs/extra_drc.rst``).

Release 1.4
-----------

Release 1.4 adds the 150 MHz speed grade: the function of metal revision 1.2, synthesized and laid out at 6.666 ns
on base layers of its own, with the base's outline, pins, keep-out, macro places and TopMetal1 grid, so that it takes
the base's place in the chip (``runs/grade_150mhz.rst``). The four layouts of release 1.3 were rebuilt byte for byte,
although the pin script changed, and all five layouts are signed off.

Release 1.4 is commit 8971282, which completes the documents on top of commit ff1067b and changes nothing that
the build reads. We decided it by these runs:

- signoff-19: the clean ``make signoff`` of ff1067b rebuilt all five layouts to GDS and ended in ``SIGNOFF PASS`` for
  each, with every own check and all five sets of views passing. Its DEFs of the four released layouts equal those
  of release 1.3, and the grade's equals that of run grade-4.
- release-9: on the grade's layout of that run, from a checkout of 8971282, ``signoff run
  signoff/mbaff_context_150mhz.toml --release`` ended in ``SIGNOFF PASS mbaff_context_150mhz: 31 passed``, with
  nothing open.

Release 1.3
-----------

Release 1.3 makes metal revision 1.2 of both speed grades from their routed layouts by a change in the metal layers
alone. 43 spare cells add a ``STATUS.descriptor_error`` flag, and ``REVISION`` reads 0x12. The 1.1 layouts were
rebuilt unchanged, and all four layouts are signed off.

Release 1.3 is commit 6da621b, which completes the documents on top of commit f6b562b and changes nothing that the
build reads. We decided it by these runs:

- signoff-18: the clean ``make signoff`` of f6b562b rebuilt both 1.1 layouts to GDS, made both 1.2 layouts from them
  and ended in ``SIGNOFF PASS`` for all four configurations, with every own check and all four sets of views passing.
  It gave every figure of the README's table and built all four layouts and all views.
- release-7: on the layouts of that run, from a checkout of 6da621b, ``signoff run
  signoff/mbaff_context_rev12.toml --release`` ended in ``SIGNOFF PASS mbaff_context_rev12: 31 passed``.
- release-8: ``signoff run signoff/mbaff_context_premium_rev12.toml --release`` ended in ``SIGNOFF PASS
  mbaff_context_premium_rev12: 31 passed``.

Nothing was open in either release run. The release runs of release 1.2 (release-5 and release-6) passed on the 1.1
layouts, which signoff-18 rebuilt byte for byte, so the 1.1 figures equal those of release 1.2 (run signoff-17).

Release 1.2
-----------

Release 1.2 takes the spare flops and most registers off the running clock, which brings the workload power of the
base from 19.33 to 8.74 mW:

- spare flops behind spare clock gates
- clock gating in synthesis and in the RTL
- the tree trimmed under its skew limit

The kit's extra DRC rules were run once on its layouts. ``REVISION`` still reads 0x11, and both revisions were
rebuilt and signed off again. Release 1.2 is commit 9b37af7, decided by signoff-17 (the clean ``make signoff`` of
80922a8) and by its release runs release-5 and release-6.

Release 1.1
-----------

Release 1.1 adds the spare-cell clusters for fixes in metal alone, the ``REVISION`` register (reads 0x11), the timing
of ``scan_en`` at sign-off and routing room for the spares. Both revisions were rebuilt and signed off again. Release
1.1 is commit b8dbe85, decided by signoff-16 and by its release runs release-3 and release-4.

Release 1.0
-----------

Release 1.0 signs off both revisions and adds the hand-off views and the integration notes. It is commit bf1097e,
decided by signoff-13 and by its release runs release-1 and release-2.

Release numbers and the revision register
-----------------------------------------

The repository's release numbers and the ``REVISION`` register count different things. ``REVISION`` counts metal
revisions of the silicon. No masks were made from release 1.1, so release 1.2 still reads 0x11, and the first masks
will carry revision 1.1. Release 1.3 holds both metal revisions of both speed grades. The layouts in
``build/mbaff_context`` and ``build/mbaff_context_premium`` read 0x11 and ``STATUS[8]`` reads 0, and those in
``build/mbaff_context_rev12`` and ``build/mbaff_context_premium_rev12`` read 0x12 with ``STATUS[8]`` as
``descriptor_error`` ("Specification", section "Releases and the revision register").

RTL since the freeze
--------------------

The base revision at 7.8 ns and the premium revision at 7.5 ns are signed off in metal revisions 1.1 and 1.2, each
with ``SIGNOFF PASS`` from a clean checkout. ``rtl/`` and ``tb/`` hold metal revision 1.1 as released in 1.2 and are
left as they are. Metal revision 1.2 is a patch on them in ``eco/rev12``, with its review (R12 to R20), model, bench
and a metal-only change of each routed layout (``doc/eco.rst``, section "Metal revision 1.2").

The RTL was frozen at commit 016e30e and changed four times since:

- in 949dd06 for review case R8
- in bd22d63 for the ``REVISION`` register of review case R11
- in cf0b2d4 and 13f8e18 for the clock gates of the capture flops, the ports' locate stages and the write-back words,
  with the power report as their reason (``runs/power.rst``)

The outline, pins, keep-out and grid have been held since the freeze.

Closed at release 1.3
---------------------

- Specification, interface, review table (R1 to R11), reference model, RTL at ``PAIRS`` = 1 and the self-checking
  bench with twelve runs, coverage and mutants.
- Constraints by mode, with ``scan_en`` timed to every ``SCE`` pin in the shift mode (``runs/scan_enable.rst``),
  sign-off configurations, and the flow through synthesis, floorplan, power grid, scan, spare cells, placement,
  clock trees, routing, fill and GDS, with equivalence of the placed netlist to the RTL.
- Spare cells for fixes in metal alone, their mix, pitch, grid and clocking derived in ``doc/floorplan.rst``, kept
  through every step and counted apart, and the ``REVISION`` register on tie pairs that a metal change can swap
  (``runs/spares.rst``). A metal-only trial on a copy of the routed base opened one spare group and wired a spare
  flop into a path with no cell changed (``make spare-trial``).
- Workload power: the breakdown by group and unit (``flow/power_breakdown.py``), the spare flops behind spare clock
  gates, clock gating in synthesis and in the RTL where the breakdown showed registers that hold their value, and
  a guard that trims the tree back under its skew limit. The base drew 19.33 mW in release 1.1 and 8.74 mW now
  (``runs/power.rst``).
- Routing channels at both ends of the SRAM band and round the keep-out, a blockage under the band's overhang and
  routing adjustments derived from the routed base. Global routing ends without overflow on two seeds
  (``runs/routability.rst``).
- The flow's own wire and via values from the kit, so that every repair works on the figures that sign-off reads
  (``runs/correlation.rst``).
- The base revision at 7.8 ns and the premium revision at 7.5 ns by two scripted ECO rounds, the premium netlist
  proved equal to the RTL and its budget and frozen items held by ``make check-eco``.
- The kit's extra DRC rules, run once on each revision's release layout with nothing found
  (``runs/extra_drc.rst``).
- Metal revision 1.2 (release 1.3): ``STATUS.descriptor_error`` specified and reviewed, the patched model and bench
  with three directed tests and thirteen mutants of the new lines, the change mapped onto 43 spares of both routed
  layouts by script with no cell added, removed, moved or resized, both changed netlists proved equal to the
  patched RTL, both changed revisions signed off with their own checks and views (``runs/metal_change.rst``).
- Hand-off views of all four layouts (GDS, LEF abstract, Liberty at three corners, netlist, SPEF at three corners,
  SDC of both modes) by ``make views``, ``views-premium``, ``views-rev12`` and ``views-premium-rev12``, checked by
  ``checks/views_check.py``, and the integration notes (``doc/integration.rst``).
- The project's own checks (floorplan with spares, spare gates, test enables and revision pairs, the timer's view of a
  spare gate's enable, scan shift, four-state reset, clock skew and insertion delay, ECO budget, views), each seen to
  fail on planted faults.

Open at release 1.3
-------------------

- Hold slack at the fast corner is +0.069 ns, under the flow's repair margin of 0.1 ns, now at a scan data input of
  the window. Global routing estimates the clock nets with the signal nets' wire values (``runs/hold.rst``).
- The ECO rounds keep the base's margin only to 0.149 ns short, at an input of the entropy port whose budget is half
  the period and on which no resize helped, and miss their own aim of 78 ps more by 0.224 ns (``runs/eco.rst``).
- The tree's skew trim works on the router's estimate, which differs from the routed tree by some 0.1 ns on single
  leaves, so the count of its buffers swings with the placement. It added none on the base, 150 on a second seed,
  and 15 on an earlier base whose skew it brought from 0.343 to 0.298 ns (``doc/floorplan.rst``, "Clock tree").
- The running tree's leaves are ``sg13g2_buf_8`` and ``_16``. With the skew now at 0.195 ns, smaller leaves might
  save power again, but that was not tried (``runs/power.rst``).
- A third placement seed of release 1.1 left 1 track of global-route overflow on one gcell edge at the keep-out's
  south-west corner. The rule asks for the base and a second seed, which have none, and release 1.2 ran no third
  seed (``runs/routability.rst``).
- The density rules are not run. The top level must add fill and run them (``doc/integration.rst``). The kit's
  extra DRC rules were not run on the two changed layouts, whose base layers are those that passed them in
  release 1.2.
- Two mutants survive, within the bars. The inverted clock at one clock gate cannot show at the ports at
  ``PAIRS`` = 1, and a bench checker that sees it is barred by sign-off's design check (``runs/mutants.rst``). The
  clear of a freed window entry's ``filled`` bit is redundant. The ``intra`` term of the entropy reference context
  cannot be reached with legal traffic, so only the random runs test it. No sampled mutant fell in the new
  ``REVISION`` logic or in the enables of the new clock gates. Two fell in registers behind them (a capture flop and
  a locate-stage bit), and both were caught.
- 209 flops still run on the free clock, 141 of them holding in over 99% of cycles, in registers of three bits or
  fewer or under several load conditions, which a gate would not pay for (``runs/power.rst``).
- The flow's parasitics were compared with sign-off's in detail on two layouts of release 1.0 and at the slow and
  fast corners only.
- The worst setup path of metal revision 1.2 is the new descriptor compare, +0.383 ns at 7.8 ns and +0.234 ns at
  7.5 ns, against +1.685 and +1.536 ns in revision 1.1. Its input budget is half the period and its spare cells
  stand 100 um apart. A base-layer revision would place the compare beside the descriptor pins.
- The spare mapping reads the release 1.1 DEF and places each gate by distance alone, not by timing.
- Metal revision 1.2 opened its spare group from an existing tie-high of the layout, not from the open tie-high
  beside the gate, because sign-off counts a cell with every pin open as absent from the start layout
  (``doc/floorplan.rst``, "Spare cells").
- The detailed-route, violation-count and antenna block of ``flow/metal_change.tcl`` repeats that of
  ``flow/spare_trial.tcl``, as other flow scripts repeat one another, and was not made a shared procedure.
- The block is flat, so flat timing across a hierarchy does not apply: there is no lower level whose views could
  differ from its layout.

ECO rounds
----------

The premium revision comes from two scripted ECO rounds on the routed base (``doc/eco.rst``). Each figure is
sign-off's at 7.5 ns. Disturbed cells are those added or moved, out of the base's 39,955 instances (cells, spare
cells, antenna diodes and SRAMs, fill excluded).

=====  ===========  ==========  ==========  =====  =====  =======  ==============
Round  Setup WNS    Setup TNS   Hold WNS    Added  Moved  Resized  Disturbed
=====  ===========  ==========  ==========  =====  =====  =======  ==============
0      +1.478 ns    0           +0.069 ns   0      0      0        0
1      +1.536 ns    0           +0.068 ns   11     27     34       38 (0.10%)
2      +1.536 ns    0           +0.068 ns   18     33     40       51 (0.13%)
=====  ===========  ==========  ==========  =====  =====  =======  ==============

Round 0 is the base timed at 7.5 ns. The rounds cut the endpoints under their aim of +1.76 ns from 92 to 72, but
the worst path is then an input of the entropy port whose budget is half the period, and no resize on it helped, so
the target of the base's +1.685 ns is missed by 0.149 ns. Each round took back one added buffer whose pin the
router could not reach. The final premium netlist is proved equivalent to the RTL (``make eco-equivalence``,
``EQUIVALENT`` in run signoff-17).
