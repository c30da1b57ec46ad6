4K derivative
=============

The 4K derivative lays out metal revision 1.2's RTL with the patches of ``eco/4k`` (256 pair columns, nine
512-word macros) at 6.666 ns by the base's scripts, on an outline of its own, in ``build/mbaff_context_4k``
(``make derivative``). The budgets that these runs were read against are in "Specification", section
"4K derivative", and the settings that came of them in "Floorplan and placement", section "4K derivative". Each build
ran from synthesis to global routing in about five minutes on 8 threads. Setup and hold are the flow's own, on its
estimates at global routing and on its extraction after routing.

Runs
----

==========  ========  =========================================  ================================================
Run         Commit    Change                                     Result
==========  ========  =========================================  ================================================
4k-trial    211f084   the base's settings at 6.666 ns with the   placed setup -1.073 ns on SRAM reads; macro clocks
                      512-word macros, the outline derived       0.38 to 1.11 ns ahead; global route -0.450 ns,
                      (4,645 sites by 439 rows), macro clocks    3 tracks over
                      aimed 1.0 ns ahead, repair margins
4k-1        211f084   taps up to 1500 um away, band channel      macro clocks 0.84 to 0.98 ns ahead; global route
                      80 um                                      +0.068 ns, 1 track over; routed +0.050 ns
4k-seed2    211f084   4k-1 with placement seed 2                 no overflow, global route +0.262 ns
4k-2        211f084   aim 1.2 ns, band channel 110 um            macro clocks 0.68 to 1.03 ns ahead; global route
                                                                 +0.145 ns, 1 track over at another place
4k-seed2b   211f084   4k-2 with placement seed 2                 no overflow, global route +0.100 ns
4k-3        8a0ed0f   24 tap trials, placer's routability        no overflow; global route +0.278 ns; routed
                      target 0.95                                +0.218 ns, hold +0.276 and +0.063 ns, 0 DRC
4k-seed2c   8a0ed0f   4k-3 with placement seed 2                 no overflow, global route +0.306 ns
==========  ========  =========================================  ================================================

Runs 4k-1 to 4k-seed2c gave their new settings on the working tree before the commit named with 4k-3, which made
them the derivative's own. Run 4k-trial used the RTL patch before two comments were added to it, with the same
logic (26,504 cells at synthesis in both).

4k-trial: placed paths, then the first tree
-------------------------------------------

With ideal clocks the placed layout missed 6.666 ns by 1.073 ns on SRAM reads alone, each through the buffer that
placement repair puts on a read net, as the budget said it would before the tree::

    0.000    0.000 ^ u_line_store.u_mv2.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
    6.851    6.851 ^ u_line_store.u_mv2.u_macro/A_DOUT[18] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    0.295    7.146 ^ rebuffer18025/X (sg13g2_buf_1)
    0.002    7.148 ^ u_line_store.motion_capture[146]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   -0.391    6.075   library setup time
   -1.073            slack (VIOLATED)

The worst path that does not start at a macro was the vector port's stage 3 at +0.103 ns. The tree stage removes
the read buffers and hangs each macro on an early tap, but on the larger die the early tree nets lie over 900 um
from the corner macros, and four of them came out short of the aim:

==============  ============  ======================================
Macro           Ahead (ns)    Read at global route (ns)
==============  ============  ======================================
``u_mv2``       0.379         -0.450
``u_mvd48``     0.427         -0.296 (``u_low``)
``u_flags16``   0.435         -0.143
``u_mv3``       0.662         -0.140
``u_mv1``       1.003         +0.257
==============  ============  ======================================

Every macro near 1.0 ns ahead kept about +0.25 ns, as budgeted, so the fix is the taps' reach, not the budget.
Global routing ended 3 tracks over on Metal2 at the band's north-east corner (x 828 to 857 um, y 670 to 684 um),
where the capture pocket's nets turn north round the band.

4k-1 and 4k-2: reads after routing, and the overflow
----------------------------------------------------

