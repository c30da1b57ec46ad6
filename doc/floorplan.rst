Floorplan and placement
=======================

``mbaff_context`` is hardened as one flat block in IHP SG13G2. It holds eight single-port SRAMs around its edges, a
keep-out for the chip's process and voltage monitor in the middle of the logic, and about 45,000 placed cells. The
scripts in ``flow/`` compute every position from the synthesized netlist and the core box, so the floorplan follows
the RTL as it changes. The figures below are from the run of the current RTL and settings.

.. image:: images/placement.png
   :width: 600

The picture is written by ``make picture`` from the placed DEF.

Outline
-------

We size the core from the synthesized netlist, not from a guess of the cell count:

- The flow sums the area of the synthesized cells, counting every flop at the size of its scan twin
  (``sg13g2_sdfrbpq_1``, 63.5 um2 against 49.0 um2), because the flops are swapped right after the floorplan.
- It adds 7.5% for what placement brings in. That share was measured on the first full run and covers port buffers,
  tie cells, the scan-enable tree and the buffers and resizing of repair.
- Utilization counts cells and macros over the core less the keep-out, at 52%. The keep-out is 6% of the outline,
  so it enters the equation for the height H (width 4H/3, inset 25 um) as a term in H squared.

======================================  ====================
Quantity                                Value
======================================  ====================
Synthesized cells                       36,682 (10,380 flops)
Cell area with scan twins               0.916 mm2
Cell area with placement share          0.985 mm2
Macro area                              0.658 mm2
Outline                                 2179.68 x 1636.74 um
Core                                    2128.80 x 1583.82 um
Core inset (x, y)                       25.44 um, 26.46 um
Keep-out                                462.72 x 461.16 um
======================================  ====================

The inset is rounded up from 25 um to the site grid (0.48 um) and the row height (3.78 um), so that the rows start on
the die's own grid and the die keeps its corner at the origin. The outline is larger than the plan's first
2,020 x 1,515 um because the synthesized cell area is 0.76 mm2 before scan, where the plan assumed 0.75 mm2 with scan.

Keep-out
--------

The keep-out is a square of 6% of the outline, centered at two thirds of the width and half the height, snapped to
sites and rows. It has a hard placement blockage and routing obstructions on Metal1 to Metal4 and on Via1 to Via4.
Metal5 signals and the Metal5 and TopMetal1 straps pass over it.

The rows that cross the keep-out are split at its edges. The rows that only touch it are split too, because their
rail on the edge would reach 0.22 um into the obstruction, where the grid generator trims it and leaves the cells of
that row unpowered. No followpin enters the keep-out.

Macros
------

The macros are found by instance name (``u_mv0`` and so on) and by master, wherever the wrappers put them. Each
position is computed from the core box and the macro size, on the 5 nm grid, and the script stops if a macro leaves
the core or overlaps another macro or the keep-out.

==============  ========  ======  ==========================  ==============================================
Instance        Macro     Orient  Lower left (um)             Place
==============  ========  ======  ==========================  ==============================================
``u_flags16``   256x16    R0      25.44, 1491.50              north row, west corner, pins south
``u_mv0``       256x64    R0      282.24, 1491.50             north row, pins south
``u_mv1``       256x64    R0      1086.72, 1491.50            north row, pins south
``u_mv2``       256x64    MX      25.44, 26.46                south row, west corner, pins north
``u_mv3``       256x64    MX      1369.76, 26.46              south row, east corner, pins north
``u_mvd48``     256x48    R0      25.44, 225.24               west band, pins south into the capture pocket
``u_mvd64``     256x64    MX      25.44, 344.02               west band, pins north toward the entropy logic
``u_intra64``   256x64    R270    2035.46, 426.13             east edge, centered, pins west
==============  ========  ======  ==========================  ==============================================

- The north row is packed from the west corner with 20 um between macros. Its east end stays open (283 um), so the
  east pins and the vector logic can use the corner above ``u_intra64``.
