Floorplan and placement
=======================

``mbaff_context`` is hardened as one flat block in IHP SG13G2. It holds eight single-port SRAMs around its edges, a
keep-out for the chip's process and voltage monitor in the middle of the logic, and about 34,000 cells as placed. The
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
Synthesized cells                       26,577 (7,837 flops)
Cell area with scan twins               0.680 mm2
Cell area with placement share          0.731 mm2
Macro area                              0.658 mm2
Outline                                 2009.76 x 1508.22 um
Core                                    1958.88 x 1455.30 um
Core inset (x, y)                       25.44 um, 26.46 um
Keep-out                                426.24 x 427.14 um
======================================  ====================

The inset is rounded up from 25 um to the site grid (0.48 um) and the row height (3.78 um), so that the rows start on
the die's own grid and the die keeps its corner at the origin. The outline is within 11 um of the plan's first
2,020 x 1,515 um, at ``PAIRS`` = 1 (see ``runs/trial_netlist.rst``).

The table is the derivation at the RTL freeze, and the outline has been held since. The floorplan settings give the
frozen core as 385 rows of 4,081 sites, and the script only prints what the current netlist would derive. After the
reference-context change (26,652 cells) that is 386 rows of 4,084 sites, and utilization over the core less the
keep-out reads 52.00% on the frozen core without the spare cells (run rebuild-6).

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
``u_flags16``   256x16    R0      25.44, 1362.98              north row, west corner, pins south
``u_mv0``       256x64    R0      282.24, 1362.98             north row, pins south
``u_mv1``       256x64    R0      1086.72, 1362.98            north row, pins south
``u_mv2``       256x64    MX      25.44, 26.46                south row, west corner, pins north
``u_mv3``       256x64    MX      1199.84, 26.46              south row, east corner, pins north
``u_mvd48``     256x48    R0      45.44, 225.24               west band, pins south into the capture pocket
``u_mvd64``     256x64    MX      45.44, 346.02               west band, pins north toward the entropy logic
``u_intra64``   256x64    R270    1865.54, 361.87             east edge, centered, pins west
==============  ========  ======  ==========================  ==============================================

- The north row is packed from the west corner with 20 um between macros. Its east end stays open (113 um), so the
  east pins and the vector logic can use the corner above ``u_intra64``.
- The south row leaves a window of 390 um between ``u_mv2`` and ``u_mv3`` for the south pins.
- ``u_mvd48`` and ``u_mvd64`` stand back to back just above ``u_mv2``, 2 um apart. Their Metal4 supply pins run to
  the shared edge, and where the two macros touched, a ``VDD!`` pin of one met a ``VSS!`` pin of the other (36
  shorts in the first routed run). The 80 um pocket between ``u_mv2`` and ``u_mvd48`` opens to the east, and the
  band ends below the keep-out.
- The band stands 20 um off the core's west edge (``BAND_OFFSET``), so that the pocket's nets that pass its west
  end have a channel there (see "Routing channels").
- ``u_intra64`` is turned a quarter so that its pin edge faces the logic.

Every macro has a 10 um halo in which the rows are cut.

Capture flops
-------------

The flop behind each SRAM data output is held to a strip 30 um deep along the macro's pin edge, outside the halo.
After global placement each of these flops is moved to the point of its strip in front of its own pin, and detailed
placement spreads them along the strip. During global placement the read nets are kept from the placer's buffering,
because a buffer inserted there stays where the flop used to be. In the current run the farthest capture flop is
97 um from its pin (``u_intra64``) and the mean is 26 to 40 um per macro.

Routing channels
----------------

The SRAMs block Metal1 to Metal4, and Metal5 runs only east-west, so no vertical track crosses a macro. Every net
between the capture pocket and the logic north of the band must go round one end of the band, and every vertical
net over the keep-out must go round one of its sides. We give each such place a channel that the placer keeps free
of cells. A channel is sized from the nets that must use it and the vertical tracks per micron that global routing
allows, 1.35 on Metal2 and 1.77 on Metal4 after the adjustments below, 3.1 in all.

=======================  =====================================  ===============  ===============  ===========
Channel                  Nets that must use it                  Needed (um)      Given (um)       Tracks
=======================  =====================================  ===============  ===============  ===========
West end of the band     88 pocket nets with logic to the west  28               45               142
East end of the band     156 pocket nets with logic to the      50               65               203
                         east
West side of keep-out    47 nets over the keep-out's west half  15               20               62
East side of keep-out    29 nets over the keep-out's east half  9                20               62
=======================  =====================================  ===============  ===============  ===========

- West end. The die margin is 25.44 um wide and holds no cells. The band stands 20 um off the core edge
  (``BAND_OFFSET``), inside its own halo, which makes 45 um.
- East end. A soft placement blockage 55 um wide (``BAND_EAST_CHANNEL``) stands beside the halo at the east end of
  ``u_mvd64``, from the halo of the south row to 55 um above the band. It was 45 um until the spare cells came.
  One of the TopMetal1 straps always falls inside it, and the strap's via stacks down to the rails close about nine
  of the 21 vertical tracks of each gcell that they cross.
- Overhang. A second soft blockage covers the area under ``u_mvd64`` east of ``u_mvd48``, from the bottom of
  ``u_mvd48`` to the halo of ``u_mvd64``. The placer had filled it with gather logic whose nets all ran north
  through the east channel, along the edge of the band.
- Keep-out. A soft placement blockage rings the keep-out, 20 um wide (``KEEPOUT_CHANNEL``). Horizontal nets need
  none, because Metal5 crosses the keep-out.

