Sign-off and release runs
=========================

Release 1.5, in progress
------------------------

Release 1.5 adds the 4K derivative (``runs/derivative_4k.rst``) and metal revisions 1.3 and 2.1 of the four
delivered layouts (``runs/mend.rst``). It is not made yet. The clean ``make signoff`` of all ten configurations ran
on commit aa2c5d4 and passed (signoff-26), but no release run has yet run on the layouts of that run. The other runs
below sign off the derivative and the four mended layouts one by one, and check that the released layouts still
rebuild byte for byte.

signoff-26
~~~~~~~~~~

``make signoff`` on a clean clone of aa2c5d4, with an empty home folder, ended with status 0 after 177 minutes. It
rebuilt all ten layouts from the RTL to GDS, and each whole run ended in ``SIGNOFF PASS``, its record item
included:

====================  ===========================  ================
Layout                Verdict                      ``final.def``
====================  ===========================  ================
base 1.1              SIGNOFF PASS, 30 passed      7f4c943b5c16...
premium 1.1           SIGNOFF PASS, 31 passed      4c4f920d9cee...
base 1.2              SIGNOFF PASS, 31 passed      768ff26ccb4a...
premium 1.2           SIGNOFF PASS, 31 passed      a995c35d6b39...
150 MHz grade         SIGNOFF PASS, 31 passed      c163ded294a0...
4K derivative 2.0     SIGNOFF PASS, 30 passed      1f7562e61492...
base 1.3              SIGNOFF PASS, 31 passed      65cb531b662a...
premium 1.3           SIGNOFF PASS, 31 passed      04bd8b1dfd46...
150 MHz grade 1.3     SIGNOFF PASS, 31 passed      18db7d90b012...
4K derivative 2.1     SIGNOFF PASS, 31 passed      ff1bd7ecb8e3...
====================  ===========================  ================

The SHA-256 of each final DEF equals that of rebuild-8, and so that of the layout signed off in the main build. The
figures of each run equal those in ``runs/signoff.csv``, and the slacks those given in "Results". Every own check
passed: the floorplan check on the nine layouts that run it, scan shift and reset on all ten, the clock check at slow
and fast on all ten, the premium's ECO budget, and all ten views checks. The ``scan_en`` reports and
``make crossing-paths`` ran, and the 32 crossing slacks of the four delivered layouts equal those of cross-1 to
cross-4 (``runs/crossings.rst``). The base's run gave, and the other nine end the same way::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context: 30 passed; not applicable: frozen, rebuilt, levels, faults

rebuild-7
~~~~~~~~~

With the placer's routability check given as 0.4 by its setting, where the command had doubled a setting of 0.2,
``make gds eco rev12 rev12-premium grade derivative-final`` at commit f6e34ac rebuilt base, premium, base 1.2,
premium 1.2, the grade and the derivative with the SHA-256 of each final DEF as before (7f4c943b, 4c4f920d,
768ff26c, a995c35d, c163ded2 and 1f7562e6).

rebuild-8
~~~~~~~~~

A clean clone of 09625ad with an empty home folder rebuilt all ten layouts from its own files (``make gds eco rev12
rev12-premium``, then ``make grade``, ``make derivative-final derivative-gds`` and ``make rev13 rev13-premium grade13
rev21``). The SHA-256 of every final DEF equals that of the layout signed off in the main build:

====================  ================
Layout                ``final.def``
====================  ================
base 1.1              7f4c943b5c16...
premium 1.1           4c4f920d9cee...
base 1.2              768ff26ccb4a...
premium 1.2           a995c35d6b39...
150 MHz grade         c163ded294a0...
4K derivative 2.0     1f7562e61492...
base 1.3              65cb531b662a...
premium 1.3           04bd8b1dfd46...
150 MHz grade 1.3     18db7d90b012...
4K derivative 2.1     ff1bd7ecb8e3...
====================  ================

The first six were built there by a ``make signoff`` that was stopped after signing off base and premium 1.1 and
base 1.2 (``SIGNOFF PASS``, 30, 31 and 31 passed, with the record compared), to leave the machine to the extra
rules below.

