Results
=======

Every layout of the block is signed off: the base at 7.8 ns and the premium revision at 7.5 ns, each in metal
revisions 1.1, 1.2 and 1.3, the 150 MHz grade at 6.666 ns in revisions 1.2 and 1.3, and the 4K derivative at
6.666 ns in revisions 2.0 and 2.1. The four layouts of revisions 1.3 and 2.1 are the delivered ones. We keep here
every target against its result on each layout, the runs that the figures come from, and the full lists of what is
closed and what is open. The README gives the main figures in a short table.

Targets and results
-------------------

+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Target             | Limit       | base 1.1      | premium 1.1   | base 1.2      | premium 1.2   | 150 MHz grade  |
+====================+=============+===============+===============+===============+===============+================+
| Setup slack at     | the period  | +1.685 ns at  | +1.536 ns at  | +0.383 ns at  | +0.234 ns at  | +0.437 ns at   |
| slow 1.08 V 125 C  |             | 7.8 ns        | 7.5 ns, after | 7.8 ns, on    | 7.5 ns, on    | 6.666 ns,      |
| (sign-off)         |             |               | ECO round 2   | the new path  | the new path  | vector stage 3 |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Hold slack at slow | 0 ns        | +0.220,       | +0.220,       | +0.224,       | +0.224,       | +0.208, +0.058 |
| and at fast        |             | +0.069        | +0.068        | +0.069        | +0.068        |                |
| (sign-off, ns)     |             |               |               |               |               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Setup and hold     | 3% of the   | 0.234 ns and 0.05 ns (3% of 7.5 ns is 0.225 ns)               | 0.200 ns and   |
| uncertainty        | period, 50  |                                                               | 0.05 ns        |
|                    | ps          |                                                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Port budgets       | 50%, 40%,   | sign-off ``sdc`` and ``constrained`` pass                     | pass, 3.333,   |
|                    | AXI 50%     |                                                               | 2.666 and AXI  |
|                    |             |                                                               | 6.666 ns       |
|                    |             |                                                               | outside        |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Starting           | 52%         | 52.02% without spares, 54.16% with them                       | 51.99%, 54.13% |
| utilization, core  |             |                                                               | with spares    |
| less keep-out      |             |                                                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Static IR drop per | 3%          | 0.04%                                                         | 0.06%          |
| rail               |             |                                                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Workload power     | 16.34 mW,   | 8.74 mW       | 9.09 mW       | 9.07 mW       | 9.43 mW       | 10.38 mW at    |
|                    | release     |               |               |               |               | 150 MHz        |
|                    | 1.0's (aim) |               |               |               |               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Spare cells'       | 0.3 mW      | 0.180 mW (run | not recorded  | 0.502 mW, one | not recorded  | 0.141 mW       |
| power, with the    | (aim)       | power-10)     |               | group opened  |               |                |
| tree buffers that  |             |               |               |               |               |                |
| feed them alone    |             |               |               |               |               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Clock skew of      | 0.300 ns    | 0.195, 0.103  | as base 1.1   | 0.196, 0.103                  | 0.274, 0.127   |
| ``clk`` at slow    |             |               |               |                               |                |
| and at fast (own   |             |               |               |                               |                |
| check, ns)         |             |               |               |                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Clock skew of      | reported    | 0.191 ns      | 0.191 ns      | 0.191 ns      | 0.191 ns      | 0.270 ns       |
| ``clk``, sign-off  |             |               |               |               |               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Global route       | none        | none, and     | as base 1.1                                   | none, and none |
| overflow           |             | none with a   |                                               | with a second  |
|                    |             | second seed   |                                               | seed           |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Placed setup       | reported    | +0.935 ns at  | +0.635 ns at  | as base 1.1   | as premium    | -0.189 ns at   |
| slack, ideal       |             | 7.8 ns (run   | 7.5 ns (run   |               | 1.1           | 6.666 ns, SRAM |
| clocks             |             | power-10)     | power-10)     |               |               | reads only     |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| ``scan_en`` to     | 50% of 20   | +3.885 ns     | as base 1.1   | +3.881 ns     | not recorded  | +4.106 ns      |
| every ``SCE`` pin, | ns          | setup at      |               | setup at slow |               | setup, +0.312  |
| shift mode         |             | slow, +0.330  |               |               |               | ns hold        |
|                    |             | ns hold at    |               |               |               |                |
|                    |             | fast          |               |               |               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Cells as placed    | about       | 33,500, of which 2,650 tie cells and 907 scan-enable buffers; | 33,532; 35,913 |
|                    | 31,000      | 35,852 after routing in base 1.1                              | after routing  |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Spare cells, apart | metal-only  | 4,072 in 192 clusters on a 100 um grid, 20 spare clock gates  | as the base    |
| from the cells as  | fixes       | among them                                                    |                |
| placed             |             |                                                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Die area (goal)    | 3,040,000   | 3,031,160 um2, 2,009.76 x 1,508.22 um                         | as the base    |
|                    | um2         |                                                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Keep-out, 6% of    | empty of    | 426 x 427 um, no cell and no Metal1 to Metal4 shape           | as the base    |
| the outline        | cells,      | (floorplan check)                                             |                |
|                    | Metal1 to   |                                                               |                |
|                    | Metal4      |                                                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Scan               | 16 chains   | 16 chains of 138 to 517       | 16 chains of 138 to 519       | 16 chains of   |
|                    |             | flops, AXI apart, every chain | flops, every chain shifts     | 138 to 517     |
|                    |             | shifts (scan check)           |                               | flops, every   |
|                    |             |                               |                               | chain shifts   |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Coverage, lines    | 90%         | 98.7% and 97.5%                                               | 98.7% and      |
| and branches       |             |                                                               | 97.5%          |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Mutants caught     | 85%, 70%    | 93% (28 of 30), 100% (20 of 20)                               | 93%, 100%      |
|                    | control     |                                                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| DRC and LVS        | clean       | clean, the kit's extra rules  | clean, the kit's extra rules  | clean, extra   |
|                    |             | included                      | not run                       | rules not run  |
|                    |             | (``runs/extra_drc.rst``)      |                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Largest retire     | 256 cycles  | 108 cycles (``PAIRS`` = 1, bench workload)                    | 108 cycles     |
| interval, no       |             |                                                               |                |
| stalls             |             |                                                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Request to         | 3 cycles    | 3 cycles, checked on every response                           | 3 cycles       |
| response           |             |                                                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| ECO rounds, cells  | 3%, 20 um   | n/a           | 18 added, 33  | n/a           | as premium    | none needed    |
| added or moved     |             |               | moved         |               | 1.1           |                |
|                    |             |               | (0.13%),      |               |               |                |
|                    |             |               | 14.28 um at   |               |               |                |
|                    |             |               | most, 40      |               |               |                |
|                    |             |               | resized       |               |               |                |
|                    |             |               | (check-eco)   |               |               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Metal change,      | 0 each      | n/a                           | 0, 0, 0, 0 in both; 106 nets  | n/a            |
| cells added,       | (goals)     |                               | rerouted (sign-off's frozen   |                |
| removed, moved,    |             |                               | figures)                      |                |
| resized            |             |                               |                               |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Held to the base   | unchanged   | n/a                           | base layers, ports, pins,     | ports, pins,   |
| 1.1 layout         |             |                               | outline, clock tree,          | pin order,     |
| (sign-off          |             |                               | TopMetal1, in both            | outline,       |
| ``frozen``)        |             |                               |                               | TopMetal1      |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+
| Metal change,      | spares      | n/a                           | 43 gates and flops, 1 group   | n/a            |
| spares used        | alone       |                               | opened, 2 tie pairs swapped   |                |
|                    |             |                               | (``runs/metal_change.rst``)   |                |
+--------------------+-------------+---------------+---------------+---------------+---------------+----------------+

