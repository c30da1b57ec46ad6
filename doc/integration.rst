Integration notes
=================

``mbaff_context`` goes to the chip as one hardened block in IHP SG13G2, with an outline of 2,009.76 x 1,508.22 um and
eight SRAMs inside. There are two revisions of the same RTL. The base runs at 7.8 ns, and the premium revision at
7.5 ns is a timing ECO on the routed base, which keeps the outline, macros, pins, keep-out, power grid and
clock-tree topology. The top level can therefore place either revision in the same spot and wire it the same way.

Each revision comes with the views below. ``make views`` writes the base's into ``build/mbaff_context/views`` and
``make views-premium`` writes the premium revision's into ``build/mbaff_context_premium/views``, each from its own
routed database and the parasitics that the revision's last whole sign-off run extracted from it. ``make signoff``
writes both sets after its sign-off runs.

=============================  ==============================================================================
File                           Contents
=============================  ==============================================================================
``mbaff_context.gds``          the layout with the cells and SRAMs merged in, as the flow writes it
``mbaff_context.lef``          abstract: outline, pins with their antenna data, supply pins, obstructions
``mbaff_context_slow.lib``     timing model of the functional mode at the slow corner
``mbaff_context_typ.lib``      the same at the typical corner
``mbaff_context_fast.lib``     the same at the fast corner
``mbaff_context.v``            routed netlist without fill cells
``mbaff_context_CORNER.spef``  parasitics of the routed block, one file for each of the three corners
``mbaff_context_func.sdc``     constraints of the functional mode at the revision's period
``mbaff_context_shift.sdc``    constraints of the scan shift mode
=============================  ==============================================================================

Corners and timing models
-------------------------

=======  ==================================  ====================================  ===========================
Corner   Cells                               SRAMs                                 Sign-off
=======  ==================================  ====================================  ===========================
slow     ``sg13g2_stdcell_slow_1p08V_125C``  ``RM_IHPSG13_1P_*_slow_1p08V_125C``   setup and hold
typ      ``sg13g2_stdcell_typ_1p20V_25C``    ``RM_IHPSG13_1P_*_typ_1p20V_25C``     none, figures are estimates
fast     ``sg13g2_stdcell_fast_1p32V_m40C``  ``RM_IHPSG13_1P_*_fast_1p32V_m55C``   hold
=======  ==================================  ====================================  ===========================

- Each model is written in a session that loads its corner alone. With several corners loaded, the fast model takes
  the slow corner's clock to output, which would hide hold misses at the top.
- The models are written from a copy of the functional constraints without ``set_driving_cell``, so that no arc
  holds the delay of a driver that the top replaces with its own.
- They cover the functional mode, with ``scan_en`` held at 0. Scan shift is timed at the top from the netlist, the
  SPEF and the shift constraints.
- The SPEF files are sign-off's own, one for each corner, with maximum RC at slow and minimum RC at fast. The
  models are timed on them, so they agree with the block's sign-off. For flat timing, the netlist is linked under
  the top and each SPEF is read with ``-path`` and the instance name.

Each input that is read has setup and hold arcs against its clock, and each output a clock-to-output arc. The
reserved input bits, which the interface note says are ignored, have no arc, and neither has ``scan_en``, which the
functional mode holds at 0. No input reaches an output without a register.

Clocks
------

``clk`` and ``axi_aclk`` must come from one source. ``axi_aclk`` runs at half the core clock, and its rising edges
must reach the block's pin together with every other rising edge of ``clk``. Inside the block the AXI tree is
balanced to the core registers that exchange data with it, and those crossings are timed as single core-cycle paths.
Their hold slack on the routed base at the fast corner, with sign-off's parasitics, is 0.204 ns from ``clk`` to
``axi_aclk`` and 0.266 ns the other way, so the two pins must see their edges within 0.15 ns of each other.

The models give each clock's insertion delay from its pin, which the top's tree must allow for. The minimum on
``clk`` is that of the clock gates, which sit higher in the tree than the registers. Figures are for the routed base
(sign-off run signoff-9) at the smallest input slew of the models' tables.

==========  =======================  =======================  =======================  ====================
Clock       Slow, min / max (ns)     Typ, min / max (ns)      Fast, min / max (ns)     Pin load, slow (pF)
==========  =======================  =======================  =======================  ====================
clk         0.87 / 1.55              0.57 / 0.99              0.40 / 0.67              0.104
axi_aclk    1.62 / 1.62              1.01 / 1.02              0.69 / 0.70              0.009
==========  =======================  =======================  =======================  ====================