signoff-22 to signoff-25 and release-11 to release-14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mended layout had ``make signoff-NAME SIGNOFF_ARGS=--record`` in the main build folders at commit 59c3f70, with
its own checks, views and ``scan_en`` report, then ``signoff run signoff/NAME.toml --release`` on the same layout. The
release run of base 1.3 gave, and those of the other three end the same way::

    PASS  slack        30 of 30 items passed, 107 s
    PASS  frozen       8 of 8 items passed, 153 s
    PASS  lvs          12 of 12 items passed, 452 s
    PASS  drc          3 of 3 items passed, 464 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context_rev13: 31 passed; not applicable: rebuilt, levels, faults

===========  ==========  =======================  ===========  =========================
Layout       Record run  Verdict                  Release run  Verdict
===========  ==========  =======================  ===========  =========================
Base 1.3     signoff-22  SIGNOFF PASS, 30 passed  release-11   SIGNOFF PASS, 31 passed
Premium 1.3  signoff-23  SIGNOFF PASS, 30 passed  release-12   SIGNOFF PASS, 31 passed
150 MHz 1.3  signoff-24  SIGNOFF PASS, 30 passed  release-13   SIGNOFF PASS, 31 passed
4K 2.1       signoff-25  SIGNOFF PASS, 30 passed  release-14   SIGNOFF PASS, 31 passed
===========  ==========  =======================  ===========  =========================

Each record run was followed by the layout's own checks, views check and ``scan_en`` report, all passing, and by
``make crossing-paths`` on its extraction (``runs/mend.rst``, ``runs/crossings.rst``). The figures of each record
run are in ``runs/signoff.csv``.

rebuild-5
~~~~~~~~~