A soft blockage keeps the global placer out, while the buffers of later repairs may still be legalized there. The
counts are from the placement of run chan-1. A net counts for a band end if it has a pin in the pocket, or under
the band, and one north of the band, and for a side of the keep-out if it has pins south and north of it and its
box overlaps the keep-out, by the side of its pins' mean. The netlist of release 1.1 with its spare cells put 18%
more nets past the east end (counted by pin positions, 254 against 215 in the placement of release 1.0), which the
wider channel and the overhang blockage take (run record "Global route overflow", section "Release 1.1").

Pins
----

===========================================  =====  ==================================  ==============
Ports                                        Edge   Span (um)                           Layers
===========================================  =====  ==================================  ==============
``pair_``, ``entropy_`` (312)                west   474.8 to 1353.0                     Metal3, Metal5
``intra_``, ``vector_`` (364)                east   above and below ``u_intra64``        Metal3, Metal5
``s_axi_``, clocks, resets, ``scan_`` (149)  south  819.9 to 1189.8                     Metal2, Metal4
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
no room for the rail's via stack beside it, and the grid generator then finds the nearby rails unconnected. The
offset of 51.03 um from the core edge is 13.5 rows, so the strap's centre lies 1.89 um from the rails on either side.
An offset of 50.33 um put it 1.17 um above a rail, and the Metal5 pad of each TopMetal1 via stack on that rail came
within 0.18 um of the other net's strap, under the 0.21 um that the LEF asks (398 faults in the first routed run).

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

Global placement is timing-driven at a target density of 0.60 with virtual clock trees, and routability-driven: its
routability check is set to 0.4 (``PLACE_ROUTABILITY_CHECK``), so it looks at global routes once its density overflow
falls to half of that, 0.2, and swells the cells where they crowd. The capture strips hold the overflow near 0.17, so
the default of 0.3, which starts at 0.15, would never be reached. Detailed placement
follows port buffering, design repair and a setup repair, so that the placed timing is not dominated by small
drivers on long wires. Signals are routed on Metal2 to Metal5.

Spare cells
-----------

The block carries clusters of spare cells, so that a fix after the masks are made can be done in the metal layers
alone. A cluster holds 14 gates, 2 scan flops and 5 tie cells in two abutting rows, 39.36 um wide and 7.56 um high
(298 um2). The clusters stand on a square grid over the standard-cell area. They are placed FIRM on legal sites just
before global placement, so the placer works round them and no later step moves them. Every spare instance and
every spare net begins with ``spare_`` and names its grid point (``spare_r06_c14_nand2_0``, ``spare_r06_c14_tie0``,
``spare_r06_c14_low0``), so that scripts find them by name.

Mix
~~~

A late fix is most likely in the control logic, so we took the mix from it. The state registers of the pair
scheduler (234 flops), the control bits of the descriptor queue and the valid, select, status and count registers
of the three ports make 322 flops. Their fan-in cones in the placed netlist, traced back to the previous registers,
hold 1,395 cells. We scaled the counts of the cones to 13 gates, rounded by the largest remainder, and added one
2:1 multiplexer.

==============================  ==========  =======  ===========
Cell                            In cones    Share    Per cluster
==============================  ==========  =======  ===========
``sg13g2_inv_1``                251         18.0%    2
``sg13g2_o21ai_1``              164         11.8%    2
``sg13g2_nand2_1``              163         11.7%    2
``sg13g2_nor2_1``               115         8.2%     1
``sg13g2_a21oi_1``              86          6.2%     1
``sg13g2_buf_1`` and ``_2``     88          6.3%     1 (``sg13g2_buf_2``)
``sg13g2_a22oi_1``              78          5.6%     1
``sg13g2_nand3_1``              72          5.2%     1
``sg13g2_and2_1``               44          3.2%     1
``sg13g2_xnor2_1``, xor2        53          3.8%     1 (``sg13g2_xnor2_1``)
``sg13g2_mux2_1``               0           0%       1
25 other kinds                  281         20.1%    none
==============================  ==========  =======  ===========

- Synthesis maps every multiplexer to ``sg13g2_a22oi_1`` and inverters, and the netlist holds no ``sg13g2_mux2_1``.
  A late fix most often adds a select or an enable, and the kit has no flop with an enable, so each cluster also
  holds one ``sg13g2_mux2_1``, which does that in one cell and one tie input less than ``a22oi_1`` and an
  inverter.
- The spare buffer is ``sg13g2_buf_2`` rather than the cones' ``buf_1``, because it will most often drive a detour.
- The flops are ``sg13g2_sdfrbpq_1``, the only flop of the design after the scan swap. A flop without a reset is the
  same cell with ``RESET_B`` tied high.

Wiring
~~~~~~

- Every gate input is tied low by an ``sg13g2_tielo`` of its own cluster, at most 8 inputs to a tie cell (the
  fanout limit). The 32 gate inputs take four tie cells. Outputs are left open.
- The flops' ``D``, ``SCD``, ``SCE`` and ``RESET_B`` are tied low by a fifth tie cell, so a spare flop is held in
  reset. Its ``CLK`` comes from a spare clock gate (below).
- The gates, the tie cells and the tie nets are dont_touch. The flops and the spare clock gates are not, because the
  tree builder stops on a dont_touch sink when it moves its clock pin to a leaf net.

The spare flops join no scan chain, and scan stitching skips them. A change that uses one also breaks the scan
connection nearest to it and puts the flop into that chain: its ``SCD`` takes the ``Q`` of the chain flop ahead, the
flop behind takes its ``Q``, and its ``SCE`` moves from the tie cell to the nearest scan-enable buffer. The chain
grows by one, and the scan shift check reads the new length from the change's own chain list. Where no scan
connection or scan-enable buffer is within reach, the flop stays out of scan, and the change states the stuck-at
faults of its cone as lost coverage.

Clocking
~~~~~~~~