Setup is sign-off's, with maximum RC and 5% OCV. A figure across several columns holds for each of those layouts.
"As base 1.1" or "as premium 1.1" marks a figure of that layout which the layout keeps, and n/a a step that the layout
did not go through. Cells as placed are every standard cell but fill, decap, tap and antenna cells and the spare
cells. The flow's routed timing reads setup within 9 ps of sign-off and hold within 19 ps ("Floorplan and
placement", section "Results").

Sign-off reports the skew of ``clk`` as a figure and holds only the registers on port paths to a bar. The 0.300 ns
limit is that of our own clock check, which reads every flop of the clock and gives a little more than sign-off on
the same layout (0.195 against 0.191 ns on base 1.1).

4K derivative
-------------

The derivative has an outline of its own, so its figures stand apart from the table above. Its limits are the 150 MHz
grade's, without a die-area goal.

=====================================  =====================  ==================================================
Target                                 Limit                  4K derivative (signoff-21, run 4k-3)
=====================================  =====================  ==================================================
Setup slack at slow, 6.666 ns          0 ns                   +0.230 ns, ``u_mv0`` read
Hold slack at slow and fast            0 ns                   +0.278 ns, +0.060 ns
Setup, shift mode, ``scan_en``         0 ns                   +4.856 ns
Uncertainty, setup and hold            3%, 50 ps              0.200 ns and 0.05 ns
Port budgets                           50%, 40%, AXI 50%      ``sdc`` and ``constrained`` pass
Starting utilization                   52.0 +/- 0.5%          52.49%, 54.54% with spares (own floorplan check)
Outline                                4:3, derived at 52%    2,280.48 x 1,712.34 um, 3.905 mm2
Static IR drop                         3% per rail            0.073% (0.88 mV)
Workload power at 6.666 ns             none                   10.89 mW, 5.02 mW of it in the clock network
Clock skew, own check, ``clk``         0.300 ns               0.229 ns slow, 0.121 ns fast
Clock skew and port skew, sign-off     reported, 0.5 ns       0.230 ns, 0.133 ns
Macro clocks ahead of the mean         1.2 ns (aim)           0.99 to 1.27 ns at slow
Cells                                  62,000 (ceiling)       26,495 at synthesis, 35,183 placed, 5,050 spares
Global-route overflow, seeds 1 and 2   0 tracks               0, 0
DRC and LVS                            clean                  clean, 590 rules; 862 with the extra rules
Coverage, lines and branches           90%                    98.72%, 97.52%
Mutants, all and control               85%, 70%               93.3% (28 of 30), 100% (20 of 20)
Retire interval, workload              256 cycles             108 cycles
Equivalence                            proved                 EQUIVALENT (``make derivative-equivalence``)
Sign-off verdict                       SIGNOFF PASS           SIGNOFF PASS, 29 passed; ``--release`` 30 passed
=====================================  =====================  ==================================================