- The south row leaves a window of 560 um between ``u_mv2`` and ``u_mv3`` for the south pins.
- ``u_mvd48`` and ``u_mvd64`` stand back to back just above ``u_mv2``. The 80 um pocket between ``u_mv2`` and
  ``u_mvd48`` opens to the east, and the band ends at y = 462.8 um, below the keep-out.
- ``u_intra64`` is turned a quarter so that its pin edge faces the logic.

Every macro has a 10 um halo in which the rows are cut.

Capture flops
-------------

The flop behind each SRAM data output is held to a strip 30 um deep along the macro's pin edge, outside the halo.
After global placement each of these flops is moved to the point of its strip in front of its own pin, and detailed
placement spreads them along the strip. During global placement the read nets are kept from the placer's buffering,
because a buffer inserted there stays where the flop used to be. In the current run the farthest capture flop is
97 um from its pin (``u_intra64``) and the mean is 26 to 40 um per macro.

Pins
----

===========================================  =====  ==================================  ==============
Ports                                        Edge   Span (um)                           Layers
===========================================  =====  ==================================  ==============
``pair_``, ``entropy_`` (312)                west   472.8 to 1481.5                     Metal3, Metal5
``intra_``, ``vector_`` (364)                east   155.2 to 416.1, 1220.6 to 1611.7    Metal3, Metal5
``s_axi_``, clocks, resets, ``scan_`` (149)  south  819.9 to 1359.8                     Metal2, Metal4
===========================================  =====  ==================================  ==============

The spans are computed from the macros. The west span runs from the top of the west band to the bottom of the north
row, and the east span leaves out ``u_intra64`` and ``u_mv3`` with their halos and the 25 um at the die's corner.
Within its span the pin placer puts each pin near its logic.

Power grid
----------

===========  ==========================================  ==========  =================
Layer        Use                                         Width (um)  Pitch (um)
===========  ==========================================  ==========  =================
Metal1       followpins on every row                     0.44        3.78
Metal5       core straps, in the middle of a row         1.4         98.28
TopMetal1    straps, the block's VDD and VSS pins        3.2         90
Metal5       SRAM straps across the upright Metal4 pins  3.0         20
Metal5       turned SRAM, one strap over each Metal4     2.81        as the pins
             supply pin
===========  ==========================================  ==========  =================

The rails are joined to TopMetal1 by via stacks, and the Metal5 straps to TopMetal1 where they cross. TopMetal2 is
left to the top level. Every SRAM pin (``VDD!``, ``VDDARRAY!``, ``VSS!``) must have vias of its own to the grid, and
the power stage stops if one has none. ``VDD!`` and ``VDDARRAY!`` share the net ``VDD``, so a check of the net alone
would pass with one of them floating.

A core Metal5 strap is at most 1.4 um wide and lies in the middle of a row. A wider strap, or one over a rail, leaves
no room for the rail's via stack beside it, and the grid generator then finds the nearby rails unconnected.

The widths and pitches are derived from the static drop limit of 3% per rail (36 mV at 1.20 V). The power is an
estimate. We timed the placed design at the typical corner with 10% input and internal activity at 128 MHz and got
84 mW, of which 26 mW are the SRAMs. There is no clock tree yet, so we budget 120 mW (90 mW of cells, 30 mW of SRAMs).
That gives 75 mA per rail for the cells, over 2.5 mm2, and we take twice the mean density (60 mA/mm2) where the
gathers sit.

- Rail: a VDD rail carries the current of one row height on each side, 0.45 uA/um at that density. At 0.307 ohm/um
  (0.135 ohm/sq, 0.44 um) and a feed every 90 um the drop in the middle is 0.14 mV.
- Via stack: each stack feeds 90 um of rail, 40 uA, through about 11 ohm (four levels of 8 cuts at 20 ohm and 3
  TopVia1 cuts at 4 ohm), 0.45 mV.