With taps up to 1500 um away every macro came within 0.16 ns of the aim, and the routed layout (4k-1) kept
+0.050 ns on the flow's extraction. ``make sram-paths`` showed why the budget's +0.24 ns was not reached: the
capture flops sit behind their clock gate and see the clock 0.15 ns before the register mean, so their macro led
them by only 0.86 ns (``u_mv2``)::

    macro                                 clock    ahead   access read_wire  capture read_slack write_slack
    u_line_store.u_mv2.u_macro            0.837    1.006    6.803    0.002    1.692    0.050    1.557
    u_line_store.u_flags16.u_macro        0.851    0.991    6.594    0.000    1.730    0.290    1.597

The writes kept +1.45 ns or more, so the aim was raised by 0.2 ns to 1.2 ns (4k-2). The band channel at 80 um
left 1 track over at the same corner, which a TopMetal1 strap's via stacks narrow (x 855 to 859 um). At 110 um the
corner cleared, but the guess of wire delay then ranked no early tap among the first eight for four macros (0.68 to
0.80 ns ahead), and 1 track ran over in the gather logic west of the keep-out, again on a strap's column (x 1123 to
1130 um, capacity 9, usage 10). There the placer had stopped with the busiest hundredth of its routing estimate at
1.04 to 1.05 of its target of 1.0.

4k-3: the settings kept
-----------------------

With 24 tap trials and the placer's target at 0.95, global routing ended without overflow on both seeds, and the
routed layout met every budget on the flow's extraction:

=====================================  =====================  =====================
Figure                                 4k-1                   4k-3
=====================================  =====================  =====================
Macro clocks ahead of the mean         0.99 to 1.09 ns        0.99 to 1.27 ns
Worst SRAM read                        +0.050 ns (``u_mv2``)  +0.218 ns (``u_mv0``)
Worst SRAM write                       +1.448 ns              +1.047 ns
Routed setup, slow                     +0.050 ns              +0.218 ns
Routed hold, slow and fast             +0.248, +0.074 ns      +0.276, +0.063 ns
Global route overflow, seed 1 and 2    1 track, none          none, none
=====================================  =====================  =====================

The worst path that starts at a register is the descriptor check at +0.554 ns, and the vector port's stage 3 keeps
+0.797 ns. ``make derivative-path-slews`` reports the slowest edge on each of the ten worst paths. The ten worst are
all ``u_mv0`` reads, whose slowest edge is the macro's own output at 0.064 to 0.077 ns. On the ten worst paths from
registers and ports the slowest edge is 0.748 ns, on an ``sg13g2_a22oi_1`` of the vector gather with 0.055 pF, where
the grade's worst path had 1.17 ns on an ``sg13g2_and4_1`` with 0.184 pF. The repair's target of 0.67 ns holds on the
wires that repair estimates, and routing adds the rest.

The own checks of 4k-3 pass (``make check-4k``): the floorplan check with the derivative's macro roles (utilization
52.49% over the core less the keep-out), scan shift through 16 chains, the four-state reset on the RTL and the
netlist, and the clock check (``clk`` skew 0.229 ns at slow and 0.121 ns at fast, macro clock pins 0.99 to 1.27 ns
ahead at slow). eqcheck proves the final netlist EQUIVALENT to the derivative's RTL (``make derivative-equivalence``).

Sign-off
--------

The whole sign-off runs of the derivative ran on the layout of run 4k-3, after ``make derivative-equivalence``
(EQUIVALENT) and the own checks.

- signoff-20 failed two items. ``design`` held the bench to at most 12 runs, and the derivative's design file had
  17. The new tests were then run inside the ``above_right``, ``random`` and ``directed`` runs, and the 256 by 128
  picture, 2.5 million cycles on the RTL, became a run of its own outside the design file (``make
  derivative-bench-long``), since sign-off makes every run on two netlists from four starts. ``record`` had no row
  for the new configuration.
