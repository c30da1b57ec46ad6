Integration notes
=================

``mbaff_context`` goes to the chip as one flat hardened block in IHP SG13G2, 2,009.76 x 1,508.22 um with eight SRAMs
inside. Coordinates below are the block's own, with the origin at the lower left corner of the outline. There are two
revisions of the same RTL. The base runs at 7.8 ns (128 MHz). The premium revision runs at 7.5 ns (133 MHz) and is a
timing ECO on the routed base that resized 40 cells, added 18 buffers and moved 33 cells by at most 14.28 um
("Premium revision", ``doc/eco.rst``). Outline, pins, keep-out, power grid, clock tree and spare cells are the same
in both, so the top level places and wires either revision in the same way.

Each speed grade also comes in metal revision 1.2, which adds ``STATUS.descriptor_error`` and is made from the grade's
routed 1.1 layout by a change in the metal layers alone, with spare cells ("Premium revision", section "Metal
revision 1.2"). Its base layers, pins, outline, grid and clock tree are those of 1.1, so the top level places it in
the same way, and its views replace the 1.1 views of the same grade.

The 150 MHz grade is a third layout with the function of metal revision 1.2, laid out on base layers of its own
for a core clock of 6.666 ns ("Specification", section "150 MHz grade"). Its outline, pins, keep-out, macro places
and TopMetal1 grid are the base's, so it takes the base's place in the chip with only the clock changed, and its
views replace those of the base.

This note is for release 1.4, with the 4K derivative of release 1.5 in its own section ("4K derivative"). Every
measured figure names the run that gave it. The 1.1 layouts are those of run
power-10 and its ECO rounds, and ``make signoff`` on a clean checkout (run signoff-18) rebuilt them, made both 1.2
layouts from them and signed off all four (``runs/runs.csv``, ``runs/eco.rst``, ``runs/metal_change.rst``,
``runs/release.rst``). The clean run of release 1.4 (signoff-19) rebuilt those four byte for byte and laid out and
signed off the 150 MHz grade (``runs/grade_150mhz.rst``).

Views
-----

``make views`` writes the base's views into ``build/mbaff_context/views``, and ``make views-premium`` writes the
premium revision's into ``build/mbaff_context_premium/views``. ``make views-150mhz`` writes the grade's into
``build/mbaff_context_150mhz/views``, timed at 6.666 ns on the grade's constraints. Each set comes from the
revision's own routed database (``final.odb``, ``final.def``, ``final.gds`` in the revision's build folder) and from
sign-off's own extraction of that layout.

=============================  ======================  ============================================================
File                           Corner or mode          Source
=============================  ======================  ============================================================
``mbaff_context.gds``          none                    the flow's GDS, merged from the routed DEF with the kit's cell
                                                       and SRAM layouts, copied unchanged
``mbaff_context.lef``          none                    abstract written from the routed database: outline, signal
                                                       and supply pins with antenna data, obstructions
``mbaff_context_slow.lib``     slow, 1.08 V, 125 C     timing model of the functional mode, timed on the slow SPEF
``mbaff_context_typ.lib``      typ, 1.20 V, 25 C       the same on the typical SPEF
``mbaff_context_fast.lib``     fast, 1.32 V, -40 C     the same on the fast SPEF
``mbaff_context.v``            none                    routed netlist from the database, without fill cells
``mbaff_context_slow.spef``    slow, maximum RC        sign-off's extraction, capacitance unit 1.12 pF
``mbaff_context_typ.spef``     typ, nominal RC         sign-off's extraction, capacitance unit 1 pF
``mbaff_context_fast.spef``    fast, minimum RC        sign-off's extraction, capacitance unit 0.88 pF
``mbaff_context_func.sdc``     func, 7.8 or 7.5 ns     ``constraints/func.sdc`` as the timer reads it for sign-off,
                                                       at the revision's period, ``scan_en`` held at 0
``mbaff_context_shift.sdc``    shift, 20 ns            ``constraints/shift.sdc`` as the timer reads it, ``scan_en``
                                                       free with half the shift period as its budget
=============================  ======================  ============================================================

The three SPEF files are the corners that sign-off extracts and times. A partial sign-off run of the revision's own
configuration (``--only parasitics``) writes them, so the views need no earlier sign-off run. The kit's extraction
rules are nominal, and sign-off takes the capacitance 12% higher at the slow corner and 12% lower at the fast one.

=======  ==================================  ====================================  ===============================
Corner   Cells                               SRAMs                                 Sign-off
=======  ==================================  ====================================  ===============================
slow     ``sg13g2_stdcell_slow_1p08V_125C``  ``RM_IHPSG13_1P_*_slow_1p08V_125C``   setup and hold, limits apply
typ      ``sg13g2_stdcell_typ_1p20V_25C``    ``RM_IHPSG13_1P_*_typ_1p20V_25C``     timed, no limit of the block
fast     ``sg13g2_stdcell_fast_1p32V_m40C``  ``RM_IHPSG13_1P_*_fast_1p32V_m55C``   hold, limits apply
=======  ==================================  ====================================  ===============================