- TopMetal1: sign-off feeds the straps along their whole length, where the drop is negligible. For the top level we
  take the worse case of a strap fed only at its north and south ends. It carries a band 90 um wide, 2.7 uA/um at the
  mean density, at 6.6 mohm/um (0.021 ohm/sq, 3.2 um) over 1,584 um, so 5.6 mV in the middle, or 11 mV at twice the
  mean density.
- SRAM straps cross each macro every 20 um and meet TopMetal1 every 90 um. At 3.1 mA per macro the drop along them
  is below 0.1 mV.

The worst case is therefore about 12 mV, a third of the limit, and the rest is left to the top level, whose drop adds
to the block's. The TopMetal1 pitch is also set so that the top's straps find a VDD and a VSS pin in every 90 um. The
drop is measured only at sign-off.

Scan
----

After the power grid every flop is replaced by its scan twin under its own name. The scan pins stay open until global
placement is done, so that the test logic does not pull on placement. Then the flops are split by clock with the
timer, ordered along a Hilbert curve over the die and cut into chains. The AXI domain gets chains in proportion to its
flops, and at least one, so no chain mixes ``clk`` and ``axi_aclk``. In the current run there are 15 chains of up to
683 flops on ``clk`` and one of 138 flops on ``axi_aclk``. Chains take the scan ports from west to east in the order
of their patches, and each starts at the end nearer its ``scan_in`` pin. The tie cell on each ``scan_out`` is removed.

``scan_en`` gets its own buffer tree. Repair would fan the net out as a chain of slew buffers across the die (40
levels in one run), so the loads are split by place, level by level, into as few groups as a fanout of 8 allows,
with a buffer at the center of each group.

Placement
---------

Global placement is timing-driven at a target density of 0.60 with virtual clock trees. Detailed placement follows
port buffering, design repair and a setup repair, so that the placed timing is not dominated by small drivers on long
wires. Signals are routed on Metal2 to Metal5.

Results
-------

Timing is at the slow corner (``slow_1p08V_125C``, SRAM slow Liberty) with ideal clocks, wires estimated from the
placement, 5% derates and the uncertainty of the constraints. The flow reads the constraints with ``scan_en`` free, so
the first figures include the paths of the enable into every scan flop. Sign-off holds it at 0 in the functional mode,
and the second figures do the same.

==================================  ==========  ==========
Figure                              7.8 ns      7.5 ns
==================================  ==========  ==========
Worst slack                         -0.018 ns   -0.168 ns
Total negative slack                -0.163 ns   -9.868 ns
Worst slack, ``scan_en`` at 0       +0.315 ns   +0.015 ns
Total negative, ``scan_en`` at 0    0           0
==================================  ==========  ==========

The paths that miss run from ``scan_en`` (input delay 50% of the period) to the scan enables of the capture flops in
the far strips. The worst functional path runs from the scheduler to the address of ``u_mv2`` in the south-west
corner, followed by the vector gather into its response buffer.

========================================  =========
Placed design                             Value
========================================  =========
Cells (without fill, tap, antenna)        46,903
Of which tie cells                        2,934
Scan flops                                10,380
Clock gates                               126
Scan-enable tree buffers                  909
Utilization over the core less keep-out   52.1%
Utilization over the whole core           48.8%
========================================  =========

=======================  ==========
Stage                    Time (s)
=======================  ==========
Synthesis                18
Floorplan                11
Power grid               11
Scan flop swap           11
Global placement         26
Scan stitching           12
Detailed placement       24
Equivalence              29
Placed timing, two runs  13
=======================  ==========

All stages run on 8 threads and repeat exactly from a clean build.

Not checked here
----------------

- Global routing has not been run, so congestion at the capture pocket and around the keep-out is not measured.
- Hold and the clock tree come with the next stage. Before the tree, hold reads -0.38 ns at SRAM data inputs, whose
  hold time is about 0.95 ns at the slow corner.
- The static drop is computed above from an estimated power, and is measured only by sign-off.
- The 7.5% placement share was measured on one RTL. When the cell mix changes much, the check of utilization
  (52.0 +/- 0.5%) shows it, and ``PLACEMENT_GROWTH`` is measured again.
