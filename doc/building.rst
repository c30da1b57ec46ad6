Building
========

The block is built by make from its own checkout and the installed tools. Each stage of the flow reads the database
of the stage before and writes its own into the build folder of its layout, and a stage runs again when the hash of
its inputs and settings changes, whatever the file dates say. Every layout has a build folder of its own:

=============  ======================================
Layout         Build folder
=============  ======================================
base 1.1       ``build/mbaff_context``
premium 1.1    ``build/mbaff_context_premium``
base 1.2       ``build/mbaff_context_rev12``
premium 1.2    ``build/mbaff_context_premium_rev12``
150 MHz        ``build/mbaff_context_150mhz``
4K derivative  ``build/mbaff_context_4k``
base 1.3       ``build/mbaff_context_rev13``
premium 1.3    ``build/mbaff_context_premium_rev13``
150 MHz 1.3    ``build/mbaff_context_150mhz_rev13``
4K 2.1         ``build/mbaff_context_4k_rev21``
=============  ======================================

Test command
------------

CI runs ``.ci/run``, which checks that the tools are installed (``make tools-present``) and then runs::

    make ci

The test command runs these steps in turn, each with its log in ``build/ci``, and fails when any of them fails:

- ``ci-signoff``: sign-off's lock, design, bench, coverage and mutants items on the RTL
- ``ci-rev12``: the design and bench items on the patched copy of metal revision 1.2
- ``ci-grade``: the 150 MHz grade's configuration read by sign-off, and its lock item. The grade is laid out from
  the base's routed pins, which CI does not build, so its flow is left to ``make signoff``
- ``ci-4k``: the 4K derivative's configuration read by sign-off, and its lock, design and bench items on the
  derivative's copy. Its layout is left to ``make signoff``