Metal revisions 1.3 and 2.1
---------------------------

The four delivered layouts differ from the layouts that they were made from in the metal layers alone, so their
outline, utilization, cell counts and routing overflow are those of the layouts above and of the derivative's.

======================  ========  ==============  ==============  ==============  ==============
Target                  Limit     Base 1.3        Premium 1.3     150 MHz 1.3     4K 2.1
======================  ========  ==============  ==============  ==============  ==============
Setup slack, slow       0 ns      +0.380 ns       +0.232 ns       +0.389 ns       +0.230 ns
Hold slack, slow, fast  0 ns      +0.224, +0.069  +0.224, +0.069  +0.208, +0.058  +0.278, +0.060
Clock skew, sign-off    reported  0.191 ns        0.192 ns        0.270 ns        0.229 ns
Clock pins, lag, lead   derived   0.15, 0.37 ns   0.15, 0.37 ns   0.16, 0.30 ns   0.07, 0.35 ns
Workload power          16.34 mW  9.33 mW         9.70 mW         10.72 mW        11.26 mW
Static IR drop          3%        0.043%          0.045%          0.064%          0.073%
Lines, branches         bars      98.74, 97.56%   98.74, 97.56%   98.74, 97.56%   98.74, 97.56%
Mutants caught          bars      28 of 30        28 of 30        28 of 30        28 of 30
Equivalence             proved    EQUIVALENT      EQUIVALENT      EQUIVALENT      EQUIVALENT
``REVISION``                      0x13            0x13            0x13            0x21
Sign-off run            PASS      signoff-22      signoff-23      signoff-24      signoff-25
Release run             PASS      release-11      release-12      release-13      release-14
======================  ========  ==============  ==============  ==============  ==============

