Spare cells
===========

The block now carries 192 clusters of spare cells on a 100 um grid, placed FIRM before global placement, so that a
fix after the masks are made can be done in metal alone. The mix, the pitch and the grid are derived in "Floorplan
and placement", section "Spare cells". These runs judge what the spares cost at placement, at global routing and at
sign-off.

Runs
----

Runs spares-0 to spares-2 are on 4 threads, spares-1 and spares-2 on the working tree over commit 1117924 with the
first mix (13 gates, 194 clusters), and spares-0 on that commit itself, without spares. Seed 1 of spares-0 repeats
rebuild-5 (33,806 cells, +0.955 ns). Run rebuild-6 is the base of release 1.1 at commit 3215a5e, with the final mix
(one 2:1 multiplexer added), the revision register and the routing changes of the run record "Global route
overflow", section "Release 1.1"; seed-2 and seed-3 are the same commit with other placement seeds. The global-route
slack is the flow's own report after the stage's repair, at 7.8 ns with ``scan_en`` free.

================================  ===============  ===============  ===============  ===============  ===============
Figure                            spares-0,        spares-1,        spares-2,        rebuild-6,       seed-2 / seed-3
                                  seed 1           seed 1           seed 2           seed 1           of rebuild-6
================================  ===============  ===============  ===============  ===============  ===============
Cells as placed, without spares   33,806           33,858           33,859           33,775           33,752 / 33,935
Spare cells                       none             3,880            3,880            4,032            4,032
Utilization, core less keep-out   52.0%            52.0%, 54.0%     52.1%, 54.1%     52.00%, 54.11%   52.0% / 52.1%
                                                   with spares      with spares      with spares      without spares
Placed setup slack, 7.8 ns        +0.955 ns        +0.902 ns        +0.830 ns        +0.966 ns        not taken
Placed setup slack, 7.5 ns        +0.655 ns        +0.602 ns        +0.530 ns        +0.666 ns        not taken
Global route overflow             none             none             1 track, 1 edge  none             none / 1 track
Setup slack at global route       +1.167 ns        +1.054 ns        +0.557 ns        +1.739 ns        +0.977 / +0.920
================================  ===============  ===============  ===============  ===============  ===============

The new netlist of release 1.1 places better than that of release 1.0 with ideal clocks, so rebuild-6 has more
placed slack than spares-0 even with the spares. Seed 3 was not needed by the routability rule (the base and a second
seed); its one track is at the keep-out's south-west corner, x 1116 to 1123 um, y 533 to 540 um, where the nets turn
round it.

The overflow of spares-2 is one track on one gcell edge at x 828 to 835 um, y 338 to 346 um, in the halo at the east
end of the SRAM band, and the edge has free tracks beside it::

    violation type: Vertical congestion
        comment: capacity:14 usage:15 congestion:1
        bbox = (828.0000, 338.4000) - (835.2000, 345.6000) on Layer -

No cluster stands there, since the halo and the band's east channel bar it. The worst path of spares-2 at global
route runs from ``scan_en`` through about 60 buffers that repair strung on its tree into the ``SCE`` pin of a capture
flop. Sign-off holds ``scan_en`` at 0 in the functional mode, and with it held there the placement estimate of the
same database reads +0.904 ns (against +1.166 ns for spares-0), at the enable of a clock gate in the entropy
port's buffer.

Earlier trials
--------------

A first grid gave the west strip no centre clusters, because its centres fell on the strip's edge. It had 186
clusters and left 2 tracks of overflow on 2 edges with seed 1 and 1 track with seed 2. A pitch of 120 um (138
clusters) left 2 tracks on 2 edges with seed 1 and none with seed 2. The overflow moves from seed to seed and does
not follow the number of clusters, so we kept the pitch that the delay budget gives.

Through the flow
----------------

Spares-1 (seed 1, first mix) was taken to the final database. The detailed router ended with no violation, all
3,880 spares were in the final DEF where they had been placed, scan shift passed through all 16 chains with no spare
flop on them, and the skew of ``clk`` was 0.259 ns at slow and 0.105 ns at fast with the 388 spare flops among the
sinks. The revision pairs were then tried on a copy of the stitched database with eight pairs added by hand.

Rebuild-6 (commit 3215a5e) is the base of release 1.1:

- The floorplan check passes on its placed DEF: 192 clusters, 2,688 gates, 384 flops and 960 tie cells, none in the
  keep-out, a halo or a channel, and 8 revision pairs, each ``u_opposite`` beside its ``u_value``. Its selftest fails,
  as it must, on a spare moved into the keep-out's channel, on a spare removed and on a revision pair placed apart.
- All 4,032 spares are in the final DEF, FIXED where they were placed, and the detailed router ended with no
  violation.
- The placed netlist is equivalent to the RTL (``EQUIVALENT``), and sign-off's equiv, rtl and structure checks pass
  with the spares in the final netlist (signoff-14).
- Scan shift passes through all 16 chains (1,743 shift cycles), with the spare flops on none.
- The own clock check reads a skew of 0.247 ns at slow and 0.102 ns at fast over 8,133 flops, 384 of them spares.
- Sign-off at 7.8 ns (signoff-14): setup +1.870 ns, hold +0.253 ns at slow and +0.080 ns at fast, workload power
  19.33 mW against 16.34 mW in release 1.0, static drop 0.06%. The extra power is the clocked spare flops: 2.06 mW
  more sequential and 0.94 mW more clock tree.

Release 1.2
-----------

Release 1.2 keeps the count, mix, pitch and grid, and takes the spare flops off the running clock behind 20 spare
clock gates, each with its tie-high beside it, which adds 40 cells to the spares (4,072). The derivation of the
grouping and the gates' wiring are in "Floorplan and placement", section "Spare cells", and the power runs in
``runs/power.rst``. On the release 1.2 base (run power-10, commit cba3632):

- The floorplan check passes: 192 clusters, 2,688 gates, 384 flops, 960 tie cells and 20 clock gates with their
  tie-high. Its selftest also fails, as it must, on a spare flop moved back onto ``clk`` and on a gate enable tied
  to a tie cell.
- The spare cells and the tree buffers that feed them alone draw 0.180 mW of the 8.74 mW workload power, against
  2.07 mW for the spare flops in release 1.1.
- ``make spare-trial`` opened one group by metal alone on a copy of the routed base: no cell changed, the opened
  flops arrive 0.011 ns after the median register at the slow corner, and sign-off's slack and skew did not move.

Not checked
-----------

- Seeds 2 and 3 of release 1.1 were taken only to global routing.
- The spare trial is no release: no change that uses the spares has been signed off as a revision.