- ``ci-mend``: the configurations of the four layouts of metal revisions 1.3 and 2.1 read by sign-off, and the
  design and bench items on the mended copies (with the lock item on the derivative's). Their layouts are left to
  ``make signoff``
- ``ci-flow``: the flow through detailed placement and the equivalence check of the placed netlist against the RTL,
  failing on any constraint that matches nothing in the logs
- ``check-floorplan`` and ``check-floorplan-selftest``
- ``check-spare-gate`` and ``check-spare-gate-selftest``
- ``ci-early``: sign-off's early run on the placed DEF

The closing line counts the steps that passed and failed.

Sign-off build
--------------

``make signoff`` rebuilds every configuration from a clean checkout and signs each one off with its own checks. One
whole sign-off run takes tens of minutes, and only one may run on the machine at a time. Each step below runs
whatever the verdict of the step before, and any failure fails the target:

#. The base is built to GDS, with its layout picture and routed timing.
#. ``signoff-base`` runs the whole sign-off of the base configuration, then the floorplan, scan shift, reset and clock
   checks.
#. ``views`` writes and checks the base's hand-off views, and ``timing-scan-enable`` reports its ``scan_en`` paths.
#. ``signoff-premium`` runs both ECO rounds on the routed base, each from sign-off's own extraction of its input,
   writes the premium GDS, proves the premium netlist equal to the RTL, runs the whole sign-off of the premium
   configuration and then the ECO budget, scan shift, reset and clock checks at 7.5 ns.
#. ``views-premium`` and ``timing-scan-enable-premium`` do the same as step 3 for the premium revision.
#. ``signoff-rev12`` makes the patched copy and its synthesis, changes the base's routed layout in metal, proves the
   changed netlist equal to the patched RTL, runs the whole sign-off of the base 1.2 configuration and then
   ``check-rev12``.
#. ``views-rev12`` and ``timing-scan-enable-rev12`` follow.
#. ``signoff-premium-rev12``, ``views-premium-rev12`` and ``timing-scan-enable-premium-rev12`` do the same for
   premium 1.2, made from the premium revision's last ECO round and checked at 7.5 ns.
#. ``signoff-150mhz`` synthesizes the patched copy at 6.666 ns and lays the 150 MHz grade out to GDS with the base's
   pins, proves its netlist equal to the patched RTL, runs the whole sign-off of its configuration and then
   ``check-150mhz``. ``views-150mhz`` and ``timing-scan-enable-150mhz`` follow, timed at 6.666 ns.
#. ``signoff-4k`` makes the 4K derivative's copy, lays it out to GDS on its own outline, proves its netlist equal to
   its RTL, runs the whole sign-off of its configuration and then ``check-4k``. ``views-4k`` and
   ``timing-scan-enable-4k`` follow, timed at 6.666 ns.
#. ``signoff-rev13``, ``signoff-premium-rev13``, ``signoff-150mhz-rev13`` and ``signoff-4k-rev21`` each make the
   mended copy, change the layout of base 1.2, premium 1.2, the 150 MHz grade or the 4K derivative in metal,
   prove the changed netlist equal to the mended RTL, run the whole sign-off of its configuration and then its own
   checks. Each is followed by its views and ``scan_en`` report.
#. ``crossing-paths`` reports the clock crossings of these four layouts on the extraction of their runs.

``make signoff SIGNOFF_ARGS=--record`` passes ``--record`` to each whole run, which writes the figures of each
configuration to ``runs/signoff.csv``.

Targets
-------

Targets of the base write into its build folder. A target of another layout writes into that layout's folder.

=====================================  ===============================================================================
Target                                 Builds or checks
=====================================  ===============================================================================
``synth``                              synthesis of the RTL to ``1_synth.v``, from a copy of the RTL that the
                                       equivalence check also reads
``floorplan``                          outline, keep-out, macros and pins (``2_floorplan.odb``)
``place``                              power grid, scan flop swap, spare cells, global placement, scan stitching and
                                       detailed placement (``7_place.odb`` and ``7_place.def``)
``timing-placed``                      placed timing with ideal clocks at 7.8 and 7.5 ns (``timing_placed.txt``)
``equivalence``                        the placed netlist proved equal to the RTL
``picture``                            placement picture, ``doc/images/placement.png``
``spares-picture``                     the spare clusters alone with the macros and rows, ``doc/images/spares.png``
``cts``                                clock trees and hold repair (``8_cts.odb``)
``timing-cts``                         timing after the trees at both periods, functional mode
``route``                              global and detailed routing, with nets that sign-off's extractor would find in
                                       pieces routed again up to three times (``10_route.odb``)
``final``                              fill, power-grid and antenna checks (``final.odb``, ``final.def``, ``final.v``)
``gds``                                the GDS merged from the routed DEF (``final.gds``)
``timing-routed``                      routed timing at both periods on the flow's extraction, functional mode
``layout-picture``                     layout picture, ``doc/images/layout.png``
``eco``                                both ECO rounds on the routed base at 7.5 ns and the premium GDS
``eco-equivalence``                    the premium netlist proved equal to the frozen RTL
``eco-frozen``                         ``signoff/mbaff_context_premium.moved.toml``, the cells that the rounds moved
``check-eco``                          the rounds' budget and frozen items, against the base DEF
``check-eco-selftest``                 ``check-eco`` on planted faults, each of which must fail it
``rev12-source``                       the patched copy of the RTL, model and bench, with a design file of its own
``rev12``                              metal revision 1.2 of the base from its routed layout, and the synthesis of the
                                       patched copy
``rev12-premium``                      metal revision 1.2 of the premium revision from its last ECO round
``rev12-equivalence``                  both changed netlists proved equal to the patched RTL
``rev12-paths``                        setup and hold of the change's new paths at slow and fast in both modes, on the
                                       extraction and constraints of each changed revision's sign-off run
``rev12-mutants``                      mutants of the new RTL lines, one at a time
``rev12-picture``                      the changed base's spare clusters with the spares that the change uses,
                                       ``doc/images/spares_rev12.png``
``grade``                              final layout, GDS and routed timing of the 150 MHz grade at 6.666 ns
``grade-STAGE``                        any stage of the base by its name, run for the grade on the patched copy with
                                       the grade's constraints (``grade-place``, ``grade-route``,
                                       ``grade-timing-placed``). ``grade-layout-picture`` writes
                                       ``doc/images/layout_150mhz.png``. A second seed is ``make grade-groute
                                       GRADE_BUILD=build/grade_seed2 GRADE_SEED=2``.