Where the figures come from
---------------------------

The figures of metal revisions 1.3 and 2.1 come from whole runs of their configurations with ``--record`` in the
build folders of commit 59c3f70 (signoff-22 to signoff-25), each followed by a release run (release-11 to release-14),
and their clock pin budgets from ``make crossing-paths`` on those runs (``runs/mend.rst``, ``runs/crossings.rst``).

The 150 MHz grade's figures come from commit ff1067b, whose ``make signoff`` on a clean checkout rebuilt all five
layouts and ended in ``SIGNOFF PASS`` for each (run signoff-19, ``runs/release.rst``). Its placed, tree and
power-breakdown figures are from run grade-4 (``runs/grade_150mhz.rst``), which the clean run rebuilt byte for byte.

The figures of the other four come from commit f6b562b, release 1.3, whose ``make signoff`` on a clean checkout
rebuilt both 1.1 layouts to GDS, made both 1.2 layouts from them and ended in ``SIGNOFF PASS`` for all four with
every own check and set of views passing (run signoff-18, ``runs/release.rst``). The 1.1 figures equal those of
release 1.2 (run signoff-17). Placement, routing and power-breakdown figures of 1.1 are from run power-10
(``runs/runs.csv``, ``runs/power.rst``), and those of the metal change from ``runs/metal_change.rst``.

Closed
------

- Specification, interface, review (R1 to R20), reference model, RTL and the self-checking bench with coverage and
  mutants, and metal revision 1.2 as a reviewed patch with its own tests.
- The flow from synthesis to GDS with scan, spare cells, the revision register and equivalence of every netlist.
- The base at 7.8 ns and the premium revision at 7.5 ns by ECO rounds, each in metal revisions 1.1 and 1.2.
- The 150 MHz grade at 6.666 ns, on the base's outline, pins and grid (release 1.4, ``runs/grade_150mhz.rst``).
- The 4K derivative at 6.666 ns, with 512-word line stores on its own outline, signed off by its own whole run
  (signoff-21, ``runs/derivative_4k.rst``), with its own checks and equivalence.
- The kit's extra DRC rules on base 1.2, premium 1.2, the grade and the derivative, and on the four layouts of
  metal revisions 1.3 and 2.1: no marker outside the SRAM black boxes (``runs/extra_drc.rst``).
- A clean clone rebuilt all ten layouts byte for byte (run rebuild-8, ``runs/release.rst``).
- ``make signoff`` on a clean checkout of commit aa2c5d4 rebuilt all ten layouts byte for byte and signed each one
  off with ``SIGNOFF PASS``, every own check, views check, ``scan_en`` report and crossing report passing (run
  signoff-26, ``runs/release.rst``).
- Metal revisions 1.3 and 2.1 of the four delivered layouts: the Table 6-4 row of neighbor D beside a field pair
  and the row marks of a malformed descriptor, mended in metal with spare cells, each changed netlist proved equal
  to its mended copy, and each layout signed off and released by its own runs (``runs/mend.rst``).
- The clock pin budget of each delivered layout, from its own crossing paths (``runs/crossings.rst``).
- Hand-off views of all ten layouts and the integration notes.
- The project's own checks (floorplan, spare gate, scan, reset, clocks, ECO budget, views), each seen to fail on
  planted faults.

