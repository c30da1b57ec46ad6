Metal revision 1.2
==================

Metal revision 1.2 adds ``STATUS.descriptor_error`` and ``REVISION`` 0x12 to both routed 1.1 layouts with spare
cells alone (``doc/eco.rst``, section "Metal revision 1.2"). Each trial below ran ``make rev12`` on the base's
release 1.2 layout (about three minutes to GDS) and a partial sign-off run of the change's configuration. The
premium revision then took the same script unchanged.

Trials
------

=======  ==================================================  ====================================================
Run      Change                                              Result
=======  ==================================================  ====================================================
rev12-1  descriptor bits from the input buffers' nets         setup -0.485 ns at 7.8 ns, ``pair_data[3]`` into the
                                                             sticky register
rev12-2  descriptor bits from the pins                        setup met, sign-off's ``port_buffers`` fails on 15
                                                             ports
rev12-3  a spare buffer at each descriptor pin, the rest of   one antenna diode placed over two fill cells; the
         the descriptor signals behind the port buffers       script's own check stopped
rev12-4  antennas mended by bridges alone                     frozen, electrical, parasitics, slack and clocks pass;
                                                             setup +0.381 ns
eq-1     (rev12-1 layout) equivalence to the patched RTL      NOT-EQUIVALENT at ``s_axi_rdata[0]``: the REVISION
                                                             tie pairs were not in the bindings
rev12-5  group opened from a free tie-high beside the gate   frozen passes, but its figures give 1 cell added and 2
                                                             removed
rev12-6  an existing tie-high; the revision ties trade nets   cells added, removed, moved and resized all 0
=======  ==================================================  ====================================================

- **rev12-1.** The input buffers of the descriptor port drive wires of about 1.2 mm to the queue. The new loads
  came on those nets, whose slew was 1.24 ns::

      3  197.2883    1.2416    0.9614    6.7729 ^ input15891/X (sg13g2_buf_1)
      2   21.6292    0.4268    0.6825    7.4555 v spare_r11_c01_xnor2_0/Y (sg13g2_xnor2_1)
                                         -0.4847   slack (VIOLATED)

- **rev12-2.** Taken at the pins, the compare met timing, but sign-off requires that a port meet nothing but a
  buffer: ``fail port_buffers: 15 ports meet logic with no buffer or pad between``. The change now has a spare
  ``buf_2`` at each of the fourteen field pins, ``pair_valid`` comes from its input buffer's net, which is short, and
  ``pair_ready`` from the net ahead of its output buffer.
- **rev12-3.** The detailed router's antenna repair inserted ``sg13g2_antennanp`` over two fill cells (``GRT-0015
  Inserted 1 diodes``). ``detailed_route -bridge_antennas`` mends antennas in metal alone: 11 bridges on 9 nets.
- **eq-1.** The first equivalence run caught the missing ``REVISION`` swap. The bindings now name both tie pairs.
- **rev12-5.** Sign-off's frozen figures count only cells with a connected pin. The tie-high beside each spare gate
  and the unused tie of each revision pair have open outputs, so giving the first a net read as an added cell and
  leaving the second without one as a removed cell, although ``base_layers`` found no change. The group is now
  opened from the nearest tie-high that already drives a net (the tie of a window register), and each revision pair
  trades its two nets, so that the unused tie keeps an open net as before.

Sign-off
--------

The whole runs of both configurations on the rev12-6 layouts passed every check but ``record``, which needs a first
``--record`` run and is written by the release's clean ``make signoff``::

    PASS  equiv        6 of 6 items passed, 298 s
    PASS  frozen       8 of 8 items passed, 357 s
    PASS  rtl          6 of 6 items passed, 433 s
    PASS  lvs          12 of 12 items passed, 997 s
    PASS  drc          3 of 3 items passed, 1039 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=9.0663 period_ns=7.8 setup_slack_ns=0.38331 hold_slack_ns=0.068992 ...
    figures: ... power_mw=9.4295 period_ns=7.5 setup_slack_ns=0.23357 hold_slack_ns=0.068491 ...
    SIGNOFF FAIL mbaff_context_rev12 (not signed off): 30 passed; failed: record

============================================  ==============  ==============  ==============  ==============
Figure                                        Base 1.1        Base 1.2        Premium 1.1     Premium 1.2
============================================  ==============  ==============  ==============  ==============
Setup slack, slow                             +1.685 ns       +0.383 ns       +1.536 ns       +0.234 ns
Hold slack, slow and fast                     +0.220,         +0.224,         +0.220,         +0.224,
                                              +0.069 ns       +0.069 ns       +0.068 ns       +0.068 ns
Skew of ``clk``, sign-off                     0.191 ns        0.191 ns        0.191 ns        0.191 ns
Workload power                                8.74 mW         9.07 mW         9.09 mW         9.43 mW
Spares' share of the power (base)             0.180 mW        0.502 mW        ..              ..
Nets rerouted, sign-off's count               ..              106             ..              106
Nets touched by the change, their wire        ..              101, 14.1 mm    ..              101
New nets, their wire                          ..              43, 5.9 mm      ..              43
============================================  ==============  ==============  ==============  ==============

The 1.1 columns are run signoff-17. The change touched 101 nets of the base, which the script rerouted; sign-off
counts 106 nets whose wires differ, the others being neighbours that the router moved. Each build's
``final_nets.txt`` lists every touched net with its pins and wire length:

=====================================  =====  ========  ==========================================
Touched nets (base)                    Nets   Wire      Longest
=====================================  =====  ========  ==========================================
New nets of the change                 43     5.90 mm   ``rev12_sticky_far``, 820 um
Descriptor pins, to the spare buffers  14     5.14 mm   ``pair_data[22]``, 557 um
Other nets of the layout               15     2.26 mm   the ``STATUS`` decode, 444 um
Spare tie nets that lost a load        29     0.83 mm   48 um
=====================================  =====  ========  ==========================================
 The
own checks on both changed layouts passed: the floorplan check with the mapping (43 spares used, 1 gate opened, 2
pairs swapped, chains 138 to 519), scan shift over the change's chain list (16 chains, chain 10 at 519), reset on the
patched RTL and on each netlist, and the clock check (``clk`` skew 0.196 ns slow, 0.103 ns fast). The views check
passed on both sets of views. The patched bench passed every run, coverage was 98.7% of lines and 97.5% of branches,
sign-off's mutants gave 28 of 30 and 20 of 20 with the two survivors of release 1.2, and one drawn mutant fell in the
new logic and was caught. ``tests/rev12_mutants.sh`` caught all thirteen mutants of the new lines.

Not checked
-----------

- The kit's extra DRC rules and the density rules were not run on the changed layouts.
- The mapping places gates by distance alone. Timing was read only after routing, by sign-off.
- The change was not tried with a third placement seed, since it starts from the released layouts.