``grade-equivalence``                  the grade's netlist proved equal to the patched RTL, with the hints of its own
                                       synthesis
``signoff-150mhz``                     the grade built, proved and signed off by one whole run, then
                                       ``check-150mhz``
``check-150mhz``                       own checks of the grade: floorplan on its placed DEF, scan, reset on the
                                       patched RTL and its netlist, clocks at 6.666 ns
``views-150mhz``                       hand-off views of the grade in ``build/mbaff_context_150mhz/views``, timed at
                                       6.666 ns on the grade's constraints
``timing-scan-enable-150mhz``          worst ``scan_en`` paths of the grade
``derivative-source``                  the 4K derivative's copy: the RTL, model and bench with metal revision 1.2's
                                       patches and then those of ``eco/4k``, with a design file of its own
``derivative``                         final layout, GDS and routed timing of the 4K derivative at 6.666 ns
``derivative-STAGE``                   any stage of the base by its name, run for the derivative on its copy with its
                                       own settings (``derivative-place``, ``derivative-groute``).
                                       ``derivative-layout-picture`` writes ``doc/images/layout_4k.png``. A second
                                       seed is ``make derivative-groute DERIVATIVE_BUILD=build/4k_seed2
                                       DERIVATIVE_SEED=2``.
``derivative-equivalence``             the derivative's netlist proved equal to its RTL, with the hints of its own
                                       synthesis
``derivative-bench-long``              the derivative's 256 by 128 picture and its picture with every unit at 64 cycles
                                       a macroblock, on its RTL, runs that sign-off's run list leaves out
``derivative-path-slews``              the slowest edge on each of the derivative's ten worst setup paths, and on the
                                       ten worst that start at a register or port
``signoff-4k``                         the derivative built, proved and signed off by one whole run, then ``check-4k``
``check-4k``                           own checks of the derivative: floorplan with its own macro roles, scan, reset
                                       on its RTL and its netlist, clocks at 6.666 ns
``views-4k``                           hand-off views of the derivative in ``build/mbaff_context_4k/views``, timed at
                                       6.666 ns
``timing-scan-enable-4k``              worst ``scan_en`` paths of the derivative
``rev13-source``, ``rev21-source``     the mended copies: metal revision 1.2's copy with ``eco/rev13``, and the
                                       derivative's copy with ``eco/rev21``
``rev13``, ``rev13-premium``,          the layouts of metal revisions 1.3 and 2.1, changed in metal from base 1.2,
``grade13``, ``rev21``                 premium 1.2, the grade and the derivative, with the references of their
                                       equivalence checks
``mend-equivalence``                   the four changed layouts built, then their netlists proved equal to their
                                       mended copies
``signoff-rev13``,                     the whole sign-off of each changed layout, then ``check-rev13`` and so on:
``signoff-premium-rev13``,             floorplan with the spares of every change made to it, scan over its chain
``signoff-150mhz-rev13``,              list, reset on the mended RTL and the changed netlist, clocks at its period
``signoff-4k-rev21``
``views-rev13`` and the like           hand-off views of each changed layout
``crossing-paths``                     the worst setup and hold paths each way between ``clk`` and ``axi_aclk``
                                       at slow and fast, on the extraction of each changed layout's run
``sram-paths``                         the macros' clock arrivals and their read and write paths at the slow corner,
                                       on a placed database with estimated wires or a routed one with its extraction
                                       (``SRAM_PATHS_DB``, by default the base's ``final.odb``, and
                                       ``SRAM_PATHS_SPEF``)