Every SRAM has a model at each of the three corners, so no figure here rests on a typical-only SRAM model. The kit's
fast SRAM models are characterized at -55 C, and the fast corner pairs them with the cells at -40 C, as sign-off does.

- Each model is written in a session that loads its corner alone. With several corners loaded, the fast model took
  the slow corner's clock to output, which would hide hold misses at the top.
- The models are written from a copy of the functional constraints without ``set_driving_cell``, so that no arc holds
  the delay of a driver that the top replaces with its own.
- They cover the functional mode, with ``scan_en`` held at 0. Scan shift is timed at the top from the netlist, the
  SPEF and the shift constraints.
- Each input that is read has setup and hold arcs against its clock, and each output a clock-to-output arc. The
  reserved input bits, which the interface note says are ignored, have no arc, and neither have ``scan_en`` and
  ``scan_in``, which reach no register in the functional mode. No input reaches an output without a register.
- A model is an abstract of the netlist, so chip timing with the models is an estimate. The slow model's session
  reads +1.732 ns of worst setup slack on the base against sign-off's +1.685 ns, because its constraints leave
  the input drivers out. For flat timing, the netlist is linked under
  the top and each SPEF is read with ``-path`` and the instance name.
- The port delays in the SDC files name a reference register inside the block (the register whose clock arrival is
  nearest the mean). They state the block's budgets, and serve flat timing with the block's hierarchy in place.

Clocks
------

``clk`` is the core clock and ``axi_aclk`` the host clock at twice its period (15.6 ns base, 15.0 ns premium,
13.332 ns in the 150 MHz grade). Both
must come from one source. Every rising edge of ``axi_aclk`` must reach its pin together with a rising edge of
``clk``, so that ``axi_aclk`` rises on every other ``clk`` edge. There is no synchronizer between the two domains.
The crossings (``CONTROL.enable`` and ``CONTROL.clear`` into the core, the status and counters into the AXI read data)
are timed as single core-cycle paths, and sign-off times the two clocks as related ("Specification",
``doc/specification.rst``, section "Clocks, resets and modes").

Inside the block the ``axi_aclk`` tree is delayed to the mean latency of the 56 core registers that trade data with
it (1.965 ns against 2.021 ns after the tree in run power-10). The two pins may then be apart only by what the
crossing paths leave. When the edge of ``axi_aclk`` reaches its pin after that of ``clk``, the lag comes off the hold
slack of the paths from ``clk`` to ``axi_aclk`` and off the setup slack of those the other way; a lead comes off the
other two. Each delivered layout's worst crossing paths, on the extraction and constraints of its whole sign-off run
(``make crossing-paths``, with the 5% derate and 0.05 ns of hold uncertainty), give its budget:

Each column names the clock that captures, and gives the slack at the fast corner, then the slow one, in ns, from
sign-off runs signoff-22 to signoff-25.

===========  =================  ==============  ==================  ==============  =======  =======
Layout       Hold, to axi_aclk  Hold, to clk    Setup, to axi_aclk  Setup, to clk   Lag      Lead
===========  =================  ==============  ==================  ==============  =======  =======
Base 1.3     +0.151, +0.436     +0.376, +1.053  +5.977, +3.683      +6.416, +4.566  0.15 ns  0.37 ns
Premium 1.3  +0.151, +0.436     +0.376, +1.053  +5.695, +3.450      +6.116, +4.296  0.15 ns  0.37 ns
150 MHz 1.3  +0.161, +0.474     +0.306, +0.869  +5.065, +3.106      +5.466, +3.960  0.16 ns  0.30 ns
4K 2.1       +0.071, +0.278     +0.355, +0.953  +5.198, +3.385      +5.267, +3.515  0.07 ns  0.35 ns
===========  =================  ==============  ==================  ==============  =======  =======

The top must bring each rising edge of ``axi_aclk`` to its pin no more than the lag in the table after, and no more
than the lead before, the rising edge of ``clk`` that it goes with, at every corner. Each budget is the least
slack of its two paths at the two corners, rounded down to 10 ps, and for every layout the hold from ``clk`` to
``axi_aclk`` at the fast corner sets the lag. The derivative's lag is the smallest, because its AXI tree arrives
0.109 ns after the mean of its core registers at the fast corner (0.214 ns at slow), where the other layouts' arrive
within 0.033 ns (sign-off's clock arrivals). The layouts that these replace (base and premium 1.1 and 1.2, the
grade's 1.2 and the derivative's 2.0) were not measured, and these budgets do not hold for them. In scan shift both
pins get the tester's 20 ns clock with rising edges together.

The project's own clock check (``make check-clocks``) times the routed layout at each corner in the functional mode
and reads the clock arrival at every flop of each clock, which is the insertion delay from the clock pin. Its limit
on the skew is 0.300 ns for both clocks. The figures below are from the check of the power-10 layout, and the
premium revision keeps the base's tree. The 384 spare flops are among the ``clk`` flops, behind their spare gates.

