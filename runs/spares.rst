Spare cells
===========

The block now carries 194 clusters of spare cells on a 100 um grid, placed FIRM before global placement, so that a
fix after the masks are made can be done in metal alone. The mix, the pitch and the grid are derived in "Floorplan
and placement", section "Spare cells". These runs judge what the spares cost at placement and at global routing.

Runs
----

All runs are on 4 threads. Runs spares-1 and spares-2 are on the working tree over commit 1117924, and runs
spares-0 on that commit itself, without spares. Seed 1 of spares-0 repeats rebuild-5 (33,806 cells, +0.955 ns).
The global-route slack is the flow's own report after the stage's repair, at 7.8 ns with ``scan_en`` free.

================================  =================  =================  =================  =================
Figure                            spares-0, seed 1   spares-1, seed 1   spares-0, seed 2   spares-2, seed 2
================================  =================  =================  =================  =================
Cells as placed, without spares   33,806             33,858             33,718             33,859
Spare cells                       none               3,880              none               3,880
Utilization, core less keep-out   52.0%              52.0%, 54.0%       52.0%              52.1%, 54.1%
                                                     with spares                           with spares
Placed setup slack, 7.8 ns        +0.955 ns          +0.902 ns          +0.922 ns          +0.830 ns
Placed setup slack, 7.5 ns        +0.655 ns          +0.602 ns          +0.622 ns          +0.530 ns
Global route overflow             none               none               none               1 track, 1 edge
Setup slack at global route       +1.167 ns          +1.054 ns          +1.110 ns          +0.557 ns
================================  =================  =================  =================  =================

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

Seed 1 was taken to the final database. The detailed router ended with no violation, and all 3,880 spares are in
the final DEF, FIXED where they were placed. The floorplan check passes on the placed DEF (52.02% without the
spares, 54.02% with them) and its spare and revision-pair lines pass on the final DEF. Its selftest fails, as it
must, on a spare moved into the keep-out's channel, on a spare removed and on a revision pair placed apart.

- The placed netlist is equivalent to the RTL (``EQUIVALENT``).
- Scan shift passes through all 16 chains (1,743 shift cycles), with the spare flops on none.
- The skew of ``clk`` after routing is 0.259 ns at slow and 0.105 ns at fast, under the 0.3 ns limit, with the 388
  spare flops among the sinks.
- The revision-bit pairs were placed on a copy of the stitched database with eight pairs added by hand. Each
  ``u_opposite`` came to rest on the site next to its ``u_value``, and the check passed with ``REVISION_PAIRS`` at 8.

Sign-off's early run on the placed DEF passes (lock, sdc, constrained, exceptions), and so do its structure and
electrical steps on the final layout of seed 1.

Not checked
-----------

- The whole sign-off was not run on a layout with spares, and no routed timing or hold figure was taken.
- Seed 2 was taken only to global routing.
- The RTL does not yet hold the revision register, so the pairs were placed only on the hand-made copy.
