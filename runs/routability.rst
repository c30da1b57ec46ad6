Global route overflow
=====================

Before
------

Run route-6 built the base of commit 0804b80, whose layout equals rebuild-4 to the byte. Global routing left 33
tracks of overflow over the derated capacity on 31 gcell edges, each beside free tracks. The edges lay in four
places:

=====================================  ==================  ==========  =============================================
Place                                  Gcells (um)         Over        Nets there
=====================================  ==================  ==========  =============================================
Die margin west of the band            x 0 to 21.6,        24 edges    write data of ``u_mv2`` and ``u_mvd48``,
                                       y 338 to 460                    capture flops of the pocket, scan enable
East end of the band                   x 799 to 813,       3 edges     logic under the band's overhang, north-bound
                                       y 468 to 489
North-west corner of the keep-out      x 1051 to 1123,     5 edges     nets turned round the keep-out, local nets
                                       y 914 to 972
North of the keep-out                  x 1159 to 1173,     2 edges     window store fan-out
                                       y 1159 to 1180
=====================================  ==================  ==========  =============================================

We listed the nets on each edge with their drivers and loads. In the die margin every net joins the pocket with
the logic north of the band, for example::

    net17152      load_slew17168/X (sg13g2_buf_4) at 81, 510     ->  u_mvd48 A_DIN[3] at 25, 225
    net19674      load_slew19848/X (sg13g2_buf_4) at 56, 510     ->  u_mv2 A_DIN[3] at 25, 26
    u_line_store.mvd_capture[76]  capture flop at 165, 207      ->  _25611_/A (sg13g2_inv_1) at 234, 506

Diagnosis
---------

The SRAMs block Metal1 to Metal4 and Metal5 runs only east-west, so no vertical track crosses a macro. The pins of
``u_mv2`` and ``u_mvd48`` face the capture pocket, and the logic that writes and reads them stands north of the band.
Every such net must go round one end of the band. In the placement of run chan-1, 88 nets were nearer the band's
west end and 156 nearer its east end. The west end had only the die margin, 25.44 um or 71 derated tracks, and the
east end had only the macro's halo. Round the keep-out, 76 vertical nets had to turn along its sides, where the
placer had packed cells to the edge. The routing adjustments, found by trial, took 50% of Metal2 and 40% of
Metal3 everywhere, while the detailed router spends at most 29% and 23% there that global routing cannot see.

Fix
---

- The west band stands 20 um off the core edge, which gives its west end a channel of 45 um.
- A soft placement blockage keeps a 45 um channel beside the halo at the band's east end.
- A soft placement blockage 20 um wide rings the keep-out.
- The routing adjustments are derived from the routed base (0.35, 0.25, 0.15 and 0.10 on Metal2 to Metal5).

The widths and adjustments are derived in ``doc/floorplan.rst`` (sections "Routing channels" and "Routing"). The
router also kept a congestion report of an earlier run when it found no congestion, so the stage now deletes it
first.

=========  ==============================================  ======  =====  ============
Run        Change (seed 1 unless stated)                   Tracks  Edges  Commit
=========  ==============================================  ======  =====  ============
route-6    none                                            33      31     0804b80
chan-1     band offset 20 um and the keep-out ring         3       3      working tree
chan-2     and a 20 um channel at the band's east end      6       5      working tree
chan-2     the same, seed 2                                1       1      working tree
chan-3     the east channel at 45 um                       2       2      working tree
chan-3     the same, seed 2                                1       1      working tree
chan-4     and the derived adjustments, seeds 1 and 2      0       0      working tree
rebuild-5  all of it, the base                             0       0      d435a4f
seed-2     all of it, seed 2                               0       0      d435a4f
=========  ==============================================  ======  =====  ============

The trial runs chan-1 to chan-4 ran on the working tree before the change was committed, with the settings that
commit d2c076e then took. Runs rebuild-5 and seed-2 ran from commit d435a4f, seed-2 on a clean clone. Each count is
the stage's last report of global routing, after repair and the incremental route.

After
-----

Global routing of rebuild-5 ends with no edge over its capacity on any layer, at 24.2% of the derated capacity in
use over the whole block. The detailed router closed with no violation, as before. The tightest area was at x 950
to 979 um, y 806 to 835 um, west of the keep-out, at 105% of what the router reports it can fill.

Not checked
-----------

- For release 1.0 a third seed was not run. For release 1.1 it was (seed-3 above).
- The soft blockages keep the global placer out, but the legalizer may still put repair buffers in them.