============  ======  =====  ========  ========  =========  =========
Clock         Corner  Flops  Min (ns)  Max (ns)  Mean (ns)  Skew (ns)
============  ======  =====  ========  ========  =========  =========
``clk``       slow    8,134  1.778     1.974     1.882      0.195
``clk``       fast    8,134  0.752     0.854     0.805      0.103
``axi_aclk``  slow    138    1.965     1.997     1.979      0.032
``axi_aclk``  fast    138    0.837     0.849     0.844      0.012
============  ======  =====  ========  ========  =========  =========

The 150 MHz grade has a tree of its own. Its check (run grade-4) reads:

============  ======  =====  ========  ========  =========  =========
Clock         Corner  Flops  Min (ns)  Max (ns)  Mean (ns)  Skew (ns)
============  ======  =====  ========  ========  =========  =========
``clk``       slow    8,136  1.538     1.812     1.642      0.274
``clk``       fast    8,136  0.652     0.779     0.702      0.127
``axi_aclk``  slow    138    1.697     1.717     1.707      0.020
``axi_aclk``  fast    138    0.725     0.733     0.730      0.008
============  ======  =====  ========  ========  =========  =========

Its SRAM clock pins lead the flops' mean by 0.50 to 0.58 ns at slow and 0.19 to 0.25 ns at fast, and its AXI tree
arrives 0.065 ns after the core mean at slow, against 0.056 ns before it in the base.

The SRAM clock pins are hung 0.49 to 0.57 ns ahead of the flops' mean at the slow corner ("Floorplan and placement",
``doc/floorplan.rst``, section "Clock tree") and are not in the skew. Sign-off's own clock skew figure is 0.191 ns
(signoff-17). The timing models carry each clock's insertion delay in their arcs, so a chip timer with the models
accounts for it.

Ports
-----

Every signal port is a pin on the edge of the outline. The share of the clock period that the constraints leave
outside the block is what the top level may spend on the path to or from the partner. It counts from the mean clock
arrival at the block's registers, so the partner's register should be clocked at the same time, as a chip tree
balanced to the block's insertion delay gives. The least delay is 0 in every case, so a partner may drive straight
from a register of the same clock. The shares are the specification's limits, the same for every layout, and each
layout meets them at both corners (sign-off's ``sdc`` and ``constrained`` checks in signoff-17, and in signoff-19
for the 150 MHz grade).

================================================  =====  ===============================  ==============
Ports                                             Edge   Span (um)                        Layers
================================================  =====  ===============================  ==============
``pair_``, ``entropy_`` (312)                     west   y 475.0 to 1,352.8               Metal3, Metal5
``intra_``, ``vector_`` (364)                     east   y 155.8 to 351.5 and 1,157.1     Metal3, Metal5
                                                         to 1,482.2
``s_axi_``, clocks, resets, ``scan_`` (149)       south  x 820.3 to 1,189.0               Metal2, Metal4
================================================  =====  ===============================  ==============

================================================  ========  ==========  ===========  ==============  ============
Ports                                             Clock     Share       Base (ns)    Premium (ns)    150 MHz (ns)
================================================  ========  ==========  ===========  ==============  ============
``pair_``, ``entropy_``, ``rst_n``                clk       50%         3.90         3.75            3.333
``intra_``, ``vector_``                           clk       40%         3.12         3.00            2.666
``s_axi_``, ``axi_aresetn``                       axi_aclk  50%         7.80         7.50            6.666
``scan_in[15:0]``, ``scan_out[15:0]``             clk       50%         3.90         3.75            3.333
``scan_en``, and every port in shift mode         its own   50% of      10.0         10.0            10.0
                                                            20 ns
================================================  ========  ==========  ===========  ==============  ============

- The block was signed off with an ``sg13g2_buf_2`` driving every input, an ``sg13g2_buf_8`` on each clock pin and
  20 fF on every output. A weaker driver or a larger load at the top must be timed with the models' tables.
- ``scan_en`` is held at 0 in the functional mode, so it has a budget only in the shift mode, where it is timed to
  every ``SCE`` pin (see "Scan").
- Reserved input bits are ignored and should be driven low ("Interface", ``doc/interface.rst``, section "Ports").

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_aresetn`` the ``axi_aclk`` domain. Both are synchronous and active low,
and each is registered at its port ("Specification", section "Clocks, resets and modes"). They are timed as
inputs of their own clock with the budgets above, so the top must drive each from a register on that clock, such as
its reset synchronizer, and keep the clock running while the reset is low. A domain is in reset in each cycle that
follows a rising edge of its clock at which its reset input was low, so one edge is enough. The two resets need no
order between them. What each does alone is stated in "Interface", section "Resets":