"Releases" (``runs/releases.rst``) lists in more detail what was closed at release 1.3.

Open
----

- Hold slack at the fast corner is +0.069 ns, under the flow's repair margin of 0.1 ns (``runs/hold.rst``).
- The ECO rounds miss the base's margin by 0.149 ns and their own aim by 0.224 ns (``runs/eco.rst``).
- The skew trim works on the router's estimate, so its buffer count swings (``doc/floorplan.rst``, "Clock tree").
- Smaller clock-tree leaves might save power at the present skew, but were not tried (``runs/power.rst``).
- A third placement seed of release 1.1 left 1 track of global-route overflow (``runs/routability.rst``).
- The density rules are not run (``doc/integration.rst``).
- Two mutants survive, within the bars (``runs/mutants.rst``).
- 209 flops still run on the free clock, where a gate would not pay for itself (``runs/power.rst``).
- The flow's parasitics were compared with sign-off's in detail on two release 1.0 layouts, at slow and fast only.
- The worst setup path of metal revision 1.2 is the new descriptor compare (``runs/metal_change.rst``).
- The spare mapping places each gate by distance alone, not by timing (``runs/metal_change.rst``).
- Metal revision 1.2 opened its spare group from an existing tie-high (``doc/floorplan.rst``, "Spare cells").
- The detailed-route block of ``flow/metal_change.tcl`` repeats that of ``flow/spare_trial.tcl``.
- The block is flat, so flat timing across a hierarchy does not apply.
- The 150 MHz grade's fast hold is +0.058 ns at an SRAM data input, under the repair margin
  (``runs/grade_150mhz.rst``).
- The grade's worst path has two long gather wires on small drivers. No ECO round sized them up, since none was
  needed.
- The grade's skew trim margin (0.36 ns) rests on one layout's estimate against its routing
  (``runs/grade_150mhz.rst``).
- Nothing in the block tells the grade from the base of the same metal revision, so the chip's own ID must
  (``doc/integration.rst``).
- CI does not lay out the grade, which needs the base's routed pins. It checks the grade's configuration and lock.
- The derivative's fast hold is +0.060 ns, under the repair margin (``runs/derivative_4k.rst``).
- At ``PAIRS`` = 1 the derivative meets 4K30 at 150 MHz with 15 cycles (5%) to spare on the worst pair when every
  unit takes its 64 cycles a macroblock (bench ``paced``, 272 cycles against 287; review R21).
- With the derivative's repair margins placement adds about 9.9% to the cell area, not the 7.5% of the derivation,
  so utilization reads 52.49% (review R23).
- The derivative's north-row macros take their clock from taps up to 1,500 um away, found among 24 timed trials,
  so their lead depends on the tree that each placement gives (0.99 to 1.27 ns in run 4k-3).
- CI does not lay out the derivative. It checks its configuration, lock, design and bench, and its long run.
- The mutant ``last_column_equal`` of the mended row end survives: with rows started by the previous descriptor it
  changes only neighbor records that the interface leaves unspecified (``runs/mend.rst``). The derivative's 8-bit
  compare is covered by equivalence alone.
- The tests of a descriptor out of place check that every pair retires, and compare no response after the break.
- CI does not lay out the four mended layouts. It checks their configurations and the mended copies' design and bench.
- The budgets for the clock pins were not measured on the layouts that the mended ones replace.
- The derivative lets ``axi_aclk`` reach its pin only 0.07 ns after ``clk``, because its AXI tree arrives 0.109 ns
  after its core registers' mean at fast (``runs/crossings.rst``). The other layouts allow 0.15 to 0.16 ns.
- Release 1.5 is not made: the clean ``make signoff`` of commit aa2c5d4 signed off all ten configurations (run
  signoff-26, ``runs/release.rst``), but no release run has yet run on its layouts.

"Releases" (``runs/releases.rst``) gives the open items of release 1.3 with their causes.