- signoff-21, ``make signoff-4k SIGNOFF_ARGS=--record``, wrote the rows of ``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed
            setup/func/slow_1p08V_125C pass 0.23012 ns, u_line_store.u_mv0.u_macro/A_DOUT[9] to motion_capture[9]
            hold/func/fast_1p32V_m40C pass 0.060191 ns, entropy_wb_data[36] to u_entropy.write_word[36]
    PASS  coverage     3 of 3 items passed
            lines pass 98.724 % (at least 90), 619 of 627 covered
            branches pass 97.523 % (at least 90), 315 of 323 covered
    PASS  mutants      2 of 2 items passed
            all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
            control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    figures: ... power_mw=10.889 period_ns=6.666 setup_slack_ns=0.23012 hold_slack_ns=0.060191 ...
    SIGNOFF PASS mbaff_context_4k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/mbaff_context_4k.toml --release`` on the same layout then passed with 30 checks, the record
15 of 15 (run release-10, ``runs/release.rst``).

Its other figures: static IR drop 0.073% (0.88 mV) on ``VSS``, clock skew 0.230 ns, port-register skew 0.133 ns,
clock slew 47 ps at typical, shift-mode setup +4.856 ns from ``scan_en``, 0 DRC markers on 590 rules, LVS clean with
161,179 instances compared, and 43,814 cells placed with fill and spares.

The two surviving mutants are those of the 2,048-wide RTL, in code that the derivative does not change, and the run
record "Surviving clock-gate mutant" explains both. One inverts the clock of a reference-index gate in a pair record's
right column, which at ``PAIRS`` = 1 no sequence at the ports can observe, and the check that sees it inside the
block is barred by sign-off's design check. The other is the clear of a freed window entry's ``filled`` bit in
``pair_scheduler.v`` (line 399 of the derivative's copy), which admission clears again before the entry is used.
Four of the sampled mutants fell in files or lines that the derivative changes: in the ``sram_512x64`` and
``sram_512x16`` wrappers (caught by ``core_reset``), in ``sram_512x48`` (set aside by rule, an idle pin) and in the
8-bit column counter of ``pair_scheduler.v`` (caught by ``narrow``), as the release run's mutant list shows. Probes
on scratch copies of the RTL showed that the new tests also catch the faults that the widened fields could have: a
store address that loses bit 8, a 7-bit malformed compare or last-column flag, and a 15-bit slice distance each fail
at least one run, the last only the 256 by 128 picture.

The kit's extra DRC rules ran on the same layout (run xdrc-4k, ``runs/extra_drc.rst``): 862 rules in 60 minutes, no
marker outside the SRAM macros.

Throughput at one pair in flight
--------------------------------

The design review (R21) found that with ``PAIRS`` = 1 the phases serialize, so the 4K30 budget of 287 cycles a pair
rests on how long the units take. The bench's ``paced`` run holds every unit's last write-back of a macroblock until
64 cycles after the block first raised one of its readys for it, the most that the interface allows, on a picture
256 pair columns wide (``make derivative-bench-long``)::

    retire interval 272 cycles
    512 pairs retired, 132223 cycles
    BENCH PASS

A first version of the run counted each macroblock from the cycle that ended the one before, whose readys are still
high then, so a unit that had to wait for the next pair's admission had used up its 64 cycles by the time it
started. It measured 194 cycles, which the derivation of about 261 cycles did not allow, and the count now starts
from the next cycle in which a ready is high. The worst pair leaves 15 cycles (5%) for the decoder's stalls at 4,096
samples wide and 34 at 3,840.

The paced run changes only the bench's own code, and with its span at 0 every other run drives the ports as before.
``signoff run signoff/mbaff_context_4k.toml --only design,bench,coverage,mutants`` on the new bench passed with the
figures of signoff-21: 98.724% of lines, 97.523% of branches, 28 of 30 mutants and 20 of 20 in control logic. The
whole sign-off and release runs above were made on the bench before it.