- ``rst_n`` alone clears the descriptor queue, the pair slots, the scheduler, the port pipelines and the ``RETIRED``
  and ``MAX_INTERVAL`` counters. Requests, responses and write-backs in progress are lost, and so is a transfer
  accepted in the cycle in which ``rst_n`` first falls. The SRAMs keep their contents, which are not used until
  written again. The host side goes on, and ``STATUS`` shows the core in reset.
- ``axi_aresetn`` alone returns ``CONTROL`` and ``SCRATCH`` to their reset values and drops the AXI transaction in
  progress. The core finishes the pairs in flight and in the queue, and admits no new descriptor until the host sets
  ``CONTROL.enable`` again.

While a domain is in reset, none of its ports accepts a transfer and none of its outputs is valid. This holds for the
descriptor, entropy, intra and vector ports under ``rst_n`` and for the AXI4-Lite port under ``axi_aresetn``. After a
reset ends, the readys may take a few cycles to rise, and a transfer offered in the first cycle is accepted once they
do. The first descriptor after a core reset must be the first pair of a picture ("Interface", section "Pair
descriptor").

Scan
----

The block has full scan with 16 chains, one from each ``scan_in[i]`` to ``scan_out[i]``. Fifteen chains on ``clk`` hold
511 to 517 flops each, and one chain of 138 flops holds the AXI registers on ``axi_aclk``, so no chain mixes the
domains (16 chains of 138 to 517 flops in power-10). In the stitching of power-10 the AXI chain is chain 3, so
``scan_out[3]`` launches from ``axi_aclk``, as its arc in the models shows. Every clock gate, those that synthesis
adds included, passes the clock while ``scan_en`` is 1, so every flop shifts.

- Shift. ``scan_en`` at 1, both clocks at 20 ns (50 MHz) with rising edges together, half of the period outside the
  block on every port (``constraints/shift.sdc``). A load takes 517 shift cycles.
- Capture. ``scan_en`` at 0, which is the functional mode and its constraints.
- The project's scan check shifts a pattern through every chain of the routed netlist (``SCAN PASS 16 chains, 1743
  shift cycles at 20.0 ns``).

Sign-off times the shift mode with ``scan_en`` free, so shift paths, capture paths at the shift clock and the
``scan_en`` tree to every ``SCE`` pin are all timed at 20 ns. ``scan_en`` has the same budget as every other port in
that mode: it may change up to 10 ns after a rising edge of the shift clock, counted like the other ports from the
mean clock arrival at the block's registers, and not before that edge. Between the last shift edge and the capture
edge the tester must therefore switch ``scan_en`` from 1 to 0 within the first 10 ns, and back to 1 after the
capture edge for the next load. At the slow corner the tree leaves +3.885 ns of setup slack to the farthest ``SCE``
pin, and the hold slack of a change right at the edge is +0.330 ns at the fast corner (``runs/scan_enable.rst``, run
signoff-17). No mode times ``scan_en`` switching within
one core period, so the tester must give it a whole shift cycle before the capture edge.

Spare cells and the revision register
-------------------------------------