Until a fix uses them, the spare flops must stay clocked registers for sign-off and draw no clock power. In release
1.1 they sat on the running ``clk``, and their 384 clock pins drew 2.07 mW of the 19.33 mW workload power, with about
0.9 mW more in the leaf buffers that fed them. Each group of clusters now takes ``clk`` through a spare clock gate
``sg13g2_lgcp_1`` (``spare_rNN_cNN_gate``), which stands with a tie-high ``sg13g2_tiehi`` (``spare_rNN_cNN_high``)
on the row above or below the group's host cluster, the cluster nearest the group's centre.

- The gate's ``GATE`` is not tied. The timer takes an enable that a tie cell drives as a constant, carries the
  constant through the gate and leaves every flop behind it unclocked, as a four-flop netlist in the timer showed. The
  enable is instead the ``Q`` of the host cluster's ``flop_0`` (net ``spare_rNN_cNN_enable``), which is clocked by
  the gate itself and held at 0 by its tied reset. The timer cannot see that constant, so the flops stay clocked
  registers, while in silicon the gate never opens.
- The tie-high beside the gate has its output open. It is one source of the other value for the fix that opens the
  group (step 1 below).
- The tree builder builds a subtree behind each gate and balances it with the rest of ``clk``, so an opened group is
  clocked with the registers. The subtrees hold 82 buffers, which switch only behind an open gate.

Each gate costs clock power on the running tree whether its group is used or not, because the tree builder gives a
gate a branch of its own to reach the earlier tap that its subtree needs. Opening a group clocks all its flops, and
only a fix that uses the group pays that. We measured the standing cost with the breakdown of sign-off's workload
power (``flow/power_breakdown.py``), as the power of the spare instances and of the tree buffers that feed spares
alone:

============================  =======  ==================  ======================  ============
Clusters a gate               Gates    Standing power      Opening one group       Run
============================  =======  ==================  ======================  ============
4 (8 flops)                   64       0.348 mW            about 0.04 mW           power-4
8 (16 flops)                  40       0.382 mW            about 0.09 mW           power-5
16 (32 flops)                 20       0.188 mW            about 0.17 mW           power-6
============================  =======  ==================  ======================  ============

Opening a group is costed as its flops' clock pins at 5.3 uW each, the mean of the free-running flops, without its
subtree. Sixteen clusters a gate (``SPARE_GATE_CLUSTERS``) is the only setting under the aim of 0.3 mW. A group is
a block of 4 x 4 grid points with the dense-area clusters among them, split in x order where it holds more than
16 clusters, which gives 20 gates for the 192 clusters.

To bring a spare flop into service by metal alone:

1. Move the gate's ``GATE`` from the enable net to a tie-high. The host's ``flop_0`` is then an ordinary spare, and
   its ``Q`` is left open or used. The tie-high beside the gate serves, but sign-off's frozen check counts a cell
   whose every pin is open as absent from the start layout, so its first net reads as an added cell. Metal revision
   1.2 therefore took the nearest tie-high of the layout that already drives a net ("Premium revision", section
   "Metal revision 1.2").
2. Move the flop's ``RESET_B`` from its tie net to the tie-high, or to the reset that its function needs, and its
   ``D`` to the logic.
3. Put it into a scan chain as below.

``make spare-trial`` does steps 1 and 2 on a copy of the routed base, as a trial and not as a release. It opens the
full group nearest the core's centre, takes two flops of its host cluster out of reset, feeds one from the nearest
register on ``clk`` and the other from the first through the spare inverter, reroutes the touched nets, and checks
that no cell was added, removed, moved or resized. A partial sign-off of the trial layout gives its extraction, and
one timing session a corner reads the clock arrivals and paths. On the release 1.2 base (commit d3e51d5):

========================================  ==================  ==================
Figure                                    Slow                Fast
========================================  ==================  ==================
Registers of ``clk``, arrival             1.776 to 1.976 ns,  0.751 to 0.856 ns,
                                          median 1.889 ns     median 0.808 ns
Opened group's flops, arrival             1.900 ns            0.808 ns
Spare gate's clock pin, arrival           1.357 ns            0.574 ns
Gated clock slew at the gate              0.127 ns            0.059 ns
Setup slack into and out of the flops     +6.758, +6.824 ns   +7.249, +7.268 ns
Hold slack into and out of the flops      +0.484, +0.544 ns   +0.160, +0.191 ns
========================================  ==================  ==================

The gate and its subtree take 0.54 ns at the slow corner, and the tree builder has tapped the gate that much ahead,
so the opened flops arrive 0.011 ns after the median register and inside the spread of the other registers. Opening
the group changes no skew: sign-off reads a clock skew of 0.191 ns and a port skew of 0.102 ns both before and after,
since the flops were clocked registers already, and its setup and hold slack stay at +1.685 and +0.069 ns. A change
that puts a spare flop on a path with less hold margin than the trial's must still add hold buffers from the spares.

Pitch
~~~~~

The pitch is set by the size of change that a metal fix must take and by the delay that a spare may add to a path.

- Size. A metal fix must take up to 50 gates and 8 flops within a square of one pitch. The four clusters at the
  corners of any grid square hold 56 gates and 8 flops.
- Delay. A spare that joins a path adds its own delay and a detour from the path to its cluster and back. No point
  of a grid square is farther than one pitch P (Manhattan) from its nearest cluster. We take the Liberty delay at
  the slow corner with an input slew of 0.17 ns, a wire of 0.18 fF/um (0.16 fF/um on Metal2 to Metal4 at nominal,
  12% more at the slow corner) and 0.44 ohm/um, and one load pin of 3 fF. The driver of the path sees the first leg
  as extra load, and the spare drives the second.