Release 1.1
-----------

The revision register changed the netlist, and the spare cells took 2% of the core as fixed clusters before global
placement. With the settings above, global routing then ended with overflow again on both seeds, and the place moved
with the seed:

- seed 1 (spares-3), 7 tracks on 7 edges at x 828 to 871 um, y 453 to 468 um, where the band's east channel meets
  the top of ``u_mvd64``;
- seed 2 (spares-4), 1 track on the same edge.

The nets on those edges join cells under the band's overhang (x 650 to 830 um, y 170 to 330 um) with logic north of
the band, for example in run adj-1::

    net12275  sg13g2_buf_2/X at 662, 1139  ->  sg13g2_inv_4/A at 663, 221
    net12288  sg13g2_buf_1/X at 742, 871   ->  sg13g2_inv_8/A at 726, 331
    u_line_store.motion_capture[180]  capture flop at 669, 184  ->  sg13g2_inv_1/A at 833, 486

Counted by pin positions, 254 nets now pass the east end of the band against 215 in the placement of release 1.0.
Two more things narrow the channel. One TopMetal1 strap of the grid always falls inside it (x 853.8 to 857.0 um), and
its via stacks down to the rails take 9 of the 21 vertical tracks of each gcell that they cross. And the routing
adjustments of release 1.0 had added the grid's share on top of what the router already takes out for the grid's
own shapes, so Metal2 lost 1.5% twice.

We made four changes, each judged on both seeds at global route:

=========  ==========================================================  ===============  ===============
Run        Change                                                      Seed 1           Seed 2
=========  ==========================================================  ===============  ===============
spares-3   none (channel 45 um)                                        7 on 7 edges     1 on 1 edge
chan-5     channel 55 um                                               2 on 2 edges     3 on 3 edges
chan-6     and routability-driven placement                            2 on 2 edges     3 on 3 edges
chan-7     and routes looked at from a density overflow of 0.2         2 on 2 edges     none
chan-8     the same with the channel at 65 um                          2 on 2 edges     1 on 1 edge
chan-9     chan-7 at a placement density of 0.55                       7 on 7 edges     not run
adj-1      chan-7 with Metal2 at 0.30                                  2 on 2 edges     none
adj-2      spares-3 with Metal2 at 0.30                                4 on 4 edges     none
over-1     adj-1 and the overhang blockage                             none             none
over-2     over-1 with the channel at 45 um                            3 on 3 edges     1 on 1 edge
=========  ==========================================================  ===============  ===============

- Run chan-6 gave the same placement as chan-5, because the placer looks at routes only once its density overflow
  falls to half of 0.3, and the capture strips hold it near 0.17. From 0.2 on (chan-7) it did.
- A wider channel alone did not help (chan-8): the nets keep to the band's edge, where the gcells are half covered
  by the macro or its halo.
- The overhang blockage (over-1) keeps the placer from filling the area under ``u_mvd64`` east of ``u_mvd48`` with
  logic whose every net runs north along the band. With it, both seeds end without overflow.

All runs are on the working tree over commit 53e1a4e with the spare cells and the revision pairs; the settings that
passed were then committed as 3215a5e, whose own builds are these:

==========  ==========================================  ===============  ========================================
Run         Seed                                        Overflow         Setup at global route, 7.8 ns
==========  ==========================================  ===============  ========================================
rebuild-6   1, the base of release 1.1                  none             +1.739 ns
seed-2      2                                           none             +0.977 ns
seed-3      3                                           1 on 1 edge      +0.920 ns
==========  ==========================================  ===============  ========================================

The one track of seed-3 is at x 1116 to 1123 um, y 533 to 540 um, at the keep-out's south-west corner, where nets
turn round it inside its 20 um ring. The rule asks for the base and a second seed, and this is listed as open in the
README. The detailed router of rebuild-6 ended with no violation, and the tightest area of its global route was at x
950 to 979 um, y 648 to 677 um, west of the keep-out, at 107% of what the router reports it can fill.

Release 1.2
-----------

The release 1.2 netlist has 275 cells fewer as placed (33,500), with the gates on the ports and the capture flops and
a larger ``scan_en`` tree, and 40 more spare cells. No routing setting changed. Global routing ends with no overflow
on the base (run power-10, seed 1, commit cba3632) and on seed 2 (run seed-2 of release 1.2, commit e5adef1 with
``PLACE_SEED`` 2, whose placement holds 33,214 cells). On an earlier base of this release (commit 19686d5) seed 2
ended without overflow as well.
