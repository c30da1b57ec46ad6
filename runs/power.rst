Workload power
==============

Release 1.1 spent 19.33 mW at the workload (signoff-16, base at 7.8 ns). This record breaks that figure down, fixes
what the breakdown showed to be avoidable, and gives the same breakdown for release 1.2. Every figure is sign-off's
own: its power check at the typical corner on its extraction of the layout, with the activity of its gate-level
workload run. ``flow/power_breakdown.py`` reads that run's folder, repeats the timer's power report (the rerun must
match sign-off's total within 0.1%), and splits it by group and by unit. A second timer pass zeroes the activity of
every flop pin but the clock, and the flop's power in that pass is its clock-pin share.

Breakdown of release 1.1
------------------------

From the sign-off folder of signoff-16 (commit b8dbe85)::

    group                                         cells  internal  switching  leakage    total
    SRAM macros                                       8     0.182      0.001   0.0014    0.185
    clock tree buffers                             1494     3.606      3.557   0.0013    7.164
    clock gates                                      72     0.154      0.007   0.0000    0.161
    flop clock pins                                8271     9.545      0.000        -    9.545
    other sequential                               8271     1.307      0.118   0.0057    1.431
    combinational                                 26572     0.181      0.664   0.0033    0.848
    sum of groups                                          14.975      4.347   0.0120  19.3349

The clock network (tree, gates and the flops' clock pins) took 16.87 mW, 87% of the block. A free-running
``sg13g2_sdfrbpq_1`` draws about 5 uW at its clock pin whatever its data do, and one behind a closed gate about
0.1 uW. The 1,821 free-running flops drew 9.1 mW at their clock pins, and 1,531 of them changed in fewer than 1% of
the cycles.

=====================  ==========  ===========  ====================================================================
Item                   Power       Needed       Beyond that
=====================  ==========  ===========  ====================================================================
Spare flops            2.07 mW     none         384 flops clocked at every edge, held in reset, plus the leaf
                                                buffers that fed them
SRAM capture           2.14 mW     one load a   447 flops loaded the macro outputs at every edge, though these
registers                          read         change only at a read (held in over 99.6% of cycles)
Port locate stages     about       one load a   The stage-2 registers of the three ports (``located_*``), 338
                       1.8 mW      request      flops, loaded at every edge though only an issued request is read
Write-back words       0.68 mW     one load a   144 flops (words and the vector block number) loaded the
                                   write-back   write-back port at every edge, read only behind ``write_valid``
Registers with an      about       one load     300 bits with an enable in the RTL were on the running clock
enable                 1.5 mW      an enable    behind a multiplexer
Clock tree             7.16 mW     most         Leaves of ``sg13g2_buf_8`` and ``_16``; the ones that fed the
                                                free-running flops above go with them
SRAM macros            0.19 mW     all          The macros are enabled only at an access, four per pair
Combinational logic    0.85 mW     all          Glitch power is not in sign-off's figure
=====================  ==========  ===========  ====================================================================

Fixes
-----

Each fix was judged on a full rebuild of the base and a partial sign-off run of it (``runs.csv``, runs power-1 to
power-10). The total is the workload power of the base at 7.8 ns.

==========  ==============================================================  ==========  ==========  ========  ========
Run         Change                                                          Total       Spares      Setup     Hold
==========  ==============================================================  ==========  ==========  ========  ========
signoff-16  release 1.1                                                     19.33 mW    2.07 mW     +1.870    +0.080
power-1     spare flops behind 64 spare clock gates of 4 clusters           16.97 mW    0.13 mW     +1.672    +0.063
power-2     and synthesis gates every register with an enable of 4 bits     15.63 mW                +1.008    +0.056
power-3     and a gate on the SRAM capture registers                        failed                            
power-4     and SRAM clock taps only on ungated nets                        12.18 mW    0.35 mW     +1.555    +0.065
power-5     spare groups of 8 clusters (40 gates)                           12.22 mW    0.38 mW     +1.386    +0.067
power-6     spare groups of 16 clusters (20 gates)                          11.95 mW    0.19 mW     +1.245    +0.048
power-7     and gates on the ports' locate stages                           9.77 mW     0.13 mW     +1.602    +0.073
power-8     and gates on the write-back words                               8.69 mW     0.12 mW     +1.498    +0.063
power-9     and 15 delay buffers that trim the tree's skew                  8.73 mW     0.12 mW     +1.491    +0.071
power-10    and synthesis's clock gates' test enables on ``scan_en``         8.74 mW     0.18 mW     +1.685    +0.069
==========  ==============================================================  ==========  ==========  ========  ========

The spares column of power-1 counts the spare instances alone. From power-4 on it also counts the tree buffers that
feed spare cells alone, as the aim asks. Setup and hold are sign-off's at the slow and fast corners, in ns.

- **Spare flops.** Each group of spare clusters takes ``clk`` through a spare clock gate whose enable a held spare
  flop drives, because the timer takes a tied enable as a constant and would leave the flops unclocked
  (``doc/floorplan.rst``, "Spare cells"). The tree builder gives every gate a branch of its own, so the standing
  cost follows the number of gates, not the size of the groups: 64 gates cost 0.35 mW, 40 cost 0.38 mW and 20 cost
  0.19 mW. Groups of 16 clusters are kept.
- **Synthesis clock gating.** Synthesis now turns every enable of four bits or more into a gate of the kit's
  ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable. In power-2 that put 69 gates over 300 bits.
- **SRAM capture registers.** The RTL clocks them through a gate that the registered read opens. In power-3 every
  gate-level run failed, and sign-off's ``rtl`` and ``equiv`` checks found that ``u_mvd64``'s clock pin differed
  from the netlist. The flow hangs each SRAM clock on a tree net about 0.5 ns ahead of the registers. With the
  capture flops gated, the nearest such net to ``u_mvd64`` lay behind their gate, and the macro's clock stopped with
  it. The SRAM taps now come only from buffers that reach the clock port through buffers, and power-4 passes every
  check. The taps are farther away, 308 to 753 um, and the SRAM clocks stay 0.39 to 0.59 ns ahead.
- **Port locate stages and write-back words.** The RTL clocks each through a gate that the condition setting its
  valid bit opens, ``issued_valid`` for a locate stage and the accepted write-back for a word. Every value that the
  block reads is the same as before. Bench, coverage and mutants gave the same figures after each change, 12 runs
  passing, 98.7% of lines, 97.5% of branches and 28 of 30 mutants, and sign-off's ``rtl``, ``equiv``, ``gatesim``,
  ``structure`` and ``crossings`` checks passed on power-7 and power-8.

- **Skew.** With most registers behind gates, the registers of ``clk`` spread over 0.343 ns after routing in the
  project's clock check (power-8 layout), over its limit of 0.3 ns. The flow now trims the tree after global
  routing (``doc/floorplan.rst``, "Clock tree"), which put 15 ``sg13g2_buf_4`` on early leaves in power-9, cost
  0.03 mW and left 0.298 ns.
- **Scan.** The clean rebuild of power-9 failed the scan shift check in six chains: synthesis ties low the test
  enable of each gate that it adds, so the registers behind them did not shift. Stitching now puts those enables on
  the ``scan_en`` tree, and all chains shift (power-10). The new loads changed the placement and the tree, whose
  skew came out at 0.195 ns, so the trim found no early leaf in power-10.

The base's setup slack moved between +1.00 and +1.69 ns over these builds. Its worst path runs from the input
``entropy_rsp_ready`` to the enable of a clock gate of the response buffer: the port's delay counts from the mean
arrival at the registers, and a gate's clock arrives a subtree earlier. Fast-corner hold stays at an SRAM data input
or a scan data input, as before.

Breakdown of release 1.2
------------------------

From the partial sign-off run power-10 (commit cba3632), the base of release 1.2::

    group                                         cells  internal  switching  leakage   total
    SRAM macros                                       8     0.182      0.001   0.0014   0.185
    clock tree buffers                             1651     2.006      1.646   0.0016   3.653
    clock gates                                     168     0.330      0.028   0.0001   0.358
    flop clock pins                                8272     2.293      0.000        -   2.293
    other sequential                               8272     1.323      0.119   0.0057   1.448
    combinational                                 26204     0.193      0.608   0.0033   0.805
    sum of groups                                           6.327      2.403   0.0123  8.7423

==============================  ==========  ==========
Group                           1.1         1.2
==============================  ==========  ==========
SRAM macros                     0.185 mW    0.185 mW
Clock tree buffers              7.164 mW    3.653 mW
Clock gates                     0.161 mW    0.358 mW
Flops' clock pins               9.545 mW    2.293 mW
Other sequential                1.431 mW    1.448 mW
Combinational                   0.848 mW    0.805 mW
Leakage (in the rows above)     0.012 mW    0.012 mW
Total                           19.33 mW    8.74 mW
==============================  ==========  ==========

By unit, in mW::

    unit           SRAM   tree  gates  flop clk  other seq   comb  other  total
    clock tree    0.000  3.515  0.133     0.000      0.000  0.002  0.000  3.650
    u_entropy     0.000  0.000  0.019     0.790      0.310  0.217  0.000  1.337
    slot[0]       0.000  0.000  0.119     0.164      0.680  0.180  0.000  1.142
    u_vector      0.000  0.000  0.015     0.417      0.161  0.123  0.000  0.717
    u_scheduler   0.000  0.000  0.000     0.623      0.030  0.012  0.000  0.665
    u_line_store  0.185  0.000  0.002     0.030      0.028  0.061  0.000  0.305
    u_window      0.000  0.000  0.012     0.024      0.074  0.097  0.000  0.207
    u_registers   0.000  0.000  0.000     0.039      0.079  0.065  0.000  0.182
    spares        0.000  0.139  0.041     0.000      0.000  0.000  0.000  0.180
    u_left        0.000  0.000  0.004     0.047      0.073  0.040  0.000  0.164
    u_intra       0.000  0.000  0.013     0.134      0.010  0.007  0.000  0.163
    u_queue       0.000  0.000  0.000     0.019      0.002  0.001  0.000  0.022

8,063 of the 8,272 flops are behind a gate, the 384 spares included. The spare cells cost 0.180 mW, under the aim of
0.3 mW, and the base's 8.74 mW is under release 1.0's 16.34 mW. The spares' share moves with the tree: the tree
builder gives each spare gate a branch of its own, and how much of that branch feeds the spare gate alone depends on
the placement (0.119 mW in power-9, 0.180 mW in power-10).

What is left alone
------------------

- **The running tree.** 1,492 of the tree's 1,651 buffers stand behind gates and draw 1.09 mW. The other 159 feed
  the 168 gates, the 209 free-running flops and the 8 SRAM clocks and draw about 2.56 mW. Their leaves are
  ``sg13g2_buf_8`` and ``_16`` because ``sg13g2_buf_4`` leaves came out up to 0.25 ns later after routing than the
  tree builder had estimated in the capture pocket and doubled the skew (``flow/config.mk``). The project's clock
  check now reads 0.195 ns against its limit of 0.3 ns, so smaller leaves might fit again; that was not tried in
  this release and stays open.
- **Free-running flops.** 209 remain. 141 of them hold in over 99% of cycles, but each register among them is of
  three bits or fewer (buffer pointers, waiting flags) or a scheduler register that loads under several conditions
  (``max_interval``, ``following_*``). A gate costs about as much as two or three free-running flops, so these stay.
- **Gated registers.** The slot records (1,522 flops) draw 0.68 mW of other sequential power, their data pins' share
  while their gates are open. That is the function's own work.
- **SRAMs, combinational logic and leakage**, which the function needs.

Not checked
-----------

- Sign-off's activity comes from a run without cell delays, so glitch power is left out of every figure here.
- The breakdown takes a flop's clock-pin share as its power with every other pin held still, with the pins' duty
  cycles as annotated. Liberty's clock-pin power depends on those states, so the split is an estimate, though the
  groups add up to sign-off's total exactly.
- The standing cost of opening one spare group is estimated from the flops' mean clock-pin power, not measured.