=========  ============  ============  ============  ============
P (um)     ``inv_1``     ``nand2_1``   ``nor2_1``    ``o21ai_1``
=========  ============  ============  ============  ============
50         0.243 ns      0.287 ns      0.323 ns      0.380 ns
80         0.324 ns      0.378 ns      0.421 ns      0.486 ns
100        0.376 ns      0.438 ns      0.486 ns      0.556 ns
120        0.422 ns      0.491 ns      0.546 ns      0.620 ns
150        0.484 ns      0.566 ns      0.632 ns      0.715 ns
=========  ============  ============  ============  ============

We budget 0.5 ns for a two-input spare gate and its detour at the farthest point of a grid square. That is 37% of
the setup slack of the premium revision at 7.5 ns (+1.357 ns), and leaves the rest for the logic that the change
itself adds. ``nor2_1`` meets it at 100 um and misses it at 120 um, so the pitch is 100 um (``SPARE_PITCH``). At the
mean point of a square the detour is half as long, 0.29 to 0.32 ns for the two-input gates. A three-input gate at the
farthest point takes up to 0.56 ns.

Grid
~~~~

The grid points lie at 50 um plus a multiple of 100 um from the core's lower left corner. In the busiest logic a
cluster also stands at the centre of each grid square, which halves the farthest distance there:

- within one pitch of the ring round the keep-out, outside its 20 um channel
- in the strips of one pitch along the west and east core edges, behind the port registers

