Trial netlist and placement
===========================

These runs took the first full-size RTL through synthesis and placement and set ``PAIRS``.

Cell count and PAIRS
--------------------

The first synthesis, with registers kept by name, counted the cells at each ``PAIRS``:

====== ======== ========= ============ ===================
PAIRS  cells    registers clock gates  area with SRAMs
====== ======== ========= ============ ===================
1      26,512   7,837     72           1.220 mm2
2      36,680   10,380    126          1.423 mm2
3      47,041   12,926    180          1.623 mm2
====== ======== ========= ============ ===================

The full placement at ``PAIRS`` = 2 gave 46,903 cells (2,934 tie cells, 909 scan-enable buffers),
and at ``PAIRS`` = 1 it gave 34,294. ``PAIRS`` = 1 comes nearest the planned 31,000 cells as
placed, so we set it. The register count is the reason the block lands above 31,000 even so. The
window, records and left column hold 2 x 443-bit records per column or slot, and the response
buffers are four deep (the specification explains why), so the plan's 8,000 to 9,500 flops at
``PAIRS`` = 2 became 10,380. Every flop without a reset takes a tie cell on its reset pin.

With ``PAIRS`` = 1 the phases serialize. The bench's sustained workload measures a largest retire
interval of 108 cycles, against 69 at ``PAIRS`` = 2 and the limit of 256.

Placement at PAIRS 2
--------------------

The first placement missed 7.8 ns by 1.33 ns. The worst paths ran from input ports through a few
gates into state registers, with weak cells driving 0.1 pF of wire (slews over 1.2 ns), because no
repair ran before detailed placement. A setup repair after global placement, capture registers held
in strips along the SRAM pin edges, and a scan-enable tree built by location brought it to the
figures below. The remaining misses all ran from ``scan_en``, which the flow timed against the
functional port budget of 3.9 ns. It only switches in shift mode, where it has 10 ns, so the flow
now times it against one core period.

Placement at PAIRS 1
--------------------

The outline came out at 2,007.84 x 1,508.22 um, close to the plan's first 2,020 x 1,515 um. The
equivalence check of the placed netlist then ran out of its 600 s budget with no answer. Its
undecided points were scheduler registers fed by slot and entry reads that could index past their
vectors at ``PAIRS`` = 1 (synthesis warned of 21 of them). The RTL now selects over the existing
entries only, and the check passes in about a minute. The flow was also switched to the layout
platform's LEF and Liberty views, which sign-off reads, after the early sign-off run stopped on a
via rule that only the kit's technology LEF names.

================================ ========= ========= ========= ========= =========================
run                              cells     WNS 7.8   WNS 7.5   TNS 7.5   note
================================ ========= ========= ========= ========= =========================
PAIRS 2, no repair               47,750    -1.327    -1.477    -11.774   input paths, weak drivers
PAIRS 2, repair at placement     46,903    -0.018    -0.168    -9.868    only scan_en paths fail
PAIRS 2, scan_en held at 0       46,903    +0.315    +0.015    0         functional paths
PAIRS 1, kit views               34,294    ..        ..        ..        equivalence undecided
PAIRS 1, frozen RTL              33,806    +0.070    -0.230    -0.603    u_mvd48 read, ideal clocks
================================ ========= ========= ========= ========= =========================

Times are in ns, at the slow corner with ideal clocks, 5% derates and the constraints'
uncertainty.

The worst placed path of the frozen RTL at 7.5 ns, from ``timing_placed_7.5.txt``::

    Startpoint: u_line_store.u_mvd48.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_line_store.mvd_capture[87]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
         1    0.151    0.427    5.743    5.743 ^ u_line_store.u_mvd48.u_macro/A_DOUT[23]
         1    0.162    1.025    1.012    6.755 ^ rebuffer19002/X (sg13g2_buf_1)
                       1.061    0.160    6.915 ^ u_line_store.mvd_capture[87]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                -0.234    7.266   clock uncertainty
                                -0.581    6.685   library setup time
                                         -0.230   slack (VIOLATED)

The read data is buffered by placement repair, because the platform's Liberty gives ``A_DOUT`` a capacitance limit
of 6.4e-14 pF. The clock-tree stage removes these buffers and hangs the SRAM clocks early (``runs/routing.rst``), and
the routed path meets 7.5 ns.

