Scan enable at sign-off
=======================

Until release 1.0 the shift mode held ``scan_en`` at 1, and the functional mode holds it at 0, so no mode timed the
``scan_en`` port through its tree of 915 buffers to the ``SCE`` pins of the 7,887 scan flops. Only the flow checked
that tree, against one core period with no input delay. At a tester's capture, ``scan_en`` falls after the last
shift edge and must reach every flop before the capture edge.

Fix
---

The shift mode now leaves ``scan_en`` free (``constraints/shift.sdc``). Its input delay is half the 20 ns shift
period, the share that the locked limits give every port in that mode, counted like the other ports from the mean
clock arrival at the registers, with a least delay of 0. Sign-off then times shift paths, capture paths and the
``scan_en`` tree to every ``SCE`` pin at the shift clock, at the slow and fast corners. ``make timing-scan-enable``
reports the worst paths from ``scan_en`` on sign-off's own extraction, one corner a session
(``flow/scan_enable.tcl``).

The views check now requires ``scan_en`` free in the shift SDC and held at 0 in the functional SDC, and a shift SDC
that holds it is one of its planted faults.

Results
-------

Runs scan-en-1 on the release 1.0 layout (commit bf1097e, a partial sign-off of slack, sdc, constrained, exceptions
and electrical with the new shift SDC) and signoff-14 on the release 1.1 base (commit 3215a5e). All passed. The worst
paths from ``scan_en``, each to an ``SCE`` pin:

==========  ======  ==============  =====================================================  ========
Run         Corner  Check           Endpoint                                               Slack
==========  ======  ==============  =====================================================  ========
scan-en-1   slow    setup           ``u_line_store.motion_capture[5]``                     +3.986
scan-en-1   slow    hold            ``u_left.macroblock[0].stored[429]``                   +0.743
scan-en-1   fast    setup           ``u_line_store.motion_capture[5]``                     +7.204
scan-en-1   fast    hold            ``u_left.macroblock[0].stored[442]``                   +0.249
signoff-14  slow    setup           ``u_window.edge_store[1].stored[337]``                 +4.354
signoff-14  slow    hold            ``u_left.macroblock[0].stored[334]``                   +0.883
signoff-14  fast    setup           ``u_window.edge_store[1].stored[337]``                 +7.458
signoff-14  fast    hold            ``u_window.edge_store[5].stored[31]``                  +0.286
==========  ======  ==============  =====================================================  ========

On signoff-14 at the slow corner, ``scan_en`` takes 4.23 ns from the port to the farthest ``SCE`` pin::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_window.edge_store[1].stored[337]$_DFF_P_
                               10.000   11.688 ^ input external delay
         3    0.088    0.287    0.201   11.890 ^ scan_en (in)
                       0.323    0.004   16.117 ^ u_window.edge_store[1].stored[337]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
                                         4.354   slack (MET)

The shift mode's worst setup slack in signoff-14 is this path (+4.354 ns). With ``scan_en`` held at 1 it had been
+6.764 ns in signoff-12, on shift paths alone. On the release 1.0 layout the worst path ran through a chain of about
20 small buffers that the flow's hold repair had put on one branch of the tree; it still met the budget.

On the premium layout the same report, made by ``make signoff`` in run signoff-16, gives the same four paths within
1 ps, because the ECO rounds do not touch the ``scan_en`` tree. What the tester must allow is given in the
integration notes, section "Scan".

Release 1.2
-----------

Synthesis now adds clock gates, and it ties their test enables low. On the first clean rebuild the scan shift check
found unknown bits at the outputs of six chains, since the registers behind those gates did not shift (run
signoff-17a). Stitching now puts every clock gate's test enable on the ``scan_en`` tree, which grew from 851 to 907
buffers, and the floorplan check requires each test enable of a scan flop or clock gate to come from ``scan_en``.

``make signoff`` in run signoff-17 (commit 80922a8) gave, on the base:

==========  ======  ==============  =====================================================  ========
Run         Corner  Check           Endpoint                                               Slack
==========  ======  ==============  =====================================================  ========
signoff-17  slow    setup           ``slot[0].u_record.macroblock[1].position[1].motion``  +3.885
signoff-17  slow    hold            ``u_entropy.u_buffer.store[2].entry[26]``              +0.942
signoff-17  fast    setup           ``slot[0].u_record.macroblock[1].position[1].motion``  +7.136
signoff-17  fast    hold            ``u_left.macroblock[1].stored[397]``                   +0.330
==========  ======  ==============  =====================================================  ========

The setup endpoint is bit 16 of that ``motion`` register. The ECO rounds do not touch the ``scan_en`` tree, and the
premium revision's report in the same run reads the same four paths and slacks.

Not checked
-----------

- Capture is timed at the shift clock only. No mode times ``scan_en`` switching within one core period, so a tester
  must give it a whole 20 ns shift cycle before the capture edge.
