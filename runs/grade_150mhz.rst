150 MHz grade
=============

The 150 MHz grade lays out the patched RTL of metal revision 1.2 at 6.666 ns by the base's scripts, in
``build/mbaff_context_150mhz`` (``make grade``). The budgets that these runs were read against are in
"Specification", section "150 MHz grade". Each build below ran from synthesis to routing in about seven minutes on
8 threads. Setup and hold of the routed layouts are the flow's own, on its extraction, and the sign-off figures are
given where a sign-off run was made.

Runs
----

============  =======  ========================================  ==================================================
Run           Commit   Change                                    Result
============  =======  ========================================  ==================================================
grade-1       4e1d01c  the base's settings at 6.666 ns, pins     routed setup +0.674 ns, hold +0.077 ns at fast; 1
                       placed by the pin placer                  track of overflow; sign-off ``frozen`` fails on
                                                                 763 pins
grade-2       e1a63d1  every signal pin copied from the base's   routed setup +0.562 ns, no overflow; ``frozen``
                       final DEF                                 passes, ``power`` fails on the workload's period
grade-seed2a  e1a63d1  grade-2 with placement seed 2             2 tracks of overflow on one gcell edge
grade-3       e1a63d1  the ring round the keep-out 30 um wide,   routed setup +0.394 ns, no overflow, 731 skew-trim
                       not 20                                    buffers, routed skew 0.287 ns
grade-notrim  e1a63d1  grade-3 without the skew trim             routed skew 0.277 ns
grade-seed2   e1a63d1  the settings of grade-4 with placement    no overflow, no skew-trim buffer
                       seed 2
grade-4       43edd09  grade-3 with the trim's margin at 0.36    routed setup +0.437 ns, hold +0.062 ns at fast, no
                       ns                                        overflow, 3 skew-trim buffers, skew 0.274 ns
============  =======  ========================================  ==================================================

Runs grade-3, grade-notrim and grade-seed2 gave their settings on make's command line (``GRADE_SETTINGS``), before
commit 43edd09 made them the grade's own.

grade-1: placed paths, then the first routing
---------------------------------------------

With ideal clocks the placed layout missed 6.666 ns by 0.167 ns (total -0.436 ns), all of it on SRAM read paths::

    0.000    0.000 ^ u_line_store.u_mvd48.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
    5.677    5.677 ^ u_line_store.u_mvd48.u_macro/A_DOUT[13] (RM_IHPSG13_1P_256x48_c2_bm_bist)
    0.481    6.158 ^ rebuffer17110/X (sg13g2_buf_1)
   -0.467    5.999   library setup time
                    -0.167   slack (VIOLATED)

Two things make this class, and the tree stage removes both by design ("Floorplan and placement", section "Clock
tree"): placement repair had put a ``buf_1`` on the read net (0.481 ns), and ideal clocks leave out the 0.5 ns by
which the macro's clock leads its capture flop. No setting was changed for it. The logic paths, the vector port's
stage 3 among them, met at placement. After the tree and routing the read of ``u_mvd48`` had +0.794 ns against the
plan's +0.82 ns, and the worst path was the new descriptor compare (+0.674 ns from ``pair_data[17]``), then the
vector port's stage 3 (+0.761 ns).

Global routing ended with 1 track of overflow on one Metal2 edge at the north-east corner of ``u_mvd64``, among the
capture pocket's nets that turn north round the band. A partial sign-off run (``--only
frozen,slack,sdc,clocks,constrained``) passed timing (setup +0.692 ns, hold +0.081 ns) but failed ``frozen``::

    fail pins: 763 changes: axi_aclk (was Metal2 957.5 0.0 957.7 0.72, is Metal4 999.74 0.0 999.94 0.72), ...
    fail pin_order: 736 changes: ...

The pin placer orders the pins of each side by the netlist, and the patched netlist is not the base's, so it moved
them. The pin script now takes every signal pin, with its layer and shape, from the DEF that ``PIN_PLACEMENT_DEF``
names. For the base that setting is empty and the script runs as before. The base, rebuilt from its floorplan with
the changed script, gave a final DEF byte for byte equal to release 1.3's.

grade-2 and the second seed
---------------------------

With the base's pins the placed layout missed by 0.147 ns (total -0.670 ns) on the same SRAM read paths. After
routing, setup was +0.562 ns on the vector port's stage 3 (``located_c_lanes[24]`` to ``u_buffer.data[103]``), and
hold +0.238 ns at slow and +0.071 ns at fast, at SRAM data inputs. Global routing ended without overflow. A whole
sign-off run of this layout passed every check that it reached, ``frozen`` (6 of 6) included, but failed
``power``::

    fail period/clk: the workload test=workload runs clk at 7.8 ns, and the mode func signs it off at 6.666 ns

The configuration now gives the workload ``+period_ns=6.666``, as the premium's gives 7.5. The run was stopped
before ``gatesim``, ``mutants``, ``ir``, ``drc`` and ``lvs``, because the next change below altered the layout.

The same settings with placement seed 2 ended global routing 2 tracks over on one horizontal edge just west of the
keep-out (x 1,116 to 1,123 um, y 806 to 814 um), capacity 13, usage 14. Two clock tree nets
(``clknet_2_1__f_clk``, ``clknet_leaf_4_clk``) and six signal nets cross it. Metal2 to Metal4 stop at the keep-out,
so every net that crosses it climbs to Metal5 in the ring beside it. At 6.666 ns the placer packs the logic on
both sides of the keep-out more tightly than at 7.8 ns. The ring round the keep-out, which the placer keeps free,
is therefore 30 um wide for the grade, not 20 um (``GRADE_KEEPOUT_CHANNEL``), which gives each side of it about
1.4 more gcells.

