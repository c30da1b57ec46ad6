Clock tree and routing
======================

These runs took the placed block (``PAIRS`` = 1, 33,827 cells) through the clock tree, global and detailed routing,
fill and the GDS merge, and then through sign-off. They ran with the flow of that time, which took its wire values
from the platform's script and its routing adjustments by trial. Both have since been replaced
(``runs/correlation.rst``, ``runs/routability.rst``). Each run is named in the runs table by its first word.

Clock tree
----------

cts-1 gave the tree builder a buffer distance of 160 um, the figure for the root that the sign-off command's help
on closing gives for IHP (section "ihp-sg13g2"). The builder then
chained its buffers across the die::

    [INFO CTS-0018]     Created 3197 clock buffers.
    [INFO CTS-0017]     Max level of the clock tree: 32.
    [INFO CTS-0901]  Latency 4202.1 - 4694.4 ps, skew 492.2 ps, largest slew at a register 309.1 ps

Without the distance the same builder made 1,388 buffers in 8 levels at 1.38 to 1.58 ns, so we dropped the
setting.

cts-2 hung the SRAM clock pins straight on the nearest tree nets and missed 7.8 ns by 0.060 ns on the read path of
``u_mvd48``. The path went from ``A_DOUT[23]`` through ``rebuffer18890`` (``sg13g2_buf_1``), placed 280 um north of
the pin across ``u_mvd64``, and back to its capture flop 20 um from the pin. Two faults of the placed database lay
behind it:

- The platform's SRAM Liberty gives ``A_DOUT`` a capacitance limit of 6.4e-14 pF, where the kit's reads 0.064 pF.
  Placement repair therefore buffered 427 of the 448 read nets, and in the capture pocket these buffers landed up to
  396 um from their pins.
- The capture strips are placement regions, and the legalizer keeps every other cell out of them. With both strips
  in the pocket, no buffer could stand there, and the SRAM inputs of ``u_mv2`` and ``u_mvd48`` were driven from above
  the west band. Their slews reached 1.47 ns against a limit of 0.595 ns.

The tree stage now removes the read-net buffers, keeps the read nets from later repairs, and drops the strips once
their flops are placed. It also hangs each SRAM clock on its own ``sg13g2_buf_8`` beside the pin, fed from the tree
net that times nearest to 0.5 ns ahead of the register mean, and delays the AXI tree by ten buffers to the core
tree's mean at the 56 crossing registers. In cts-3 the heaviest read net carries 40 fF (31 fF extracted after
routing), and no slew limit fails.

Routing
-------

route-1 was the first detailed route. The router left 434 violations, all between ``VDD`` and ``VSS``::

    Violations left: 398 Metal Spacing on Metal5, 36 Short on Metal4.

- The 398 spacing faults lay where a TopMetal1 strap crosses a core Metal5 strap of the other net. The Metal5
  offset of 50.33 um put each strap centre 1.17 um above a rail instead of in the middle of the row (1.89 um), and
  the Metal5 pad of the rail's via stack came within 0.18 um of the strap, under the 0.21 um of the LEF. The offset
  is now 51.03 um (13.5 rows).
- The 36 shorts lay along y = 344.02 um, where ``u_mvd48`` and ``u_mvd64`` touched back to back and the Metal4
  supply pins of one met those of the other net. The macros now stand 2 um apart.

route-1 also showed soft overflow in global routing. With the adjustments that the same help gives (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) the first pass left 206 tracks over the derated capacity, 138 of them on Metal2. The overflow
sat at the north-west corner of the keep-out and in the 25 um margin west of the band, where vertical capacity is
scarce. Metal2 at 0.5 left 64 tracks, 39 of them on Metal3 at the keep-out corner, and Metal3 at 0.4 then left 42,
all beside free tracks. We kept these two values.

route-2 and route-3 routed clean. route-3 (SRAM taps within 900 um, so that ``u_flags16`` in the north-west corner
also finds an early tap) leaves 8 tracks over the derated capacity in the margin west of ``u_mvd64``, where the
capture flops' outputs leave the pocket. The detailed router closes there with no violation.