``signoff``                            every configuration from a clean checkout, signed off with its own checks,
                                       views and ``scan_en`` report (see above)
``signoff-base``                       one whole sign-off run of the base, then the floorplan, scan, reset and clock
                                       checks
``signoff-premium``                    the same for the premium revision, with ``check-eco`` in place of the floorplan
                                       check
``signoff-rev12``                      the same for base 1.2, with ``check-rev12``
``signoff-premium-rev12``              the same for premium 1.2, with ``check-premium-rev12``
``check-rev12``                        own checks of base 1.2: floorplan with the spare mapping, scan over the
                                       change's chain list, reset on the patched RTL and the changed netlist, clocks
``check-premium-rev12``                the same for premium 1.2, its clocks read at 7.5 ns
``views``                              hand-off views of the base (GDS, LEF, Liberty and SPEF at three corners,
                                       netlist, SDC of both modes) in ``build/mbaff_context/views``, held to the
                                       routed DEF by the views check
``views-premium``                      the same for premium 1.1, timed at 7.5 ns
``views-rev12``                        the same for base 1.2
``views-premium-rev12``                the same for premium 1.2, timed at 7.5 ns
``views-selftest``                     the views check on faulty copies of a built set of views, each of which must
                                       fail it
``timing-scan-enable``                 worst ``scan_en`` paths of the base at the shift clock, setup and hold at the
                                       slow and fast corners, on sign-off's extraction
``timing-scan-enable-premium``         the same for premium 1.1
``timing-scan-enable-rev12``           the same for base 1.2
``timing-scan-enable-premium-rev12``   the same for premium 1.2
``check-floorplan``                    the placed DEF against the floorplan and scan targets: macro orientation,
                                       keep-out blockages and emptiness, utilization, pin sides, scan chains, spare
                                       cells, revision pairs, routing layers
``check-floorplan-selftest``           ``check-floorplan`` on planted faults, each of which must fail it
``check-floorplan-rev12``              the floorplan check of base 1.2 with its spare mapping and chain list
``check-floorplan-premium-rev12``      the same for premium 1.2
``check-floorplan-rev12-selftest``     the floorplan selftest with its faults planted in base 1.2
``check-spare-gate``                   the timer's view of a spare clock gate's enable: a tied enable stops the clock,
                                       and one from a flop held in reset does not
``check-spare-gate-selftest``          the same with the second enable tied, which must fail
``check-scan``                         scan shift simulation through every chain of the routed netlist
``check-scan-selftest``                ``check-scan`` on planted faults
``check-reset``                        four-state simulation in which no control output may be unknown after reset, on
                                       the RTL and on the routed netlist
``check-reset-selftest``               ``check-reset`` on planted faults
``check-clocks``                       clock skew and insertion delay at slow and fast
``check-clocks-selftest``              ``check-clocks`` on planted faults
``ci``                                 the test command
``ci-signoff``                         sign-off's lock, design, bench, coverage and mutants items
``ci-rev12``                           sign-off's design and bench items on the patched copy of metal revision 1.2
``ci-grade``                           the grade's configuration validated and its lock item
``ci-4k``                              the derivative's configuration validated, and sign-off's lock, design and bench
                                       items on its copy
``ci-flow``                            the flow through detailed placement and the equivalence check, failing on a
                                       constraint that matches nothing
``ci-early``                           sign-off's early run on the placed DEF
``tools-present``                      stops at once when a tool of the flow is missing, and prints each tool's
                                       version
``spare-trial``                        a metal-only trial on a copy of the routed base, which opens one spare group
                                       and wires a spare flop into a path, with a partial sign-off run of the result
=====================================  ===============================================================================

Two more commands are run by hand. ``python3 flow/power_breakdown.py FOLDER OUT`` breaks down the workload power of a
sign-off folder, and ``signoff/extra_drc.toml`` runs the kit's extra DRC rules on a named 2,048-wide layout and
``signoff/extra_drc_4k.toml`` on the 4K derivative's.