``make rev12 rev12-premium grade`` in a clean clone of 2a4d433, whose scripts carry the derivative's new settings
(repair margins, the placer's routability target, taps, channel) with the released layouts' values left as they
were, rebuilt the five released layouts. The SHA-256 of each final DEF equals that of release 1.4, as listed in
``runs/extra_drc.rst``::

    7f4c943b...  build/mbaff_context/final.def
    4c4f920d...  build/mbaff_context_premium/final.def
    768ff26c...  build/mbaff_context_rev12/final.def
    a995c35d...  build/mbaff_context_premium_rev12/final.def
    c163ded2...  build/mbaff_context_150mhz/final.def

signoff-20 and signoff-21
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-4k`` on the main build: signoff-20 failed ``design`` (17 bench runs, at most 12) and ``record`` (no
row yet), and passed every other item. After the runs were merged, signoff-21, ``make signoff-4k
SIGNOFF_ARGS=--record`` at commit 2a4d433 on the layout of run 4k-3, gave::

    PASS  slack        30 of 30 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    figures: bench_retire_cycles=108 synth_cells=26495 die_area_um2=3.905e+06 ... power_mw=10.889 period_ns=6.666
      setup_slack_ns=0.23012 hold_slack_ns=0.060191 ...
    SIGNOFF PASS mbaff_context_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``check-4k`` passed: floorplan (utilization 52.49%, 9 macros, pins on their edges), scan shift through 16 chains
in 1,746 cycles, reset on the RTL and the netlist, and clocks at slow and fast. ``make views-4k`` ended in
``VIEWS PASS``, and ``make timing-scan-enable-4k`` reports ``scan_en`` setup +4.856 ns and hold +0.474 ns at fast.

release-10
~~~~~~~~~~

``signoff run signoff/mbaff_context_4k.toml --release`` then ran on the same layout at commit d1c169b, with an empty
home folder, in 27 minutes. No item is open: there is no ``tb/pending`` or ``signoff/pending``::

    PASS  slack        30 of 30 items passed, 310 s
    PASS  lvs          12 of 12 items passed, 1520 s
    PASS  drc          3 of 3 items passed, 1563 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context_4k: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules ran on this layout apart (run xdrc-4k, ``runs/extra_drc.rst``).

Release 1.4
-----------

Release 1.4 adds the 150 MHz grade (``runs/grade_150mhz.rst``). The four layouts of release 1.3 are rebuilt by the
same flow with the changed pin script: the clean run's DEFs of the base, the premium revision and both changed
revisions equal those of release 1.3 byte for byte (SHA-256 compared), and the grade's equals that of run grade-4.

signoff-19
~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ff1067b, with an empty home folder, rebuilt all five
layouts, signed off each with its own checks, and wrote every set of views and ``scan_en`` reports, in about 175
minutes. The four configurations of release 1.3 gave the lines of signoff-18 again::

    SIGNOFF PASS mbaff_context: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mbaff_context_premium: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mbaff_context_rev12: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mbaff_context_premium_rev12: 30 passed; not applicable: rebuilt, levels, faults, record

For the 150 MHz grade, at 6.666 ns::

    PASS  frozen       6 of 6 items passed
    PASS  slack        30 of 30 items passed
    figures: ... power_mw=10.378 period_ns=6.666 setup_slack_ns=0.4369 hold_slack_ns=0.058012 ...
    SIGNOFF PASS mbaff_context_150mhz: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS utilization          51.99% over the core less the keep-out (target 52.0 +/- 0.5), 54.13% with the spares
    PASS pin-sides            west 312 above the band, east 364 clear of intra64, south 149 between mv2 and mv3
    PASS scan-chains          16 chains, 7890 flops, 138 to 517 long, 1 on axi_aclk, 15 on clk
    SCAN PASS 16 chains, 1743 shift cycles at 20.0 ns
    RESET PASS 19 control outputs known in all 300 cycles after reset
    slow   clk            8136   1.538   1.812   1.642   0.274   0.300
    fast   clk            8136   0.652   0.779   0.702   0.127   0.300
    VIEWS PASS

The grade's netlist was proved equal to the patched RTL (``Verdict: EQUIVALENT (exit 0)``). ``record`` wrote 13
figures of each configuration to ``runs/signoff.csv``, equal to those already there.

Release bars, 1.4
~~~~~~~~~~~~~~~~~

``signoff run signoff/mbaff_context_150mhz.toml --release`` then ran on the grade's layout of signoff-19, in the same
clean checkout updated to the release commit 8971282 (documents only over ff1067b), with an empty home folder, in
30 minutes. No item is open: there is no ``tb/pending`` or ``signoff/pending``. The release leaves out the kit's extra
DRC rules, as for a block of over 10,000 cells.

release-9, the 150 MHz grade::

    PASS  slack        30 of 30 items passed, 408 s
    PASS  frozen       6 of 6 items passed, 708 s
    PASS  lvs          12 of 12 items passed, 1677 s
    PASS  drc          3 of 3 items passed, 1769 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context_150mhz: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3
-----------

Release 1.3 adds metal revision 1.2 of both speed grades (``runs/metal_change.rst``). The 1.1 layouts are those of
release 1.2, rebuilt by the same flow: the clean run's base and premium DEFs equal those of the main build byte for
byte, and so do the changed base's.

signoff-18
~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of f6b562b, with an empty home folder, rebuilt the base,
the premium revision and both changed revisions, signed off all four with their own checks, and wrote every set of
views and ``scan_en`` reports, in 115 minutes. For the changed base::

    SIGNOFF PASS mbaff_context_rev12: 30 passed; not applicable: rebuilt, levels, faults, record
    SKIP utilization          not checked: the target belongs to the placed layout, which a metal change cannot alter
                              since sign-off's frozen base_layers holds every cell in place (as routed 54.00% ...)
    PASS scan-chains          16 chains, 7890 flops, 138 to 519 long, 1 on axi_aclk, 15 on clk
    PASS spare-cells          192 clusters, 2688 gates, 384 flops, 960 tie cells, 20 clock gates with their
                              tie-high, ..., used by the change 43 (1 sg13g2_a21oi_1, 16 sg13g2_buf_2,
                              4 sg13g2_inv_1, 7 sg13g2_mux2_1, 3 sg13g2_nand2_1, 2 sg13g2_nand3_1, 1 sg13g2_o21ai_1,
                              2 sg13g2_sdfrbpq_1, 7 sg13g2_xnor2_1) behind 1 opened gate
    PASS revision-pairs       8 revision pairs, each u_opposite beside its u_value, 2 swapped
    SCAN PASS 16 chains, 1749 shift cycles at 20.0 ns
    RESET PASS 19 control outputs known in all 300 cycles after reset
    slow   clk            8134   1.778   1.974   1.882   0.196   0.300
    fast   clk            8134   0.752   0.855   0.805   0.103   0.300
    VIEWS PASS
    scan_en setup slow worst slack 3.881 ns at slot[0].u_record.macroblock[1].position[1].motion[16]$_DFF_P_/SCE

For the changed premium revision, at 7.5 ns::

    SIGNOFF PASS mbaff_context_premium_rev12: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS scan-chains          16 chains, 7890 flops, 138 to 519 long, 1 on axi_aclk, 15 on clk
    PASS revision-pairs       8 revision pairs, each u_opposite beside its u_value, 2 swapped
    SCAN PASS 16 chains, 1749 shift cycles at 20.0 ns
    RESET PASS 19 control outputs known in all 300 cycles after reset
    slow   clk            8134   1.778   1.974   1.882   0.196   0.300
    VIEWS PASS

Both changed netlists were proved equal to the patched RTL (``Verdict: EQUIVALENT (exit 0)``), and ``record`` wrote
13 figures of each changed revision to ``runs/signoff.csv``.

The base and the premium revision of 1.1 gave the lines and figures of signoff-17 again (29 and 30 passed, ECO PASS
with 51 of 39,955 disturbed, both netlists EQUIVALENT).

Release bars, 1.3
~~~~~~~~~~~~~~~~~

``signoff run ... --release`` then ran on the layouts of signoff-18, in the same clean checkout updated to the
release commit 6da621b (documents and run records only over f6b562b), with an empty home folder, one changed revision
after the other. No item is open: there is no ``tb/pending`` or ``signoff/pending``. The release leaves out the kit's
extra DRC rules, as for a block of over 10,000 cells.

release-7, the changed base::

    PASS  slack        30 of 30 items passed, 279 s
    PASS  frozen       8 of 8 items passed, 410 s
    PASS  lvs          12 of 12 items passed, 1169 s
    PASS  drc          3 of 3 items passed, 1303 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context_rev12: 31 passed; not applicable: rebuilt, levels, faults

release-8, the changed premium revision::

    PASS  slack        30 of 30 items passed, 255 s
    PASS  frozen       8 of 8 items passed, 397 s
    PASS  lvs          12 of 12 items passed, 1253 s
    PASS  drc          3 of 3 items passed, 1341 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context_premium_rev12: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2
-----------

Release 1.2 recovers the workload power (``runs/power.rst``), keeps the spares, the ``REVISION`` register (still
0x11) and the outline, and runs the kit's extra DRC rules once (``runs/extra_drc.rst``). The base was rebuilt as run
power-10 (commit cba3632, one net rerouted by d3e51d5), and the ECO rounds ran again on it at e5adef1
(``runs/eco.rst``).

signoff-17
~~~~~~~~~~

A first clean run of b50d5bb, on the power-9 base, signed off the base but failed the project's scan shift check on
six chains: synthesis had tied low the test enables of the clock gates that it adds (run signoff-17a). After that fix
the base failed sign-off's parasitics check on one net that its extractor left in pieces, which the flow now
reroutes, and the ECO rounds stopped twice on pins without access. Each is in the runs table.

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 80922a8, with an empty home folder, then rebuilt the
base, signed it off, wrote its views and its ``scan_en`` report, ran both ECO rounds, signed off the premium revision
and wrote its views and ``scan_en`` report, in 68 minutes::

    PASS utilization          52.02% over the core less the keep-out (target 52.0 +/- 0.5), 54.16% with the spares, ...
    PASS scan-chains          16 chains, 7888 flops, 138 to 517 long, 1 on axi_aclk, 15 on clk
    PASS spare-cells          192 clusters, 2688 gates, 384 flops, 960 tie cells, 20 clock gates with their tie-high, ...
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mbaff_context: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SCAN PASS 16 chains, 1743 shift cycles at 20.0 ns
    RESET PASS 19 control outputs known in all 300 cycles after reset
    CLOCKS PASS slow
    CLOCKS PASS fast
    VIEWS PASS
    scan_en setup slow worst slack 3.885 ns at slot[0].u_record.macroblock[1].position[1].motion[16]$_DFF_P_/SCE
    scan_en hold fast worst slack 0.330 ns at u_left.macroblock[1].stored[397]$_DFF_P_/SCE
    figures: period_ns=7.5 setup_slack_ns=1.4776 hold_slack_ns=0.068992
    figures: period_ns=7.5 setup_slack_ns=1.5357 hold_slack_ns=0.068492
    Verdict: EQUIVALENT (exit 0)
    SIGNOFF PASS mbaff_context_premium: 30 passed; not applicable: rebuilt, levels, faults, record
    ECO PASS added 18, removed 0, moved 33, resized 40, largest displacement 14.28 um, disturbed 51 of 39955 (0.13%)
    SCAN PASS 16 chains, 1743 shift cycles at 20.0 ns
    CLOCKS PASS slow
    CLOCKS PASS fast
    VIEWS PASS

Both final DEFs equal those of the main build byte for byte, and the GDS files hold the same cells and shapes
(KLayout's layout compare; only their header dates differ), so the extra DRC runs on the main build's GDS hold for
these layouts. The ECO rounds repeated exactly: the two ``figures`` lines are rounds 0 and 1 at 7.5 ns, and each
round took back the same buffer. The figures moved, so ``record`` wrote them to ``runs/signoff.csv`` and compared
nothing: the release runs below compare them. The base and premium figures are:

===================================  =================  =================
Figure (signoff-17)                  Base, 7.8 ns       Premium, 7.5 ns
===================================  =================  =================
Setup slack, slow                    +1.685 ns          +1.536 ns
Hold slack, slow and fast            +0.220, +0.069 ns  +0.220, +0.068 ns
Workload power                       8.74 mW            9.09 mW
Static IR drop, worst rail           0.043%             0.044%
Cell area, spares included           840,328 um2        840,722 um2
Wire                                 3.756 m            3.757 m
Clock skew                           0.191 ns           0.191 ns
===================================  =================  =================

Release bars
~~~~~~~~~~~~

``signoff run ... --release`` then ran on the layouts of signoff-17, in the same clean checkout updated to the release
commit 9b37af7 (documents only over 80922a8), with an empty home folder, one revision after the other. No item is
open in either revision: there is no ``tb/pending`` or ``signoff/pending``. The release leaves out the kit's extra DRC
rules, as it does for a block of over 10,000 cells, and the density rules are not among its bars. The extra rules
ran on the same layouts apart (``runs/extra_drc.rst``).

release-5, the base::

    PASS  slack        30 of 30 items passed, 279 s
    PASS  lvs          12 of 12 items passed, 1163 s
    PASS  drc          3 of 3 items passed, 1305 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context: 30 passed; not applicable: frozen, rebuilt, levels, faults

release-6, the premium revision::

    PASS  slack        30 of 30 items passed, 163 s
    PASS  frozen       10 of 10 items passed, 372 s
    PASS  lvs          12 of 12 items passed, 1010 s
    PASS  drc          3 of 3 items passed, 1015 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context_premium: 31 passed; not applicable: rebuilt, levels, faults

The record item compared each figure with ``runs/signoff.csv`` as signoff-17 wrote it, and all matched. Each run
took about 20 minutes, most of it in DRC and LVS.

Release 1.1
-----------

Release 1.1 adds the spare cells, the ``REVISION`` register and the timing of ``scan_en`` in the shift mode
(``runs/spares.rst``, ``runs/scan_enable.rst``). The base was rebuilt as run rebuild-6 at commit 3215a5e, and the
ECO rounds ran again on it at b40cc03 (``runs/eco.rst``).

signoff-15 and signoff-premium-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first whole run on rebuild-6 without recording (signoff-14) passed every check but ``record``, because every main
figure had moved: setup from +1.393 to +1.870 ns, power from 16.34 to 19.33 mW, the timed endpoints from 33,632 to
41,591 with the shift mode's free ``scan_en``, and the exceptions from 2 to 1, since the shift mode no longer holds
``scan_en`` by case analysis. The base and then the premium revision were signed off again in the main build with
``--record``, which renewed ``runs/signoff.csv``::

    signoff-15
    PASS  lvs          12 of 12 items passed, 991 s
    PASS  drc          3 of 3 items passed, 1021 s
    figures: ... power_mw=19.335 period_ns=7.8 setup_slack_ns=1.8701 hold_slack_ns=0.079816 ...
    SIGNOFF PASS mbaff_context: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS floorplan: utilization 52.00% over the core less the keep-out, 54.11% with the spares
    PASS spare-cells          192 clusters, 2688 gates, 384 flops, 960 tie cells, none in the keep-out, a halo or a channel
    PASS revision-pairs       8 revision pairs, each u_opposite beside its u_value
    SCAN PASS 16 chains, 1743 shift cycles at 20.0 ns
    RESET PASS 19 control outputs known in all 300 cycles after reset
    CLOCKS PASS slow
    CLOCKS PASS fast

    signoff-premium-4
    PASS  frozen       10 of 10 items passed, 446 s
            note: placement: frozen.except allows 25 changes
    figures: ... power_mw=20.109 period_ns=7.5 setup_slack_ns=1.7055 hold_slack_ns=0.079816 ...
    SIGNOFF PASS mbaff_context_premium: 30 passed; not applicable: rebuilt, levels, faults, record
    ECO PASS added 1, removed 0, moved 25, resized 38, largest displacement 15.24 um, disturbed 26 of 40012 (0.06%)

The own checks of the base ran on the rebuild-6 layout in the main build; those of the premium revision ran in the
clean run below.

===================================  =================  =================
Figure                               signoff-15         signoff-premium-4
===================================  =================  =================
Setup slack, functional, slow        +1.870 ns          +1.706 ns
Setup slack, shift mode, slow        +4.354 ns          +4.354 ns
Hold slack, slow / fast              +0.253 / +0.080    +0.253 / +0.080
Clock skew (sign-off)                0.240 ns           0.240 ns
Static IR drop                       0.064%, 0.76 mV    0.066%, 0.79 mV
Workload power                       19.33 mW           20.11 mW
Cell area, spares included           833,065 um2        833,330 um2
Mutants caught                       28 of 30           28 of 30
Lines and branches covered           98.7%, 97.5%       98.7%, 97.5%
===================================  =================  =================

``make views`` on rebuild-6 ended in ``VIEWS PASS``, with the shift SDC's line reading ``scan_en free``, and ``make
views-selftest`` failed each of its twelve faulty copies, the shift SDC that holds ``scan_en`` among them.

signoff-16
~~~~~~~~~~

``make signoff`` on a clean checkout of b8dbe85, with an empty home folder, rebuilt the base, signed it off, wrote its
views and its ``scan_en`` report, ran both ECO rounds, signed off the premium revision and wrote its views and
``scan_en`` report, in 50 minutes::

    PASS utilization          52.00% over the core less the keep-out (target 52.0 +/- 0.5), 54.11% with the spares, ...
    PASS spare-cells          192 clusters, 2688 gates, 384 flops, 960 tie cells, none in the keep-out, a halo or a channel
    PASS revision-pairs       8 revision pairs, each u_opposite beside its u_value
    SIGNOFF PASS mbaff_context: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN PASS 16 chains, 1743 shift cycles at 20.0 ns
    RESET PASS 19 control outputs known in all 300 cycles after reset
    CLOCKS PASS slow
    CLOCKS PASS fast
    VIEWS PASS
    scan_en setup slow worst slack 4.354 ns at u_window.edge_store[1].stored[337]$_DFF_P_/SCE
    scan_en hold fast worst slack 0.286 ns at u_window.edge_store[5].stored[31]$_DFF_P_/SCE
    figures: period_ns=7.5 setup_slack_ns=1.7055 hold_slack_ns=0.079816
    figures: period_ns=7.5 setup_slack_ns=1.7055 hold_slack_ns=0.079816
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context_premium: 31 passed; not applicable: rebuilt, levels, faults
    ECO PASS added 1, removed 0, moved 25, resized 38, largest displacement 15.24 um, disturbed 26 of 40012 (0.06%)
    SCAN PASS 16 chains, 1743 shift cycles at 20.0 ns
    CLOCKS PASS slow
    CLOCKS PASS fast
    VIEWS PASS
    scan_en setup slow worst slack 4.354 ns at u_window.edge_store[1].stored[337]$_DFF_P_/SCE
    scan_en hold fast worst slack 0.286 ns at u_window.edge_store[5].stored[31]$_DFF_P_/SCE

The premium netlist was proved equivalent to the RTL. Both final DEFs equal those of the main build byte for byte,
so every figure equals that of signoff-15 and signoff-premium-4, and the rounds repeated exactly: the two
``figures`` lines are rounds 0 and 1 at 7.5 ns. The kit's extra DRC rules and the density rules were not run.

Release bars
~~~~~~~~~~~~

``signoff run ... --release`` then ran on the layouts of signoff-16, in the same clean checkout with an empty home
folder, one revision after the other. No item is open in either revision: there is no ``tb/pending`` or
``signoff/pending``. The release leaves out the kit's extra DRC rules, as it does for a block of over 10,000 cells,
and the density rules are not among its bars.

release-3, the base::

    PASS  slack        30 of 30 items passed, 194 s
    PASS  lvs          12 of 12 items passed, 958 s
    PASS  drc          3 of 3 items passed, 1068 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context: 30 passed; not applicable: frozen, rebuilt, levels, faults

release-4, the premium revision::

    PASS  slack        30 of 30 items passed, 189 s
    PASS  frozen       10 of 10 items passed, 294 s
    PASS  lvs          12 of 12 items passed, 901 s
    PASS  drc          3 of 3 items passed, 953 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context_premium: 31 passed; not applicable: rebuilt, levels, faults

The release bars found nothing to fix. Each run took about 18 minutes, most of it in DRC and LVS.

Release 1.0
-----------

signoff-12 and signoff-premium-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closure changes (``runs/routability.rst``, ``runs/correlation.rst``) rebuilt the base as run rebuild-5 at commit
d435a4f. ``make signoff-base SIGNOFF_ARGS=--record`` signed it off in the main build, then ``make eco`` ran the two
rounds at 62d9096 and ``make signoff-premium SIGNOFF_ARGS=--record`` signed off the premium revision at 146db9a.
Both runs renewed ``runs/signoff.csv``, because every figure had moved::

    signoff-12
    PASS  lvs          12 of 12 items passed, 1079 s
    PASS  drc          3 of 3 items passed, 1151 s
    figures: ... power_mw=16.336 period_ns=7.8 setup_slack_ns=1.3932 hold_slack_ns=0.077047 ...
    SIGNOFF PASS mbaff_context: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS utilization          52.00% over the core less the keep-out (target 52.0 +/- 0.5), 48.68% over the whole core
    SCAN PASS 16 chains, 1743 shift cycles at 20.0 ns
    RESET PASS 19 control outputs known in all 300 cycles after reset
    CLOCKS PASS slow
    CLOCKS PASS fast

    signoff-premium-3
    PASS  frozen       10 of 10 items passed, 416 s
    figures: ... power_mw=16.99 period_ns=7.5 setup_slack_ns=1.3574 hold_slack_ns=0.077017 ...
    SIGNOFF PASS mbaff_context_premium: 30 passed; not applicable: rebuilt, levels, faults, record
    ECO PASS added 4, removed 0, moved 6, resized 17, largest displacement 11.88 um, disturbed 10 of 36090 (0.03%)
    SCAN PASS 16 chains, 1743 shift cycles at 20.0 ns
    CLOCKS PASS slow
    CLOCKS PASS fast

The own clock check read, in both revisions:

==========  ======  =====  ========  ========  =========  =========
Clock       Corner  Flops  Min (ns)  Max (ns)  Mean (ns)  Skew (ns)
==========  ======  =====  ========  ========  =========  =========
clk         slow    7,749  1.500     1.746     1.613      0.246
clk         fast    7,749  0.655     0.757     0.701      0.102
axi_aclk    slow    138    1.744     1.749     1.746      0.005
axi_aclk    fast    138    0.742     0.748     0.745      0.005
==========  ======  =====  ========  ========  =========  =========

Sign-off's own figures beyond those above, from each run's report:

===================================  =================  =================
Figure                               signoff-12         signoff-premium-3
===================================  =================  =================
Setup slack, shift mode, slow        +6.764 ns          +6.764 ns
Hold slack, slow / fast              +0.269 / +0.077    +0.269 / +0.077
Clock skew (sign-off)                0.229 ns           0.229 ns
Static IR drop                       0.074%, 0.89 mV    0.077%, 0.92 mV
Cell area                            776,959 um2        777,171 um2
Mutants caught                       28 of 30           28 of 30
Lines and branches covered           98.7%, 97.5%       98.7%, 97.5%
===================================  =================  =================

``make views`` on rebuild-5 ended in ``VIEWS PASS``. The abstract's line of the check read::

    PASS mbaff_context.lef: 2009.76 x 1508.22 um, 825 signal pins (west 312, east 364, south 149), VDD 23 and VSS 23
      straps on TopMetal1, keep-out closed on Metal1 to Metal4, open over 81% on Metal5 and 93% on TopMetal1

signoff-13
~~~~~~~~~~

``make signoff`` on a clean checkout of bf1097e, with an empty home folder, rebuilt the base, signed it off and wrote
its views, ran both ECO rounds, signed off the premium revision and wrote its views, in 57 minutes::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN PASS 16 chains, 1743 shift cycles at 20.0 ns
    CLOCKS PASS slow
    CLOCKS PASS fast
    VIEWS PASS
    figures: period_ns=7.5 setup_slack_ns=1.2424 hold_slack_ns=0.077047
    figures: period_ns=7.5 setup_slack_ns=1.3574 hold_slack_ns=0.077017
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context_premium: 31 passed; not applicable: rebuilt, levels, faults
    ECO PASS added 4, removed 0, moved 6, resized 17, largest displacement 11.88 um, disturbed 10 of 36090 (0.03%)
    SCAN PASS 16 chains, 1743 shift cycles at 20.0 ns
    CLOCKS PASS slow
    CLOCKS PASS fast
    VIEWS PASS

The floorplan and reset checks passed as well, and the premium netlist was proved equivalent to the RTL. Every
figure equals that of signoff-12 and signoff-premium-3 in the main build, and the rounds repeated exactly: the two
``figures`` lines are rounds 0 and 1 at 7.5 ns. The kit's extra DRC rules and the density rules were not run.

Release bars
~~~~~~~~~~~~

``signoff run ... --release`` then ran on the layouts of signoff-13, in the same clean checkout, one revision after
the other. No item is open in either revision: there is no ``tb/pending`` or ``signoff/pending``, and no extra bench.
The release leaves out the kit's extra DRC rules, as it does for a block of over 10,000 cells, and the density rules
are not among its bars.

release-1, the base::

    PASS  slack        30 of 30 items passed, 234 s
    PASS  lvs          12 of 12 items passed, 976 s
    PASS  drc          3 of 3 items passed, 1060 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context: 30 passed; not applicable: frozen, rebuilt, levels, faults

release-2, the premium revision::

    PASS  frozen       10 of 10 items passed, 431 s
    PASS  slack        30 of 30 items passed, 207 s
    PASS  lvs          12 of 12 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 1211 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mbaff_context_premium: 31 passed; not applicable: rebuilt, levels, faults

The release bars found nothing to fix. Each run took about 20 minutes, most of it in DRC and LVS.

=============  ===============  ================  ========================================================
Check          release-1        release-2         Figures (base / premium)
=============  ===============  ================  ========================================================
slack          30 of 30         30 of 30          setup +1.393 / +1.357 ns, hold +0.077 / +0.077 ns
clocks         16 of 16         16 of 16          sign-off clock skew 0.229 ns in both
electrical     19 of 19         19 of 19          no slew, capacitance or fanout limit broken
power, ir      4, 2             4, 2              16.34 / 16.99 mW, drop 0.074% / 0.077%
bench          16 of 16         16 of 16          largest retire interval 108 cycles
coverage       3 of 3           3 of 3            lines 98.7%, branches 97.5%
mutants        2 of 2           2 of 2            28 of 30, control 20 of 20
drc, lvs       3, 12            3, 12             no marker, every pin matched
frozen         not applicable   10 of 10          6 moved cells listed, 10 of 36,090 disturbed
record         15 of 15         15 of 15          every figure within 2% of ``runs/signoff.csv``
=============  ===============  ================  ========================================================