Ports
-----

Every signal port is a pin on the outline's edge. The share of the clock period that the constraints leave outside
the block is the top's budget for the path to or from the partner.

====================================  =====  ==============  ========  ===========================
Ports                                 Edge   Layers          Clock     Outside the block, in / out
====================================  =====  ==============  ========  ===========================
``pair_``, ``entropy_`` (312)         west   Metal3, Metal5  clk       50% / 50%
``intra_``, ``vector_`` (364)         east   Metal3, Metal5  clk       40% / 40%
``s_axi_``, ``axi_aresetn`` (113)     south  Metal2, Metal4  axi_aclk  50% / 50% of its period
``rst_n``, ``scan_in``, ``scan_out``  south  Metal2, Metal4  clk       50% / 50%
``clk``, ``axi_aclk``, ``scan_en``    south  Metal2, Metal4
====================================  =====  ==============  ========  ===========================

``scan_en`` is held at 0 in the functional mode, and in the shift mode every port has half of the 20 ns period
outside the block. One scan chain holds the AXI registers, so one ``scan_out`` pin launches from ``axi_aclk``, as its
arc in the models shows.

Power
-----

The block's supply pins are its TopMetal1 straps, 22 for ``VDD`` and 22 for ``VSS``, 3.2 um wide at a pitch of
90 um, each ``VSS`` strap 45 um west of a ``VDD`` strap, from y = 26.24 um to 1,481.98 um. The top joins them from
its TopMetal2 straps by a macro grid with only ``add_pdn_connect``. TopMetal2 is free over the whole block. The
SRAM supplies are joined inside the block.

Static drop adds across the levels. The block's share is about 12 mV of the 36 mV limit, as derived in "Floorplan
and placement", section "Power grid", and the top has the rest.

Abstract and keep-out
---------------------

The abstract closes Metal1 to TopMetal1 over the whole outline except the keep-out. The pins lie on the edge under
that obstruction, and the top's router reaches each of them from outside the outline. Each pin carries the block's
gate, diffusion and metal areas for the antenna check of the net that crosses the edge.

The keep-out for the chip's process and voltage monitor lies at x = 1,126.56 to 1,552.80 um and y = 540.54 to
967.68 um in the block's coordinates. The block has no cells and no Metal1 to Metal4 shapes there, and the abstract
leaves those layers open. The block's Metal5 signals and straps and its TopMetal1 straps pass over the keep-out, and
the abstract gives them there as their own shapes grown by one pitch. On the routed base they cover 13% (Metal5) and
7% (TopMetal1) of the keep-out, so the monitor's connections can come down from TopMetal2 between them. The monitor
is placed by the top as a fixed instance inside the block's outline, and the top's placement checks must accept
that overlap.

Building and checking
---------------------

The views come from four sessions of the layout tool on the routed database, one for each corner's model, which
also copies that corner's SPEF, and one for the abstract, the netlist and the constraints, followed by a copy of the
GDS. ``make views`` takes about a minute, and the logs stay in ``build/NAME/views_run``.

The last step runs ``checks/views_check.py``, which compares every view with the routed DEF and fails when a view is
missing, empty, cut short or wrong. It checks:

- the GDS is the flow's GDS, byte for byte
- the abstract has the die's size, every port as a pin with the layout's layer and shape on its planned edge,
  ``VDD`` and ``VSS`` on TopMetal1 alone, every layer up to TopMetal1 closed outside the keep-out, Metal1 to Metal4
  open inside it, and nothing on TopMetal2
- the netlist has the layout's ports and no fill cell
- each model has its corner's voltage and temperature, every port with its direction, both clocks as clocks, an arc
  from the right clock on every output and setup and hold arcs on every input that is read, and the median clock to
  output falls by a tenth or more from slow to typical and from typical to fast
- each SPEF is complete and names every port
- each SDC has both clocks at the mode's period, ``scan_en`` held, and a delay on every port

``make views-selftest`` runs the check on six faulty copies of built views (a truncated model, the slow model under
the fast name, a lost pin, a closed keep-out, a missing SDC and the wrong period), and each must fail.

Parasitics
----------

The flow's own extraction, which the flow uses for its routed timing, takes 2 ohm for a Via1 to Via4 cut where the
technology LEF gives 20, and reads shorter clock trees than sign-off does. On the routed base it read setup at
+1.108 ns where sign-off read +0.612 ns. The views therefore take sign-off's parasitics, and the rule that writes
them fails when those are missing or older than the routed DEF. The slow model's session reads the same worst setup
slack as sign-off (+0.612 ns on the base).