======================================  ==========  ==========  ==========
Figure                                  route-1     route-2     route-5
======================================  ==========  ==========  ==========
Global overflow (tracks, derated)       42          0           48
Router violations                       434         0           0
Antenna violations after fill           0           0           0
Setup slack at 7.8 ns, extracted        not timed   +1.255 ns   +1.593 ns
Setup slack at 7.5 ns, extracted        not timed   +1.061 ns   +1.399 ns
Hold slack, fast corner                 not timed   +0.072 ns   +0.064 ns
======================================  ==========  ==========  ==========

route-5 is the layout of the frozen RTL. Its global overflow lies in the die margin west of the band and in the
corridor between the band and the keep-out, and moves between 0 and 48 tracks from one placement to the next, while
the detailed router closes clean each time.

Sign-off
--------

signoff-1 ran the timing and layout checks that the flow decides on route-2 (``--only
slack,electrical,clocks,routing,antenna``), and all five passed. Setup slack read 1.009 ns at 7.8 ns, hold 0.073 ns
at the fast corner, port skew 0.108 ns and clock slew 66 ps.

signoff-2 was the first whole run, on route-3. DRC (main and extra rules, 54 minutes) and LVS passed. Eight checks
could not read the netlist that sign-off writes from the DEF::

    ERROR: Cannot add cell `\scan_enable_tree_37873' because a signal with the same name was already created

The scan stitching named each scan-enable buffer and its output net alike, which a Verilog netlist cannot hold. The
buffers and nets are now named apart (``scan_enable_buffer_N``, ``scan_enable_net_N``).

signoff-2b then read the netlist and failed structure at once::

    fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...

Synthesis drives each tied-low ``scan_out`` bit through a ``sg13g2_buf_1``. The stitching moved the port to the
chain's last flop but removed the old driver only when it was a tie cell, so a buffer was left driving a net named
``scan_out[N]``, and a netlist read from the DEF joins that net to the port. The stitching now removes the old
driver back to the tie cell, and stops if it finds anything else there. We stopped signoff-2b at that point.

signoff-2c, on route-4, passed every check but structure, which listed 101 input bits that the RTL never reads. These
are reserved fields and the AXI protection attributes, which the configuration now lists with their reasons. Its
figures are in the table below. The RTL was then frozen with the AXI response bits reset, and route-5 is the layout
of the frozen RTL.

==============================  ==========  ==========
Sign-off figure                 signoff-1   signoff-2c
==============================  ==========  ==========
Setup slack, slow, 7.8 ns       1.009 ns    0.779 ns
Hold slack, fast                0.073 ns    0.052 ns
Clock skew                      0.191 ns    0.375 ns
Skew at port registers          0.108 ns    0.180 ns
Clock slew at registers         66 ps       65 ps
Static drop                                 0.86 mV
Router violations               0           0
DRC, LVS                        not run     pass
==============================  ==========  ==========

Sign-off's setup slack at the slow corner lies 0.17 to 0.41 ns below our own extracted figure on the same layout,
because it takes the rules' capacitance 12% higher.

signoff-6 ran ``make signoff`` on route-5 in the main build and ended in ``SIGNOFF PASS mbaff_context: 30 passed``,
with the recorded figures matched. Setup slack read 1.323 ns at 7.8 ns, hold 0.063 ns, clock skew 0.307 ns, port
skew 0.149 ns and clock slew 67 ps, and the project's own checks passed. The own clock check reads 0.295 ns of
``clk`` skew at the slow corner against its limit of 0.300 ns, which leaves an ECO little room on the tree.

Not checked
-----------

- Our extracted timing uses the platform's rules at nominal capacitance, so the 7.5 ns figures above are estimates
  until the premium revision is signed off.
- No congestion picture is drawn. The congestion report lists every gcell edge over capacity, and the router's
  own check is the measure we rely on.