The block carries 192 clusters of spare cells for a fix in the metal layers after the masks are made ("Floorplan and
placement", section "Spare cells"). Each cluster holds 14 gates, 2 scan flops ``sg13g2_sdfrbpq_1`` and 5
``sg13g2_tielo``, on a 100 um grid over the standard-cell area with extra clusters round the keep-out and behind the
port registers. With 20 spare clock gates and their tie-highs that is 4,072 cells (57,125 um2). Every spare
instance and net is named ``spare_rNN_cNN_...``.

- The spare gates' inputs are tied low and their outputs are open. The top level's netlist and structure checks see
  them in ``mbaff_context.v`` and must accept open outputs on ``spare_*`` instances.
- The spare flops take ``clk`` through 20 spare clock gates ``sg13g2_lgcp_1``, one for 16 clusters, that never
  open: each gate's enable is a spare flop held in reset. So they draw no clock power, and the timer still sees them
  as clocked registers. They are on no scan chain and have no timing path, so the timing models do not change with
  them. The top level's checks must accept a clock gate whose enable comes from a flop behind it.
- A metal change that uses spares is the block's own ECO, made and signed off on its layout.

``REVISION`` at 0x01C gives the metal revision, major and minor ("Interface", section "Registers"). Each of its bits
comes from a tie cell with a tie of the other value beside it, so a metal change raises the number without new base
layers. It counts metal revisions of the silicon, not releases ("Specification", section "Releases and the revision
register"). Release 1.0 has no ``REVISION`` register, and an access there gets DECERR.

Software tells the revisions apart as below. A host driver that supports them all reads ``REVISION`` once after reset
and uses ``STATUS.descriptor_error`` on every value but 0x11.

==================  =============  ======================  ==========================================================
Metal revision      ``REVISION``   ``STATUS[8]``           Layouts
==================  =============  ======================  ==========================================================
1.1                 0x11           always 0                ``build/mbaff_context``, ``build/mbaff_context_premium``
1.2                 0x12           ``descriptor_error``    ``build/mbaff_context_rev12``,
                                                           ``build/mbaff_context_premium_rev12``,
                                                           ``build/mbaff_context_150mhz``
1.3                 0x13           ``descriptor_error``    ``build/mbaff_context_rev13``,
                                                           ``build/mbaff_context_premium_rev13``,
                                                           ``build/mbaff_context_150mhz_rev13``
2.0                 0x20           ``descriptor_error``    ``build/mbaff_context_4k``
2.1                 0x21           ``descriptor_error``    ``build/mbaff_context_4k_rev21``
==================  =============  ======================  ==========================================================

Revisions 1.3 and 2.1 follow Table 6-4 of the standard for neighbor D of a frame bottom macroblock beside a field
pair, and keep going after a malformed descriptor where a row starts or ends ("Interface", sections "Neighbor
derivation" and "Pair descriptor"). A host driver for 0x11, 0x12 or 0x20 must reset the core after
``descriptor_error`` sets, and a decoder on those revisions sees a wrong D in that one case.

In revision 1.2 one spare group is open, its two flops are on scan chain 10, which then has 519 flops, and 43 spare
cells are in use. Revision 1.3 opens a second group in the base and premium revisions, puts its flop on chain 11
and uses 28 more spares. The 150 MHz grade and the 4K derivative each open one group and use 28 and 30 spares for
their mends. The top level's netlist checks see the used spares as ordinary cells. The others are as above.

Telling the parts apart
-----------------------

The 150 MHz grade and the 128 MHz base of metal revision 1.3 have the same function, the same ports and the same
footprint, so nothing that software reads tells them apart: both read ``REVISION`` 0x13 and use ``STATUS[8]`` as
``descriptor_error``. They differ in their base layers and their timing alone.

- The chip must carry the speed bin in its own identification, such as a chip ID register or a fuse that the top
  level sets, and software must take the core clock from there, never from ``REVISION``.
- The two sets of views come from different build folders (``build/mbaff_context_rev13/views`` and
  ``build/mbaff_context_150mhz_rev13/views``), and keep the same cell name, ``mbaff_context``, so that one replaces
  the other in the chip without any change of the top level's netlist. The grade's constraints clock ``clk`` at 6.666
  ns and ``axi_aclk`` at 13.332 ns, and its models' arcs are the grade's. The views check holds each set to the period
  of its own layout, so a set timed at the wrong period fails it.
- The netlists differ, since the grade is synthesized and laid out on its own. A top-level netlist check against the
  delivered ``mbaff_context.v`` shows which one is in place.

Power
-----

The supply pins are the block's TopMetal1 straps: 22 for ``VDD`` and 22 for ``VSS``, each 3.2 um wide, at a pitch of
90 um. The ``VDD`` straps are centered at x = 90.44 + 90k um and the ``VSS`` straps 45 um west of them (k = 0 to 21),
from y = 26.24 um to 1,481.98 um. The top joins them from its own TopMetal2 straps by vias where they cross, which in
OpenROAD is a macro grid with only ``add_pdn_connect``. TopMetal2 is free over the whole block. The SRAM supplies are
joined inside the block.

The static IR drop limit is 3% per rail, 36 mV at 1.20 V, for the block and the top together, because their drops
add. We share it as below. The block's share is the worst case derived in "Floorplan and placement", section "Power
grid", for straps fed only at their north and south ends at a budget of 120 mW, and rests on estimated power, so it is
an estimate. The measured drop is sign-off's, at the workload's power, with every strap fed along its whole length.

=============================================  ============================  ============================
Figure                                         Base                          Premium
=============================================  ============================  ============================
Block's share of the limit                     12 mV (estimate)              12 mV (estimate)
Top's share, supply to the TopMetal1 pins      24 mV                         24 mV
Measured block drop, worst rail                0.04%, 0.51 mV (signoff-17)   0.04%, 0.53 mV (signoff-17)
Power at the workload                          8.74 mW (signoff-17)          9.09 mW (signoff-17)
Power at the workload, metal revision 1.2      9.07 mW (signoff-18)          9.43 mW (signoff-18)
Power of release 1.1, for comparison           19.33 mW (signoff-16)         20.11 mW (signoff-16)
=============================================  ============================  ============================

Metal revision 1.2 draws 0.33 mW more than 1.1, almost all of it in the spare group that it opened, whose 32 flops
and subtree now take every clock edge ("Premium revision", section "Metal revision 1.2").

The 150 MHz grade has the same grid and pins. At its workload, run at 6.666 ns, it draws 10.38 mW, and its worst
rail drops 0.064% (0.77 mV), well within the block's share (signoff-19). Of the power, 7.53 mW is in the clock
network, as in the base, where most registers sit behind clock gates.

The workload power fell by more than half in release 1.2, because most registers and the spare flops now sit behind
clock gates ("Workload power" run record). The gates open with the work, so a workload that keeps the ports and the
line store busier than the bench draws more. With every gate open in every cycle the flops would draw about what
they drew in release 1.0 (16.34 mW in all); that is an estimate, not a measured figure.

Keep-out
--------

The keep-out for the chip's process and voltage monitor lies at x = 1,126.56 to 1,552.80 um and y = 540.54 to
967.68 um (426.24 x 427.14 um). The block holds no cells there and no shapes on Metal1 to Metal4, and the top level
must keep to the same rule with its own routing and fill. The abstract therefore closes Metal1 to Metal4 over the
whole outline, keep-out included, and Metal5 and TopMetal1 over the outline around the keep-out.

The block's Metal5 signals and straps and its TopMetal1 straps pass over the keep-out. The abstract gives them there
as their own shapes grown by one pitch and leaves the rest open, 84% of the keep-out on Metal5 and 93% on TopMetal1
(rebuild-6 layout, read from the abstract, so an estimate). The monitor is placed by the top as a fixed instance
inside the block's outline, and its own layout is the only Metal1 to Metal4 that the keep-out may hold. Its
connections come down from TopMetal2 through those openings, so its pins must be reached from Metal5 or above. The
top's placement checks must accept the monitor's overlap with the block.

The pins lie on the edge of the outline under the obstruction, and the top's router reaches each of them from
outside. Each pin carries the block's gate, diffusion and metal areas for the antenna check of the net that crosses
the edge.

Density and fill
----------------

The block holds no metal, Activ or GatPoly fill. Its only fill is the standard-cell fill ``sg13g2_fill_1`` to ``_8``
in the rows. Sign-off ran the kit's DRC deck without the density rules, so the block runs no density rule, and the
top level must add fill over the block's outline and run the kit's density rules on the chip. In the kit's layout
rules these are:

- global density of Metal1 to Metal5 between 35% and 60% (M1.j, M1.k and the same for Metal2 to Metal5), and of
  TopMetal1 and TopMetal2 between 25% and 70% (TM1.c, TM1.d, TM2.c, TM2.d)
- Metal1 to Metal5 with their fill between 25% and 75% of every 800 x 800 um window (M1Fil.h, M1Fil.k and so on)
- Activ between 35% and 55% globally and 25% to 65% per window (AFil.g to AFil.g3), GatPoly at least 15% globally
  (GFil.g)

Fill on Metal1 to Metal4 stays out of the keep-out. The keep-out covers 28% of an 800 x 800 um window, so the rest of
a window that holds it must reach 35% on Metal1 to Metal4 for the window's 25%, before the monitor's own metal.

Figures
-------

=======================================  ============================  ============================
Figure                                   Base, 7.8 ns                  Premium, 7.5 ns
=======================================  ============================  ============================
Periods of ``clk`` and ``axi_aclk``      7.8 and 15.6 ns               7.5 and 15.0 ns
Setup slack, slow (sign-off)             +1.685 ns (signoff-17)        +1.536 ns (signoff-17)
Hold slack, slow and fast (sign-off)     +0.220, +0.069 ns             +0.220, +0.068 ns
                                         (signoff-17)                  (signoff-17)
Shift-mode setup slack, slow, the        +3.885 ns (signoff-17)        +3.885 ns (signoff-17)
``scan_en`` tree
Own clock check, ``clk`` skew            0.195 ns slow, 0.103 ns       as the base, same tree
                                         fast (power-10)
Sign-off clock skew                      0.191 ns (signoff-17)         0.191 ns (signoff-17)
Power at the workload                    8.74 mW (signoff-17)          9.09 mW (signoff-17)
Static IR drop, worst rail               0.04%, 0.51 mV (signoff-17)   0.04%, 0.53 mV (signoff-17)
Cells without fill and diodes            35,852 and 4,072 spares       35,870 and 4,072 spares
                                         (power-10)
Cell area, spares included               840,328 um2 (signoff-17)      840,722 um2 (signoff-17)
Signal wire                              3.76 m (signoff-17)           3.76 m (signoff-17)
Spare clusters                           192, 100 um grid              as the base
Scan chains                              16, 138 to 517 flops          as the base
                                         (power-10)
Keep-out open on Metal5 and TopMetal1    84% and 93% (rebuild-6        as the base
                                         layout, estimate)
DRC and LVS                              clean (signoff-17), extra     clean (signoff-17), extra
                                         rules too (xdrc-base)         rules too (xdrc-premium)
Hand-off views check                     passed (signoff-17)           passed (signoff-17)
=======================================  ============================  ============================

Metal revision 1.2 differs from 1.1 only in these figures; its views are checked in the same way:

=======================================  ============================  ============================
Figure                                   Base 1.2, 7.8 ns              Premium 1.2, 7.5 ns
=======================================  ============================  ============================
Setup slack, slow (sign-off)             +0.383 ns (signoff-18)        +0.234 ns (signoff-18)
Hold slack, slow and fast (sign-off)     +0.224, +0.069 ns             +0.224, +0.068 ns
Power at the workload                    9.07 mW (signoff-18)          9.43 mW (signoff-18)
Scan chains                              16, 138 to 519 flops          as the base 1.2
Spare cells in use                       43 of 4,072, 1 of 20 gates    as the base 1.2
                                         open
``REVISION``                             0x12                          0x12
=======================================  ============================  ============================

The 150 MHz grade has base layers of its own, so each figure is its own. Its metal revision 1.3 and the derivative's
2.1 are in the last table below.

=======================================  =====================================================
Figure                                   150 MHz grade, 6.666 ns
=======================================  =====================================================
Periods of ``clk`` and ``axi_aclk``      6.666 and 13.332 ns
Setup uncertainty                        0.200 and 0.400 ns (3%), hold 0.05 ns
Setup slack, slow (sign-off)             +0.437 ns (signoff-19)
Hold slack, slow and fast (sign-off)     +0.208, +0.058 ns (signoff-19)
Shift-mode setup slack, slow, the        +4.106 ns, and +0.312 ns of hold at fast (signoff-19)
``scan_en`` tree
Own clock check, ``clk`` skew            0.274 ns slow, 0.127 ns fast (grade-4)
Sign-off clock skew                      0.270 ns (signoff-19)
Power at the workload                    10.38 mW (signoff-19)
Static IR drop, worst rail               0.064%, 0.77 mV (signoff-19)
Cells as placed, after routing           33,532 and 35,913, with 4,072 spares (grade-4)
Scan chains                              16, 138 to 517 flops (grade-4)
Spare cells                              as the base, 192 clusters, none in use
``REVISION``                             0x12
DRC and LVS                              clean (signoff-19), the kit's extra rules 0 markers (xdrc-grade)
Hand-off views check                     passed (signoff-19)
=======================================  =====================================================

4K derivative
-------------

The 4K derivative is a fourth layout, on base layers and an outline of its own, for pictures up to 4,096 samples wide
("Specification", section "4K derivative"). It has the ports, pin edges, modes, clocks and function of the 150 MHz
grade, with 256 pair columns in place of 128, so the top level treats it as a new block: its outline, pin positions,
keep-out, grid and views are its own. ``make views-4k`` writes its views into ``build/mbaff_context_4k/views``,
timed at 6.666 ns, with the 512-word macros' models.

=====================================  ============================================================================
Item                                   4K derivative
=====================================  ============================================================================
Outline                                2,280.48 x 1,712.34 um (3.905 mm2), 4:3
Core                                   2,229.60 x 1,659.42 um, inset 25.44 um and 26.46 um
Keep-out                               x = 1,278.24 to 1,762.08 um, y = 612.36 to 1,096.20 um (483.84 um square),
                                       no cells and no Metal1 to Metal4, as in the base
West pins (312)                        descriptors and the entropy port, y = 692.6 to 1,483.9 um
East pins (364)                        intra and vector ports, y = 228.1 to 1,686.3 um
South pins (149)                       AXI4-Lite, ``clk``, ``axi_aclk``, resets and scan, x = 820.3 to 1,459.7 um
Signal layers                          Metal2 to Metal5 inside, pins on Metal2 to Metal5; TopMetal2 is free
Supply pins                            25 ``VDD`` TopMetal1 straps at x = 90.44 + 90k um and 25 ``VSS`` straps 45 um
                                       west of them (k = 0 to 24), 3.2 um wide, from y = 26.24 um to 1,686.51 um
Macros                                 nine single-port 512-word SRAMs, joined to the grid inside the block
=====================================  ============================================================================

The clocks and port budgets are the 150 MHz grade's. The delay given outside the block is the first figure, and the
block keeps the rest of the period, less the setup uncertainty.

=======================================  ========  ================  ===============
Ports                                    Share     Outside (ns)      Inside (ns)
=======================================  ========  ================  ===============
Descriptors and entropy port             50%       3.333             3.133
Intra and vector ports                   40%       2.666             3.800
AXI4-Lite, ``axi_aclk`` at 13.332 ns     50%       6.666             6.266
``rst_n``, ``scan_in``, ``scan_out``     50%       3.333             3.133
=======================================  ========  ================  ===============

=======================================  =====================================================
Figure                                   4K derivative, 6.666 ns
=======================================  =====================================================
Setup slack, slow (sign-off)             +0.230 ns, an SRAM read (signoff-21)
Hold slack, slow and fast (sign-off)     +0.278, +0.060 ns (signoff-21)
Shift-mode setup slack, slow, the        +4.856 ns (signoff-21)
``scan_en`` tree
Own clock check, ``clk`` skew            0.229 ns slow, 0.121 ns fast (4k-3)
Sign-off clock skew, port skew           0.230 ns, 0.133 ns (signoff-21)
SRAM clock pins ahead of the flops       0.99 to 1.27 ns at slow (4k-3)
Power at the workload                    10.89 mW, 5.02 mW in the clock network (signoff-21)
Static IR drop, worst rail               0.073%, 0.88 mV (signoff-21)
Cells as placed                          35,183, with 5,050 spares in 238 clusters (4k-3)
Scan chains                              16, 138 to 518 flops (4k-3)
``REVISION``, ``PARAMS``                 0x20, 0x01000001 (256 pair columns in [24:16], ``PAIRS`` = 1)
DRC and LVS                              clean (signoff-21); extra rules clean outside the SRAMs (xdrc-4k)
Hand-off views check                     passed (``make views-4k``, timed at 6.666 ns)
``scan_en`` hold, fast                   +0.474 ns (``make timing-scan-enable-4k``)
=======================================  =====================================================

The workload that gives the power holds a picture of 40 and one of 256 pair columns. The derivative draws 0.51 mW
more than the 150 MHz grade at the same period, on a different workload, and the difference was not broken down.

Software tells the derivative from the 2,048-wide parts by ``PARAMS[24:16]``, which reads 256 and is 0 in the other
parts, and by ``REVISION`` 0x20, or 0x21 in metal revision 2.1. A driver that reads only ``PARAMS[15:8]`` gets 0
there.

Delivered layouts
-----------------

Metal revisions 1.3 and 2.1 change the metal layers alone, so outline, pins, grid, keep-out, cell counts and port
budgets are those of the layouts they were made from. Their views come from their own build folders
(``build/mbaff_context_rev13/views`` and so on), and each layout's own figures are:

=================================  ================  ================  ================  ================
Figure                             Base 1.3          Premium 1.3       150 MHz 1.3       4K 2.1
=================================  ================  ================  ================  ================
Period of ``clk``                  7.8 ns            7.5 ns            6.666 ns          6.666 ns
Setup slack, slow (ns)             +0.380            +0.232            +0.389            +0.230
Hold slack, slow and fast (ns)     +0.224, +0.069    +0.224, +0.069    +0.208, +0.058    +0.278, +0.060
Shift-mode setup slack, slow (ns)  +3.875            +3.875            +4.105            +4.856
Clock pins: lag and lead of        0.15 and 0.37 ns  0.15 and 0.37 ns  0.16 and 0.30 ns  0.07 and 0.35 ns
``axi_aclk`` (see "Clocks")
Sign-off clock skew (ns)           0.191             0.192             0.270             0.229
Own clock check, ``clk`` skew      0.196, 0.104      0.197, 0.104      0.274, 0.127      0.228, 0.121
slow and fast (ns)
Power at the workload (mW)         9.33              9.70              10.72             11.26
Static IR drop, worst rail         0.043%            0.045%            0.064%            0.073%
``REVISION``                       0x13              0x13              0x13              0x21
Sign-off run, with ``--record``    signoff-22        signoff-23        signoff-24        signoff-25
Release run                        release-11        release-12        release-13        release-14
=================================  ================  ================  ================  ================

Each passed its own checks (floorplan with the spares of every change made to it, scan, reset and clocks) and its
views check. The workload power rises by 0.26 to 0.37 mW over the layout each was made from. Each change opens one
spare group, whose 32 flops then take every clock edge, which cost 0.32 mW in revision 1.2; the rise was not broken
down here.


Building and checking
---------------------

Each revision's views come from one partial sign-off run for the parasitics, then four sessions of the layout tool
on the routed database, one for each corner's model, which also copies that corner's SPEF, and one for the abstract,
the netlist and the constraints, followed by a copy of the GDS. Most of the time of ``make views`` is
the extraction, and the logs stay in ``build/NAME/views_run``. ``make signoff`` writes both sets after the sign-off
of each revision.

The last step runs ``checks/views_check.py``, which holds every view to the routed DEF and fails when a view is
missing, empty, cut short or wrong:

- the GDS is the flow's GDS, byte for byte
- the abstract has the die's size, every port as a pin with the layout's layer and shape on its planned edge,
  ``VDD`` and ``VSS`` on TopMetal1 alone, every layer up to TopMetal1 closed outside the keep-out, Metal1 to Metal4
  closed over it as well, and nothing on TopMetal2, with the areas computed exactly
- the netlist has the layout's ports, every placed cell but fill under its own name and master, and nothing else
- each model has its corner's voltage and temperature, every port with its direction, both clocks as clocks, an arc
  from the right clock on every output and setup and hold arcs on every input that is read, and the median clock to
  output falls by a tenth or more from slow to typical and from typical to fast
- each SPEF is complete, names every port and exactly the layout's routed nets, and the total capacitance falls from
  slow to typical to fast
- each SDC has both clocks at the mode's period for the revision, ``scan_en`` held at 0 in the functional mode and
  free in the shift mode, and on every port a least delay of 0 and a largest delay of exactly its side's share of the
  period, both on the port's own clock

``make views-selftest`` runs the check on twelve faulty copies of the built views, and each must fail: a truncated
model, the slow model under the fast name, a lost pin, a 5 x 5 um hole in the Metal2 obstruction over the keep-out, a
missing typical model, one cell of another master in the netlist, one net missing from a SPEF, the fast SPEF under
the slow name, one port with another side's share, a missing shift SDC, a shift SDC that holds ``scan_en``, and the
base checked at the premium period.