No cluster may touch the keep-out, the soft blockages of the routing channels (the ring round the keep-out and the
band's east channel), a macro with its 10 um halo, or a capture strip. The script reads all of these from the
database, and a point whose cluster would touch one, or would not lie on two whole rows, gets no cluster. The
flow places 192 clusters, 155 on the grid and 37 at centres, of 377 candidate points (run rebuild-6).

.. image:: images/spares.png
   :width: 600

The picture shows the spare clusters alone with the macros, the keep-out and the channels. It is written by ``make
spares-picture`` from the placed DEF.

==========================================  ==========================
Spares (run power-10, commit cba3632)       Value
==========================================  ==========================
Clusters                                    192
Gates                                       2,688
Flops                                       384
Tie cells                                   960
Spare clock gates and their tie-highs       20 and 20
Spare cells in all                          4,072
Area                                        57,125 um2
Utilization over core less keep-out         52.02% without, 54.16% with
==========================================  ==========================

With the spares the placement needed a wider channel at the band's east end and a blockage under the band's
overhang before global routing ended without overflow on two seeds (run records "Spare cells" and "Global route
overflow"). All 4,072 spares are in the final database, where they stand as placed.

The floorplan check counts the spares apart from the cells as placed. It reports the clusters and their cells,
checks that each cluster holds the mix of the settings, that every spare input is tied in its own cluster, that the
flops are on no chain, and that no spare stands in the keep-out, a halo or a channel. Each spare flop must take
``clk`` through a spare clock gate, each gate must clock at most ``SPARE_GATE_CLUSTERS`` clusters' flops and spares
alone, its enable must come from one of those flops with its reset tied, and its tie-high must abut it. It holds
the utilization without the spares to 52.0 +/- 0.5% and prints the figure with them. ``make check-spare-gate``
shows on a small netlist that the timer stops the clock behind a tied enable and keeps it behind a held one.

Revision bits
~~~~~~~~~~~~~

Each bit of the read-only ``REVISION`` register comes from a wrapper with two tie cells: ``u_value`` drives the bit
and ``u_opposite``, a tie of the other kind, has its output open. A metal change swaps the bit by moving the net from
one to the other, so the two must stand side by side.

- The floorplan makes both dont_touch before the tie cells are repaired, because repair would replace each driving
  tie by a new one of another name.
- After detailed placement each ``u_opposite`` is placed on the site next to its own ``u_value`` in the same row,
  east of it where that site is free and west otherwise. Both are made FIRM, and placement is legalized again.
- The floorplan check finds the pairs by name (``*revision*u_value`` and ``*u_opposite`` of the same wrapper) and
  requires exactly ``REVISION_PAIRS`` of them, each pair in one row and at most one cell width apart. The setting is
  0 until the RTL has the register, and 8 after.

Results
-------

Timing is at the slow corner (``slow_1p08V_125C``, SRAM slow Liberty) with ideal clocks, wires estimated from the
placement, 5% derates and the uncertainty of the constraints. The flow reads the constraints with ``scan_en`` free, so
the first figures include the paths of the enable into every scan flop. Sign-off holds it at 0 in the functional mode,
and the second figures do the same.

==================================  ==========  ==========
Figure                              7.8 ns      7.5 ns
==================================  ==========  ==========
Worst slack                         +0.935 ns   +0.635 ns
Total negative slack                0           0
Worst slack, ``scan_en`` at 0       +0.935 ns   +0.635 ns
Total negative, ``scan_en`` at 0    0           0
==================================  ==========  ==========

The figures are from run power-10 (commit cba3632), and were +0.966 and +0.666 ns in release 1.1 (run rebuild-6),
before the clock gates' enables joined the paths. With ``scan_en`` timed against one core period the two readings
agree. Before the flow had its own wire values (``Parasitics`` below), the release 1.0 RTL read +0.111 ns and
-0.189 ns here (run rebuild-4), because the platform's script took the wire resistance of Metal2 and Metal3 up to six
times too high.

The cell count as placed takes every standard cell except fill, decap, tap and antenna cells and the spare cells.
It includes the tie cells and the scan-enable tree, which are shown apart below.

========================================  =========
Placed design (run power-10)              Value
========================================  =========
Cells as placed                           33,500
Of which tie cells                        2,650
Of which scan-enable buffers              907
Spare cells, apart                        4,072
Scan flops                                7,888
Clock gates                               148
Utilization over the core less keep-out   52.0%
The same with the spares                  54.1%
Utilization over the whole core           50.7%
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

Clock tree
----------

Each clock gets its own tree from the tree builder, with ``sg13g2_buf_16`` at the root and ``sg13g2_buf_8`` and
``_16`` below it. The builder spends skew on data paths unless it is bounded, so it gets a bound of 0.25 ns, which
includes its reserve for routing and stays under the 0.3 ns that the clock check allows. ``sg13g2_buf_4`` is left
out: as leaves in the crowded capture pocket such buffers came out up to 0.25 ns later after routing than the
builder had estimated, and doubled the skew (run rebuild-3 in ``runs/review_cases.rst``). The library's fanout limit of 8 binds the clock nets too, so every leaf cluster holds at most 8
sinks, and the constraints' ``set_max_fanout 8`` covers the rest of the tree. The builder puts the root buffer at the
centre of the sinks, here 52 um west and 47 um south of the die centre. We give it no buffer distance: with 160 um
it chained 3,197 buffers 32 levels deep (run cts-1 in the runs table).

- SRAM clocks. The SRAM clock pins are taken off ``clk`` before the tree is built, since the builder would give the
  macros a tree of their own at a latency of its choosing. Afterwards each pin is hung, through an ``sg13g2_buf_8``
  of its own beside the macro, on the tree net that times nearest to 0.5 ns ahead of the register mean. The read
  path gains that time, and every SRAM input gains it as hold margin, against SRAM hold times of up to 1.05 ns at
  the slow corner. The address and write paths lose it, and had over 1.4 ns of slack to give without it.
- AXI tree. The ``axi_aclk`` tree drives 138 registers and is 0.38 ns long, a nanosecond shorter than the core
  tree. Ten ``sg13g2_buf_4`` between the port and its root bring its mean latency to that of the 56 core registers
  that exchange data with the AXI domain (1.965 ns against 2.021 ns in run power-10).
- Taps off gated nets. A tap must reach the clock port through buffers alone. In release 1.2 the capture flops
  beside the macros went behind a clock gate, and the nearest early net to ``u_mvd64`` then lay behind it, so the
  macro's clock stopped with the gate and every gate-level run failed (run power-3 in ``runs/power.rst``).
- Gated branches. With 148 gates in the logic (release 1.1 had 72), 97% of the flops sit behind a gate, and the
  gated branches come out later than the free-running registers near the root. The builder balances them with its
  placement estimate to 0.19 ns, but after routing the registers spread over 0.343 ns in run power-8, over the clock
  check's limit.
- Skew trim. After global routing, with the router's wires estimated, each leaf net that drives registers alone,
  all of them more than 0.26 ns ahead of the latest register (``CTS_SKEW_TRIM``), gets one ``sg13g2_buf_4``. In run
  power-9 that was 15 leaves, and the routed skew fell from 0.343 to 0.298 ns. Smaller trims (0.24, 0.22 ns) put
  35 and 108 buffers in and left 0.306 and 0.307 ns, since the estimate and the routed tree disagree by some 0.1 ns
  on single leaves, and 0.20 ns took 263 buffers for 0.277 ns, about 1.3 mW more. In the release base the clock
  gates' test enables joined the ``scan_en`` tree, which moved the placement, and the tree came out at 0.195 ns,
  so the trim found no leaf. It stays as a guard, and its count swings with the placement: a second seed got 150.
- Port budgets. Once the tree stands, the constraints are read again with ``clock_tree_built`` set, so that every
  port delay counts from the mean arrival at the registers.
- Repair. Design repair, then setup and hold repair at both corners, with a hold margin of 0.1 ns. The tree stage
  also removes the buffers that placement repair put on the SRAM read nets and keeps those nets from later repairs
  (the platform's SRAM Liberty states their capacitance limit in farads), and it drops the capture strips, whose
  regions kept every buffer out of the capture pocket.
- ``scan_en`` stays on buffers alone, each driving at most 8 loads. Placement repair deepens the stitching stage's
  tree. Since release 1.2 it also reaches the test enable of every clock gate, because synthesis ties low those of
  the gates that it adds. Sign-off times it in the shift mode from the port to every ``SCE`` pin with +3.886 ns to
  spare at the slow corner (run power-10, ``runs/scan_enable.rst``).

=====================================  =======================================================
Tree (run power-10, commit cba3632)    Value
=====================================  =======================================================
Core tree                              mean 2.004 ns at 8,134 flops as built, 384 of them spares
Clock gates                            148 in the logic (79 from the RTL, 69 from synthesis),
                                       20 spare clock gates
Tree buffers after routing             1,633 (1,256 ``_8``, 377 ``_16``), both clocks; no trim
                                       buffers
AXI tree                               10 delay buffers, mean 1.965 ns
Core mean at the crossing registers    2.021 ns
SRAM clocks ahead of the registers     0.50 to 0.55 ns, by macro below
Read-net buffers removed               424, on the 448 read nets
Hold buffers after routing             746
Skew of ``clk`` after routing          0.195 ns at slow, 0.103 ns at fast (clock check)
=====================================  =======================================================

=============  ==========  =============
SRAM           Tap (um)    Ahead (ns)
=============  ==========  =============
``u_flags16``  831         0.514
``u_mv0``      481         0.532
``u_mv1``      432         0.534
``u_mv2``      806         0.517
``u_mv3``      400         0.532
``u_mvd48``    514         0.512
``u_mvd64``    450         0.495
``u_intra64``  429         0.545
=============  ==========  =============

The upper levels of the tree lie near the centre of the die, so the corner macros reach for their taps. A tap up to
900 um away is allowed, because the buffer at each macro restores the edge. With 600 um, ``u_flags16`` in the
north-west corner found no early tap and was clocked 0.01 ns after the registers.

150 MHz grade
~~~~~~~~~~~~~

The grade is laid out by the same scripts from its own synthesis (``make grade``, ``flow/grade.mk``), in
``build/mbaff_context_150mhz``. Its settings differ from the base's in three places, each given on the command line
of a second make so that the base's stages and stamps stay as they are:

- Pins. The pin placer orders each side's pins by the netlist, so on the grade's own netlist it moved 763 of them.
  The pin script copies every signal pin, with its layer and shape, from the base's final DEF
  (``PIN_PLACEMENT_DEF``). The outline, macro places, keep-out and power grid follow from the outline settings
  alone and come out as the base's. Sign-off holds ports, pins, pin order, outline and the TopMetal1 grid with its
  vias to the base's final DEF by its ``frozen`` table.
- Keep-out ring. The placer keeps 30 um round the keep-out free, against the base's 20 um. At 6.666 ns the logic on
  both sides of the keep-out packs tighter, and with 20 um a second seed ended global routing 2 tracks over where the
  nets that cross the keep-out climb to Metal5.
- Skew trim. The trim acts on leaves more than 0.36 ns ahead of the latest register, against 0.26 ns in the base.
  On the grade, global routing's wires put the registers 0.1 ns further apart than the routed tree has them, and at
  0.26 ns the trim put in 731 buffers for a routed skew of 0.287 ns where none gave 0.277 ns.

Everything else, scan, spare cells, spare clock gates and ``REVISION`` tie pairs included, is the base's.

The plan held. On the final grade (run grade-4, flow extraction, ``make sram-paths``) the macros' clocks lead the
register mean by 0.49 to 0.58 ns, the read of ``u_mvd48`` keeps +0.832 ns against the plan's +0.82 ns, and the worst
write path into a macro +1.472 ns (``u_flags16``). The worst path of the grade is the vector port's stage 3, as
planned, at +0.437 ns.

=======================================  =====================================================
Grade (run grade-4, commit 43edd09)      Value
=======================================  =====================================================
Placed setup, ideal clocks               -0.189 ns (total -1.189 ns), SRAM read paths only
Routed setup at slow, flow extraction    +0.437 ns, ``located_b_lanes[55]`` to ``u_buffer.data[142]``
Routed hold at slow and fast             +0.219 and +0.062 ns, at ``u_mv0`` data inputs
Global route overflow                    none, and none with placement seed 2 (run grade-seed2)
Skew-trim buffers                        3
Skew of ``clk`` after routing            0.274 ns at slow, 0.127 ns at fast (clock check)
Utilization, core less keep-out          51.99% without spares, 54.13% with them
=======================================  =====================================================

The clock plan at 6.666 ns keeps the base's structure and is checked against the budgets in "Specification",
section "150 MHz grade":

- SRAM clocks. Each macro stays on its own ``sg13g2_buf_8`` on the tree net nearest 0.5 ns ahead of the register
  mean. With the base's tree that puts the macros' clock pins at about 1.35 ns against a mean of 1.88 ns. The read
  path of ``u_mvd48`` then has about +0.8 ns, and the write side, which pays for the early clock, about +1.3 ns.
  More advance would only move slack from the write to the read side, so it stays at 0.5 ns.
- Skew. The registers of ``clk`` must stay within the clock check's 0.3 ns, and the tree builder keeps its bound
  of 0.25 ns. Sign-off's port-register skew limits (0.3 ns, 0.5 ns with the macros) do not change with the period.
- Useful skew. The macros are the only planned place. If the stage-3 path binds after the tree, a later clock at the
  response buffers is the next candidate: their outputs drive the port pins, whose 40% budget leaves 3.8 ns for a
  register to a pin, and that side would pay for it.
- AXI tree. The delay buffers that align ``axi_aclk`` with the core registers that exchange data with it stay, since
  both trees are built as in the base and their difference does not depend on the period.

4K derivative
~~~~~~~~~~~~~

The derivative is laid out by the same scripts from its own synthesis (``make derivative``, ``flow/derivative.mk``),
in ``build/mbaff_context_4k``, with its settings given on the command line of a second make, as the grade's are.

.. image:: images/layout_4k.png
   :width: 600

The picture is written by ``make derivative-layout-picture`` from the routed DEF of run 4k-3.

Outline. The floorplan derives the outline as it derived the base's, from the derivative's first synthesis (26,504
cells, 7,902 flops) with the nine 512-word macros, at 52% over the core less the keep-out, 4:3 wide and 25 um in from
the die edge. The result is held as 439 rows of 4,645 sites.

======================================  ====================
Quantity                                Value
======================================  ====================
Cell area with scan twins and growth    0.732 mm2
Macro area                              1.071 mm2
Outline                                 2280.48 x 1712.34 um
Core                                    2229.60 x 1659.42 um
Keep-out                                483.84 x 483.84 um, from (1278.24, 612.36) um
======================================  ====================

Macros. The macros keep the 2,048-wide plan, since the data flow is the same: the motion stores feed the vector and
intra logic, which fills the middle and the east, the mvd stores feed the entropy logic from the west band, and the
intra store faces the intra port on the east edge. Only ``u_mvd48`` changes shape, as two macros side by side.

==========================  ========  ======  ==========================  ===========================================
Instance                    Macro     Orient  Lower left (um)             Place
==========================  ========  ======  ==========================  ===========================================
``u_flags16``               512x16    R0      25.44, 1494.54              north row, west corner, pins south
``u_mv0``                   512x64    R0      282.24, 1494.54             north row, pins south
``u_mv1``                   512x64    R0      1086.72, 1494.54            north row, pins south, 384 um open to its
                                                                          east for the east pins
``u_mv2``                   512x64    MX      25.44, 26.46                south row, west corner, pins north
``u_mv3``                   512x64    MX      1470.56, 26.46              south row, east corner, pins north; a
                                                                          661 um window for the south pins
``u_mvd48`` ``u_low``       512x32    R0      45.44, 297.80               west band, pins south into the capture
                                                                          pocket
``u_mvd48`` ``u_high``      512x16    R0      482.08, 297.80              beside ``u_low``, 20 um apart
``u_mvd64``                 512x64    MX      45.44, 491.14               west band, pins north toward the entropy
                                                                          logic
``u_intra64``               512x64    R270    2063.70, 463.93             east edge, centered, pins west
==========================  ========  ======  ==========================  ===========================================

- The north row keeps 384 um open at its east end for the east pins, and the south row a window of 661 um for the
  south pins, as the 2,048-wide rows do for theirs.
- ``u_mvd48``'s two macros stand 20 um apart in the band's lower row, so the band's upper macro, ``u_mvd64``,
  overhangs them by 111 um at the east end. The overhang blockage of the 2,048-wide floorplan covers that area.
- The keep-out is 6% of the outline, centered at two thirds of the width and half the height as in the base, and
  ``u_intra64`` stands 301 um east of it.

Settings. The derivative takes the base's scripts, and its settings differ where its macros, outline or period call
for it. Each is a ``DERIVATIVE_`` variable in ``flow/derivative.mk`` with its reason:

=============================  ===========  ==========  ====================================================
Setting                        Base         Derivative  Why
=============================  ===========  ==========  ====================================================
``SRAM_CLOCK_ADVANCE``         0.5 ns       1.2 ns      the 512-word reads ("Specification", "SRAM budgets
                                                        at 6.666 ns"); aimed at 1.0 ns the gated capture
                                                        flops came out 0.86 ns after ``u_mv2``'s clock
``SRAM_TAP_REACH``             900 um       1500 um     the corner macros found no early tap within 900 um
``SRAM_TAP_TRIALS``            8            24          the eight best guesses held no tap early enough
``BAND_EAST_CHANNEL``          55 um        110 um      Metal2 overflow at the band's north-east corner
``PLACE_ROUTABILITY_TARGET``   1.0          0.95        overflow in the gather logic west of the keep-out
``REPAIR_SLEW_MARGIN``         0%           73%         edges under 0.67 ns, a tenth of the period
``REPAIR_CAP_MARGIN``          0%           50%         loads under 0.15 pF
``KEEPOUT_CHANNEL``            20 um        30 um       as the 150 MHz grade, at the same period
``CTS_SKEW_TRIM``              0.26 ns      0.36 ns     as the 150 MHz grade
=============================  ===========  ==========  ====================================================

Scan, spare clusters, spare clock gates and the ``REVISION`` tie pairs are made by the base's scripts, so the
derivative can take a change in metal alone as the released parts can. The spare clusters are placed on the
base's 100 um pitch over the larger core, 238 of them against 192.

Clock plan. Each macro's clock pin is hung, through its own ``sg13g2_buf_8``, on the tree net nearest 1.2 ns ahead
of the register mean, among the 24 best by a guess of the wire's delay, each of which is timed. The registers of
``clk`` must stay within 0.3 ns, the tree builder keeps its 0.25 ns bound, and the AXI tree's delay buffers align
it with the core registers that exchange data with it, as in the base.

The runs that decided these settings are in ``runs/derivative_4k.rst``.

=======================================  =====================================================
Derivative (run 4k-3, commit 8a0ed0f)    Value
=======================================  =====================================================
Placed setup, ideal clocks, 4k-trial     -1.073 ns on SRAM reads alone, +0.103 ns elsewhere
Macro clocks ahead of the register mean  0.99 to 1.27 ns at slow (clock check)
Global route overflow                    none, and none with placement seed 2
Routed setup at slow, flow extraction    +0.218 ns, ``u_mv0`` read into ``motion_capture[9]``
Routed hold at slow and fast             +0.276 and +0.063 ns
SRAM reads and writes, flow extraction   reads +0.218 to +0.596 ns, writes +1.047 to +1.670 ns
Skew of ``clk`` after routing            0.229 ns at slow, 0.121 ns at fast (clock check)
Utilization, core less keep-out          52.49% without spares, 54.54% with them
Cells as placed                          35,183 and 5,050 spares
=======================================  =====================================================

Routing
-------

Signals are routed on Metal2 to Metal5 on the tracks of the floorplan (0.48 um across, 0.42 um up). Global routing
sees only wires between gcells (7.2 um square), so each layer's capacity is reduced by what the detailed router
will spend there unseen: wires that start and end in one gcell, and the landing pads of the vias that pass through
the layer, each taking about 0.6 um of one track. We measured both with ``flow/local_wiring.py`` and took the
busiest hundredth of the gcells. The power grid's straps and via stacks are not added, because global routing
already takes each of their shapes out of the gcells that they cross (9 of 21 vertical tracks where a TopMetal1
strap's stacks meet the rails).

======  ==========================  ==========================  ================================
Layer   Unseen, busiest 1%,         Unseen, busiest 1%,         Adjustment (``ROUTING_ADJUSTMENTS``)
        release 1.0 (route-6)       release 1.1 (spares-3)
======  ==========================  ==========================  ================================
Metal2  29.0%                       29.9%                       0.30
Metal3  23.2%                       23.7%                       0.25
Metal4  10.6%                       11.1%                       0.15
Metal5  5.0%                        5.1%                        0.10
======  ==========================  ==========================  ================================

Each share is rounded up to the next 0.05. Release 1.0 added an estimate of the grid's share as well (1.5% on Metal2
to Metal4, 2.9% on Metal5), which counted the grid twice and took 0.35 on Metal2. The values before that (0.5, 0.4,
0.15, 0.15) had been found by trial, and took 15 to 20 points more from Metal2 and Metal3 than the router spends
there unseen.

- Antennas are repaired after global routing with a 30% margin on the ratios (15 diodes in run power-10, 23 in the
  final layout), and the router cures the rest. ``check_antennas`` then finds nothing.
- The detailed router closes with no violation in about 20 seconds on 8 threads, and the stage stops if it does
  not.
- Fill is ``sg13g2_fill_1`` to ``_8`` only, 93,411 cells in run power-10. The decap cells break the kit's rule
  M1.b beside routed wires.
- The final stage writes the database, its DEF and the netlist before any extraction, which would drop the
  router's patches.
- The GDS is merged by KLayout from the DEF and the kit's cell and SRAM layouts. The platform's ``.lyt`` names its
  LEF and map files relative to the DEF's folder, so the merge gives them as absolute paths and keeps that copy of
  the technology beside the GDS. It stops unless every placed cell has a layout, the routing vias are there on
  Via1 to Via4 and every port has its pin label.

==========================================  ===============================
Routed design (run power-10, signoff-17)    Value
==========================================  ===============================
Global overflow over the derated capacity   none
Router violations                           0
Wire                                        3.76 m
Cells (without fill and diodes)             35,852, and 4,072 spares
Antenna diodes                              23
Fill cells                                  93,411
Cell area, spares included                  0.840 mm2
Utilization over the whole core             52.6%
==========================================  ===============================

Global routing ends with no gcell edge over its derated capacity, and so did a placement of another seed
(``runs/routability.rst``).

Timing is at the slow corner for setup and at both corners for hold, with 5% derates, ``scan_en`` held at 0 as
sign-off holds it, and the flow's own parasitics (section "Parasitics" below).

========================================  ==========  ==========
Figure (run power-10, commit cba3632)     7.8 ns      7.5 ns
========================================  ==========  ==========
Setup slack after the tree                +1.495 ns   +1.345 ns
Setup slack, routed                       +1.676 ns   +1.474 ns
Hold slack, slow corner, routed           +0.239 ns   +0.239 ns
Hold slack, fast corner, routed           +0.071 ns   +0.071 ns
Total negative slack                      0           0
Setup slack by sign-off                   +1.685 ns   +1.478 ns
========================================  ==========  ==========

At 7.8 ns the worst setup path runs from the entropy port's input ``entropy_wb_data`` to ``request_open``, and in
the flow's view from ``entropy_rsp_ready`` into the response buffer. Sign-off reads setup 9 ps better than the flow
at 7.8 ns, hold 19 ps worse at slow and 2 ps worse at fast (``runs/correlation.rst`` for the method). The sign-off
figure at 7.5 ns is round 0 of the ECO (``runs/eco.rst``). Fast-corner hold is at a scan data input of the window,
where the flow's repair margin of 0.1 ns is not quite kept.

================================  ==========
Stage (route-5, earlier flow)     Time (s)
================================  ==========
Clock tree and repair             19
Global route and repair           14
Detailed route                    22
Fill and checks                   4
GDS merge                         36
Timing after the tree, two runs   6
Timing routed, two runs           9
================================  ==========

Parasitics
----------

Every step of the flow that repairs or reports timing uses the same wire and via values, set by ``flow/rc.tcl`` from
the settings of ``flow/config.mk``. They come from the kit, so that the flow decides on the figures that sign-off
will read.

- Extraction. The routed block is extracted with the kit's rules (``IHP_rcx_patterns.rules``), with each cut at the
  technology LEF's resistance (20 ohm for Via1 to Via4, 4 ohm for TopVia1, 2.2 ohm for TopVia2). The rules are
  nominal, so the slow corner reads the capacitance 12% higher and the fast corner 12% lower, the spread of the
  kit's other rule sets, as the sign-off command's help on timing gives it (section "corners, parasitics").
- Wire resistance. The rules give 0.44 ohm/um for a minimum-width wire on Metal2 to Metal5. A fit of the extracted
  resistance of each net against its length on each layer, with 20 ohm taken off for each cut, gave 0.435 to
  0.439 ohm/um.
- Wire capacitance. The fit of each net's extracted capacitance against its length on each layer gives the
  capacitance per micron of this block's wire, with its vias and neighbours, at nominal. ``flow/rc_fit.py`` makes
  both fits from a routed DEF and its extraction; the values below are from the routed base of run route-6 (21,064
  signal nets of 20 um or more, 1,327 clock nets).

====================  ==========  ===========  ======================  =======================
Layer                 ohm/um      fF/um        Platform script ohm/um  Platform script fF/um
====================  ==========  ===========  ======================  =======================
Metal2 (vertical)     0.44        0.172        2.54                    0.169
Metal3 (horizontal)   0.44        0.162        1.54                    0.183
Metal4 (vertical)     0.44        0.157        0.63                    0.166
Metal5 (horizontal)   0.44        0.141        0.68                    0.086
====================  ==========  ===========  ======================  =======================

The placement estimate takes one value for each direction, weighted by the routed length on each layer: 0.151 fF/um
across and 0.163 fF/um up for signal nets, and 0.128 and 0.127 fF/um for clock nets, whose fit is lower because
their neighbours are farther. The platform's script took 2 ohm for a cut, up to six times the wire resistance of
the rules on Metal2 and Metal3, and 40% less capacitance on Metal5, and the flow read it at nominal capacitance at
every corner.

Not checked here
----------------

- No congestion picture is drawn. The congestion report of the global route lists every gcell edge over the
  derated capacity, and the router writes none when no edge is over it.
- The flow's wire values were fitted on one layout (route-6) and checked against sign-off on two. Global routing
  estimates the clock nets with the signal nets' values, which reads the fast corner's clock arrivals 70 to 85 ps
  late (``runs/hold.rst``).
- The static drop is computed above from an estimated power, and is measured only by sign-off.
- The 7.5% placement share was measured on one RTL. When the cell mix changes much, the check of utilization
  (52.0 +/- 0.5%) shows it, and ``PLACEMENT_GROWTH`` is measured again.