grade-3: the skew trim
----------------------

With the 30 um ring both seeds end global routing without overflow, but on seed 1 the skew trim put in 731 delay
buffers (grade-3). On global routing's wires the registers of ``clk`` spread from 1.715 to 2.088 ns, and the latest
are two gated branches, the vector port's response buffer and one record's parse fields, 0.25 ns above the median::

    q0.01 1.748   q0.50 1.817   q0.95 1.914   q0.99 2.012   max 2.088
    2.088 slot[0].u_record.macroblock[1].position[4].parse[29]$_DFF_P_/CLK leaf clknet_leaf_5__00487_

Every leaf more than 0.26 ns ahead of them, most of the tree, got a buffer. After routing the clock check read
0.287 ns of skew, and in sign-off the buffers took 0.75 mW of 10.75 mW. The same placement routed without the trim
(grade-notrim) read 0.277 ns: the estimate had put the registers 0.1 ns further apart than routing does. The trim's
margin for the grade is therefore 0.36 ns, the base's 0.26 ns and that 0.1 ns. It still trims a tree that the
estimate spreads by more than 0.36 ns, which after routing would come near the 0.3 ns limit.

grade-4: the signed-off layout
------------------------------

With the margin at 0.36 ns the trim put in 3 buffers, and the clock check reads 0.274 ns at slow and 0.127 ns at
fast. Seed 2 with the same settings ends global routing without overflow and with no trim buffer (grade-seed2).

================================  ============  ============  ============  ============
Figure                            grade-1       grade-2       grade-3       grade-4
================================  ============  ============  ============  ============
Placed setup, ideal clocks (ns)   -0.167        -0.147        -0.189        -0.189
Routed setup at slow (ns)         +0.674        +0.562        +0.394        +0.437
Routed hold at fast (ns)          +0.077        +0.071        +0.069        +0.062
Global route overflow (tracks)    1             0             0             0
Skew-trim buffers                 41            125           731           3
Pins as the base's                no            yes           yes           yes
================================  ============  ============  ============  ============

The routed figures are the flow's, on its own extraction. The worst path of grade-4 is the vector port's stage 3, as
planned. It carries two long wires of the gather, each driven by a small cell (a ``buf_1`` into 0.159 pF, 0.833 ns,
and an ``and4_1`` into 0.184 pF, 1.383 ns)::

    1    0.159    1.004    0.833    4.307 ^ rebuffer17113/X (sg13g2_buf_1)
    1    0.184    1.166    1.383    5.690 ^ _34970_/X (sg13g2_and4_1)
                                    0.437   slack (MET)

The two paths of the known risks, read on grade-4 with the flow's extraction at slow:

- Request to response is bound by stage 3 above, +0.437 ns.
- A write-back reaches the record's clock gate in the next cycle with +1.353 ns, from ``u_entropy.write_word[1]``
  to the enable of ``position[4].u_parse_gate``. The gate's clock arrives at 0.76 ns, against 1.61 ns at the write
  word, so the path loses 0.85 ns to the tree, as the plan expected of a gate that sits higher in the tree than its
  flops.

An ECO round could size up the two small drivers on the stage-3 path, but none was run, since the grade meets its
clock with this margin and nothing is left to fix.

Sign-off
--------

The whole run of grade-4 (``signoff run signoff/mbaff_context_150mhz.toml --record``) passed::

    PASS  frozen       6 of 6 items passed, 338 s
    PASS  slack        30 of 30 items passed, 227 s
    PASS  clocks       16 of 16 items passed, 552 s
    PASS  power        4 of 4 items passed, 656 s
    PASS  lvs          12 of 12 items passed, 1086 s
    PASS  drc          3 of 3 items passed, 1132 s
    figures: ... power_mw=10.378 period_ns=6.666 setup_slack_ns=0.4369 hold_slack_ns=0.058012 ...
    SIGNOFF PASS mbaff_context_150mhz: 30 passed; not applicable: rebuilt, levels, faults, record

===========================================  ===================================================
Figure (sign-off, grade-4)                   Value
===========================================  ===================================================
Setup at slow, ``func``                      +0.437 ns, ``located_b_lanes[55]`` to ``u_buffer.data[142]``
Hold at slow and fast, ``func``              +0.208 and +0.058 ns, into ``u_mv0`` ``A_DIN``
Setup at slow, ``shift``                     +4.106 ns, the ``scan_en`` tree
Clock skew, port-register skew               0.270 ns, 0.167 ns
Mean clock arrival at slow, ``clk``          1.563 ns (``axi_aclk`` 1.621 ns)
Static IR drop                               0.064% on ``VDD``, 0.042% on ``VSS``
Workload power at 6.666 ns                   10.378 mW, of which 7.525 mW in the clock network
Coverage and mutants                         98.7% and 97.5%; 28 of 30 and 20 of 20
===========================================  ===================================================

The project's own checks passed on the same layout (``make check-150mhz``): the floorplan check with spares and
revision pairs (utilization 51.99% over the core less the keep-out), scan shift through 16 chains, the four-state
reset on the patched RTL and on the netlist, and the clock check (0.274 ns at slow, 0.127 ns at fast). The hand-off
views passed their check (``make views-150mhz``), and the ``scan_en`` tree leaves +4.106 ns of setup at slow and
+0.312 ns of hold at fast. The equivalence checker proved the grade's netlist equal to the patched RTL
(``make grade-equivalence``, ``EQUIVALENT``).

The workload power is 10.38 mW at 150 MHz, against 9.07 mW for base 1.2 at 128 MHz, which would be about 10.6 mW
if all of it scaled with the clock. The grade's own tree and placement therefore cost no more than the faster clock
does. The 731 trim buffers of grade-3
took 0.75 mW of its 10.75 mW.
