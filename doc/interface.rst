Interface
=========

``mbaff_context`` talks to five partners: the slice front end, which sends macroblock-pair
descriptors, the entropy decoder, the intra prediction unit, the motion-vector prediction unit and
the host, over AXI4-Lite. This note gives everything that is seen at the ports and registers. The
testbench and the reference model are written from it.

Every handshake is valid/ready. A transfer happens at a rising edge of its clock where both valid
and ready are high. Cycle t is the clock cycle that ends with edge t, so a transfer in cycle t happens
at edge t. Every output comes from a register, and no output depends combinationally on an
input.

Ports
-----

============================== ====== ========= ============================================
port                           dir    clock     use
============================== ====== ========= ============================================
``clk``                        in               core clock, 7.8 ns (premium 7.5 ns, 150 MHz grade and 4K
                                                derivative 6.666 ns)
``rst_n``                      in     clk       core reset, synchronous, active low
``axi_aclk``                   in               host clock, twice the core period, edges aligned
``axi_aresetn``                in     axi_aclk  host reset, synchronous, active low
``pair_valid``                 in     clk       descriptor offered
``pair_ready``                 out    clk       descriptor taken
``pair_data[63:0]``            in     clk       descriptor
``entropy_req_valid/ready``    in/out clk       entropy request
``entropy_req_data[15:0]``     in     clk
``entropy_rsp_valid/ready``    out/in clk       entropy response
``entropy_rsp_data[127:0]``    out    clk
``entropy_wb_valid/ready``     in/out clk       entropy write-back
``entropy_wb_data[95:0]``      in     clk
``intra_req_valid/ready``      in/out clk       intra request
``intra_req_data[7:0]``        in     clk
``intra_rsp_valid/ready``      out/in clk       intra response
``intra_rsp_data[47:0]``       out    clk
``intra_wb_valid/ready``       in/out clk       intra write-back
``intra_wb_data[31:0]``        in     clk
``vector_req_valid/ready``     in/out clk       vector request
``vector_req_data[7:0]``       in     clk
``vector_rsp_valid/ready``     out/in clk       vector response
``vector_rsp_data[191:0]``     out    clk
``vector_wb_valid/ready``      in/out clk       vector write-back
``vector_wb_data[63:0]``       in     clk
``s_axi_*``                    both   axi_aclk  AXI4-Lite slave, 12-bit address, 32-bit data
``scan_en``                    in     clk       scan shift enable, 0 in functional mode
``scan_in[15:0]``              in     clk       scan chain inputs
``scan_out[15:0]``             out    clk       scan chain outputs
============================== ====== ========= ============================================

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_awprot[2:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

Reserved input bits are ignored and should be driven low. Reserved output bits are low.

Pair descriptor
---------------

Descriptors arrive in decoding order, which in an MBAFF frame is pair raster order. Every pair of a
picture is sent, from column 0 of row 0 onwards, and the first descriptor after a core reset must
be the first pair of a picture.

========= ================ =====================================================================
bits      field            meaning
========= ================ =====================================================================
[6:0]     ``column``       pair column, 0 to ``width_m1``
[7]                        reserved; in the 4K derivative bit 7 of ``column``
[14:8]    ``row``          pair row
[15]                       reserved
[22:16]   ``width_m1``     picture width in pair columns, minus one (0 to 127)
[23]                       reserved; in the 4K derivative bit 7 of ``width_m1`` (0 to 255)
[24]      ``field``        the pair is a field macroblock pair
[25]      ``slice_first``  the pair is the first of its slice
[26]      ``top_skip``     the top macroblock is skipped
[27]      ``bottom_skip``  the bottom macroblock is skipped
[63:28]                    reserved
========= ================ =====================================================================

The 4K derivative takes pictures of 1 to 256 pair columns, so its ``column`` is [7:0] and its ``width_m1``
[23:16]. Everything else in this note holds for it unchanged unless a line says otherwise.

A descriptor whose ``column`` exceeds its own ``width_m1`` is *malformed*. Metal revision 1.1 takes
it without notice. From metal revision 1.2 its acceptance sets ``STATUS.descriptor_error``
("Registers"). The pair is still queued and processed, and its neighbor records, and those of every
later pair up to the next core reset, are not specified. The host is expected to reset the core.

The block follows the rows by the descriptors themselves. From metal revisions 1.3 and 2.1 a row starts
with the first descriptor after a core reset and with each one after a descriptor whose ``column`` is at
or past its ``width_m1``, whatever its own ``column``, and the row is the picture's first when its first
descriptor has ``row`` 0. Every accepted pair then reaches its macroblocks and retires, also where a
malformed descriptor, or a ``column`` 0 or ``row`` 0 out of place, stands where a row starts or ends; only
the neighbor records are left unspecified, as above. In revisions 1.1, 1.2 and 2.0 such a descriptor
can leave a pair that never starts, and the block then retires nothing more until a core reset.

The address of a pair is ``row * (width_m1 + 1) + column``. The slice start of a pair is the
address of the latest pair, up to and including itself, that had ``slice_first`` set. Before any
such pair after a core reset, the slice start is 0.

Pair flow
---------

A descriptor is accepted when the host has set ``CONTROL.enable`` and the two-entry descriptor
queue has room. A descriptor offered in a cycle that starts with fewer than two descriptors queued is
accepted in that cycle, once the port follows the set ``enable`` ("Registers"). A pair leaves the queue
for one of the ``PAIRS`` pair slots when one is free. The pair is then *in flight* until it retires.

Each pair goes through two phases, each top macroblock first and then bottom.

* Entropy phase. The entropy decoder works on the oldest pair in flight whose entropy phase is
  incomplete. A macroblock's entropy phase ends with its summary write-back. A skipped macroblock
  (``top_skip`` or ``bottom_skip``) has no entropy transfers; its phase ends by itself.
* Reconstruction phase. It starts once the pair's entropy phase has ended and the previous pair
  has retired. The intra and the vector unit each work through the top and then the bottom
  macroblock at their own pace. The intra unit ends a macroblock with a write-back whose ``last``
  bit is set, and the vector unit with the sixteenth vector write-back of that macroblock.
* The pair retires when both units have ended its bottom macroblock. Pairs retire in order.

Both reconstruction units must end every macroblock, whatever its type. For an inter or skipped macroblock the
intra unit still sends at least the word with ``last`` set. It may name any block row, and its modes are
stored but never used, because the intra response marks such a neighbor by its flags (the testbench sends zero
modes). For an intra or skipped macroblock the vector unit still sends its sixteen words (with ``ref`` -1 in
both lists for an intra block). A unit that leaves a macroblock unended holds back the pair's retirement, and
every pair after it.

A unit's *current macroblock* is the one it is working on, as above. A unit with no current
macroblock (its phase has no pair ready) sees its request and write-back readys low. A request or
write-back always concerns the unit's current macroblock in the cycle in which it is accepted. A
write-back that ends a macroblock in cycle t ends it after cycle t. A request accepted in cycle t,
the same cycle, still concerns the macroblock that ends. From cycle t+1 the unit's readys are low
until its next macroblock may start, so a request accepted after t concerns the next macroblock.
A unit that ends the bottom macroblock of a pair before the other unit does therefore waits, with
its readys low, until the pair retires and the next pair's reconstruction phase starts.

The delays from a pair's start to its readys are given for ``PAIRS`` = 1; with ``PAIRS`` = 2 or 3 only the retire
bound below is given. Let a be the edge that accepts a pair's descriptor, and r the edge at which the previous
pair retires, the edge that accepts the later of the two write-backs that end its bottom macroblock. The pair's
entropy readys are high from cycle a+5 or cycle r+7, whichever is later, when the pair needs no column of the row
above from the line store, and from cycle a+9 or cycle r+11, whichever is later, at the latest (only the first
pair of each row after row 0 reads its above column from the line store). A descriptor accepted by edge r+2, which
ends the first of the retire job's two cycles, therefore meets the same bound as one queued before it. With no
previous pair since the core reset, a alone counts. A pair whose two macroblocks are both skipped raises no
entropy ready. The intra and vector readys are high from cycle e+3, where e is the edge that ends the pair's
entropy phase (the edge of its last summary write-back, or its admission when both macroblocks are skipped), and
from cycle e+9 at the latest while the row above is still being read. In each case the request ready also needs
room for the response, as below.

A port takes a request in every cycle in which its unit has a current macroblock and fewer than four
of its requests wait for their responses to be taken. With the response channel ready, a request taken
at edge a has its response taken at edge a+3. The block never holds off a write-back while the unit
has a current macroblock. In steady state with no stall at any port, pairs retire at most 256 cycles
apart (512 with ``PAIRS`` = 1, where the two phases of a pair serialize), given that each unit ends
each macroblock within 64 cycles after the block first raises one of its readys for it.

Records
-------

For each macroblock the block keeps a record of its bottom row and right column of 4x4 blocks and
some macroblock-wide fields. A pair's records are cleared to zero when the pair is admitted, except
for the flags ``field`` and ``skip``, which come from the descriptor. A field that no write-back of
the pair sets therefore reads as zero, which is the standard's value for a macroblock without it
(no mvd and no coefficients for a skipped or intra macroblock), and never as a value left by an
earlier pair in the same slot or line-store column. ``ref`` is always written, because the vector unit
sends all sixteen blocks of every macroblock. The record fields are:

========================== ======= ===============================================================
field                      bits    written by
========================== ======= ===============================================================
flags                      16      ``field`` and ``skip`` from the descriptor, the rest by the
                                   entropy summary
``cbf_dc``                 3       entropy summary (luma DC, Cb DC, Cr DC coded_block_flag)
chroma ``total_coeff``     5 each  entropy summary, for each chroma 4x4 block (2x2 per component)
per 4x4 block, each list:
``mvx``                    14      vector write-back, signed, quarter samples
``mvy``                    12      vector write-back, signed, quarter samples, own field or frame units
``ref``                    6       entropy and vector write-backs, signed, -1 when the list is unused
per 4x4 block:
``direct``                 1       entropy, the block lies in a direct-predicted partition
``mvd``                    4 x 7   entropy, absolute mvd of L0 x, L0 y, L1 x, L1 y, saturated at 127
luma ``total_coeff``       5       entropy
intra ``mode``             4       intra write-back
========================== ======= ===============================================================

The flags are:

====== =========================================================================
bit    meaning
====== =========================================================================
0      ``field``: field macroblock (from the descriptor)
1      ``skip``: skipped macroblock (from the descriptor)
2      ``intra``: intra macroblock
3      ``intra16x16``
4      ``pcm``: I_PCM
5      ``transform8x8``
7:6    ``chroma_mode``: intra chroma prediction mode
11:8   ``cbp_luma``
13:12  ``cbp_chroma``
14     ``direct``: B_Skip or B_Direct_16x16
15     ``user``: stored and returned unchanged
====== =========================================================================

Both the entropy and the vector unit write ``ref``. The entropy unit writes the parsed reference
index (0 where the syntax infers it, -1 for an unused list), and the vector unit later writes the
final one. The later write stands. Outside a direct-predicted partition the two values are equal, so
an entropy request gets the same answer before and after the vector unit's write.

A direct-predicted block (in a B_Skip or B_Direct_16x16 macroblock, or in an 8x8 partition with
``sub_mb_type`` B_Direct_8x8) gets its reference index only from the vector unit, which derives it,
and vector prediction uses that derived index. CABAC must treat the same block as having no
reference index (clause 9.3.3.1.1.6). The entropy unit therefore sets ``direct`` in each such
block's word, and the entropy response ignores ``ref`` wherever ``direct`` is set. The ``ref``
fields of such a word have no syntax element behind them and no effect on any response (the
testbench sends 0). The vector response always gives the stored ``ref``.

Write-back words
----------------

Entropy write-back, 96 bits. Bit 95 selects the kind.

========= ====================================================================================
bits      block word (bit 95 = 0)
========= ====================================================================================
[3:0]     ``block``: 4x4 block index, raster order (``y * 4 + x``)
[10:4]    ``mvd`` L0 x
[17:11]   ``mvd`` L0 y
[24:18]   ``mvd`` L1 x
[31:25]   ``mvd`` L1 y
[36:32]   luma ``total_coeff``
[42:37]   ``ref`` L0
[48:43]   ``ref`` L1
[49]      ``direct``: the block lies in a direct-predicted partition
[94:50]   reserved
========= ====================================================================================

Only blocks in the bottom row or the right column are kept. Words for the other nine blocks are
accepted and have no effect.

========= ====================================================================================
bits      summary word (bit 95 = 1), ends the macroblock's entropy phase
========= ====================================================================================
[13:0]    flags [15:2]
[16:14]   ``cbf_dc``: [14] luma DC, [15] Cb DC, [16] Cr DC
[36:17]   Cb ``total_coeff`` of chroma blocks 0 to 3 (5 bits each, block 0 lowest)
[56:37]   Cr ``total_coeff`` of chroma blocks 0 to 3
[94:57]   reserved
========= ====================================================================================

Chroma blocks are numbered in raster order within the 2x2 array of each component.

Intra write-back, 32 bits.

========= ====================================================================================
bits      meaning
========= ====================================================================================
[15:0]    intra ``mode`` of the four blocks of one block row (block x = 0 lowest, 4 bits each)
[17:16]   the block row y
[18]      ``last``: ends the macroblock's intra phase
[31:19]   reserved
========= ====================================================================================

Row 3 fills the bottom row, and the x = 3 mode of each row fills that row's right-column entry.
A word with ``last`` set also writes its modes.

Vector write-back, 64 bits. Exactly sixteen words are sent for each macroblock, in raster block
order. The n-th word of a macroblock (counting from 0) is block n, and the sixteenth ends the
macroblock's vector phase.

========= =============================
bits      meaning
========= =============================
[13:0]    L0 ``mvx``
[25:14]   L0 ``mvy``
[31:26]   L0 ``ref``
[45:32]   L1 ``mvx``
[57:46]   L1 ``mvy``
[63:58]   L1 ``ref``
========= =============================

Neighbor derivation
-------------------

A request names a 4x4 block (x, y) of the current macroblock, in 4x4 units, and for the intra and
vector ports a partition width w in 4x4 units. The neighbor locations in luma samples are

===== ===========================
A     (4x - 1, 4y)
B     (4x, 4y - 1)
C     (4(x + w), 4y - 1)
D     (4x - 1, 4y - 1)
===== ===========================

For a chroma request of the entropy port, (x, y) name a chroma 4x4 block and the same locations are
used with a macroblock of 8 x 8 chroma samples.

Each location (xN, yN) is resolved as in clause 6.4.12.2 and Table 6-4 of the H.264 standard
(ITU-T Rec. H.264, "Specification for neighbouring locations in MBAFF frames"), with maxW and maxH
equal to 16 for luma and 8 for chroma:

* A location inside the current macroblock has status *inside* (2). The unit owns it.
* A location with xN beyond the macroblock's right edge and yN of 0 or more, or below it, is
  *not available* (0). So is a location that Table 6-4 marks not available (C of the bottom
  macroblock of a frame pair).
* Otherwise Table 6-4 gives the neighbor pair (left, above, above-right, above-left, or the current
  pair for B of the bottom macroblock of a frame pair), the macroblock in it, and yM. The neighbor
  pair is *available* (1) when it lies inside the picture and its address is at least the current
  pair's slice start. Otherwise the status is 0.
* The neighbor 4x4 block is (xW / 4, yW / 4), with xW = (xN + maxW) mod maxW and
  yW = (yM + maxH) mod maxH.

A response field with status 0 or 2 is all zero apart from the status.

The table below restates Table 6-4 for the cases that these locations reach. "frame" is
currMbFrameFlag, "top" is mbIsTopMbFlag, "X frame" is the neighbor pair's frame flag, and A+1 names
the bottom macroblock of pair A.

===== === ============== ========= ================ ====================================================
frame top location       pair      X frame          macroblock and yM
===== === ============== ========= ================ ====================================================
1     1   xN<0, yN<0     D         any              D+1, yN
1     0   xN<0, yN<0     A         1                A, yN
1     0   xN<0, yN<0     A         0                A+1, (yN + maxH) >> 1
0     1   xN<0, yN<0     D         1                D+1, 2yN
0     1   xN<0, yN<0     D         0                D, yN
0     0   xN<0, yN<0     D         any              D+1, yN
1     1   xN<0, yN>=0    A         1                A, yN
1     1   xN<0, yN>=0    A         0                yN even: A, yN >> 1; odd: A+1, yN >> 1
1     0   xN<0, yN>=0    A         1                A+1, yN
1     0   xN<0, yN>=0    A         0                yN even: A, (yN + maxH) >> 1; odd: A+1, (yN + maxH) >> 1
0     1   xN<0, yN>=0    A         1                yN < maxH/2: A, yN << 1; else A+1, (yN << 1) - maxH
0     1   xN<0, yN>=0    A         0                A, yN
0     0   xN<0, yN>=0    A         1                yN < maxH/2: A, (yN << 1) + 1; else A+1, (yN << 1) + 1 - maxH
0     0   xN<0, yN>=0    A         0                A+1, yN
1     1   0<=xN<maxW,    B         any              B+1, yN
          yN<0
1     0   0<=xN<maxW,    current   any              top macroblock of the current pair, yN
          yN<0
0     1   0<=xN<maxW,    B         1                B+1, 2yN
          yN<0
0     1   0<=xN<maxW,    B         0                B, yN
          yN<0
0     0   0<=xN<maxW,    B         any              B+1, yN
          yN<0
1     1   xN>=maxW, yN<0 C         any              C+1, yN
1     0   xN>=maxW, yN<0           not available
0     1   xN>=maxW, yN<0 C         1                C+1, 2yN
0     1   xN>=maxW, yN<0 C         0                C, yN
0     0   xN>=maxW, yN<0 C         any              C+1, yN
===== === ============== ========= ================ ====================================================

Pair A is the left pair (column - 1), B the pair above, C the pair above and to the right
(column + 1) and D the pair above and to the left, all in the pair row above except A.

Metal revisions 1.1, 1.2 and 2.0 answer the third row with A, the top macroblock, in place of A+1. Row 15
of a field pair is row 7 of its bottom field macroblock, so from metal revisions 1.3 and 2.1 the block
follows the table.


The current macroblock is a field macroblock when its pair's descriptor has ``field`` set, and the
neighbor is a field macroblock when its record's ``field`` flag is set. The field relation then
scales values as clauses 8.4.1.3.1 and 9.3.3.1.1.7 of the standard say:

============================== ========================= ==========================================
relation                       vector ``mvy``, ``ref``   entropy ``mvd`` y
============================== ========================= ==========================================
current frame, neighbor field  mvy x 2, ref / 2          mvd y x 2, saturated at 127
current field, neighbor frame  mvy / 2, ref x 2          mvd y / 2
same kind                      unchanged                 unchanged
============================== ========================= ==========================================

Division truncates toward zero. A ``ref`` of -1 stays -1.

Requests and responses
----------------------

A response comes in request order on its own port. When the response channel is ready, the
response of a request accepted in cycle t is valid in cycle t+3.

The ordering rule: a request accepted in cycle t sees every write-back accepted on any port in
cycle t or earlier, and none accepted later.

Entropy request, 16 bits.

========= ============================================================================
bits      meaning
========= ============================================================================
[1:0]     x (luma; for chroma only bit 0 is used)
[3:2]     y (luma; for chroma only bit 2 is used)
[5:4]     component: 0 luma, 1 Cb, 2 or 3 Cr
[7:6]     reserved
[15:8]    tag, returned in the response
========= ============================================================================

Entropy response, 128 bits: neighbor A in [59:0], neighbor B in [119:60] and the tag in [127:120].
Each neighbor field is:

========= ============================================================================
bits      meaning
========= ============================================================================
[1:0]     status: 0 not available, 1 available, 2 inside
[17:2]    the neighbor macroblock's flags
[20:18]   its ``cbf_dc``
[25:21]   ``total_coeff`` of the neighbor block (luma, or chroma of the requested component)
[29:26]   intra ``mode`` of the neighbor block (zero for a chroma request)
[36:30]   ``mvd`` L0 x (zero for a chroma request, as are the next five fields)
[43:37]   ``mvd`` L0 y, scaled
[50:44]   ``mvd`` L1 x
[57:51]   ``mvd`` L1 y, scaled
[58]      L0 ``ref`` context bit
[59]      L1 ``ref`` context bit
========= ============================================================================

The ``ref`` context bit of a list is the standard's condTermFlagN (clause 9.3.3.1.1.6). It is set
when the neighbor's status is 1, its flags show neither ``skip``, ``intra`` nor ``direct``, the
neighbor block's ``direct`` bit is clear, and the stored, unscaled ``ref`` of that list is greater
than the threshold. The threshold is 1 when the current macroblock is a frame macroblock and the
neighbor a field macroblock, and 0 otherwise.

Intra request, 8 bits: x in [1:0], y in [3:2], w - 1 in [5:4], [7:6] reserved.

Intra response, 48 bits: A in [11:0], B in [23:12], C in [35:24] and D in [47:36]. Each field is:

========= ============================================================================
bits      meaning
========= ============================================================================
[1:0]     status
[2]       ``field``
[3]       ``intra``
[4]       intra NxN: ``intra`` set and neither ``intra16x16`` nor ``pcm``
[5]       ``pcm``
[9:6]     intra ``mode`` of the neighbor block
[10]      ``transform8x8``
[11]      ``intra16x16``
========= ============================================================================

Vector request, 8 bits: x in [1:0], y in [3:2], w - 1 in [5:4], list in [6] (0 for L0, 1 for L1),
[7] reserved.

Vector response, 192 bits: A in [47:0], B in [95:48], C in [143:96] and D in [191:144]. Each field
is:

========= ============================================================================
bits      meaning
========= ============================================================================
[1:0]     status
[2]       ``field``
[3]       ``intra``
[11:4]    ``ref`` of the requested list, scaled, 8-bit signed
[27:12]   ``mvx``, 16-bit signed
[43:28]   ``mvy``, scaled, 16-bit signed
[47:44]   the neighbor 4x4 block index, ``(yW / 4) * 4 + xW / 4``
========= ============================================================================

Registers
---------

The registers sit in the ``axi_aclk`` domain at word addresses. Byte strobes apply to ``SCRATCH``
and to byte 0 of ``CONTROL``. ``AWPROT`` and ``ARPROT`` are not used.

======= ================ ===== ===========================================================
offset  name             type  fields
======= ================ ===== ===========================================================
0x000   ``ID``           RO    0x4D424146
0x004   ``CONTROL``      RW    [0] ``enable``: admit descriptors (reset 0);
                               [1] ``clear``: write 1 to clear ``MAX_INTERVAL`` and, from
                               revision 1.2, ``STATUS.descriptor_error``; reads 0
0x008   ``STATUS``       RO    [1:0] pairs in flight, [3:2] descriptors queued,
                               [4] the entropy port has a current macroblock, [5] a pair is in
                               its reconstruction phase, from its start until its retire job
                               ends, [6] idle (nothing queued or in flight), [7] core in reset,
                               [8] ``descriptor_error`` (revision 1.2; reads 0 in 1.1)
0x00C   ``SCRATCH``      RW    [31:0], reset 0
0x010   ``RETIRED``      RO    pairs retired since the core reset, wraps
0x014   ``MAX_INTERVAL`` RO    [15:0] largest number of core cycles between two successive
                               retirements since the core reset or the last clear, saturating
0x018   ``PARAMS``       RO    [1:0] ``PAIRS``, [15:8] pair columns of the line store (128;
                               0 in the 4K derivative), [24:16] pair columns of the line store
                               when over 255 (256 in the 4K derivative; 0 otherwise)
0x01C   ``REVISION``     RO    [3:0] minor, [7:4] major revision of the layout's metal;
                               reads 0x11, 0x12 or 0x13 (revisions 1.1 to 1.3), or 0x20 or 0x21
                               (the 4K derivative, revisions 2.0 and 2.1)
======= ================ ===== ===========================================================

A descriptor counts as queued from the edge that accepts it until the edge that admits its pair to a
slot, and the pair then counts as in flight until its retire job ends, 3 core edges after the edge
that accepts its last ending write-back, and at most 8 when another pair is being admitted then.

Other bits read 0. A write to a read-only register gets SLVERR and changes nothing. An access to
any other address, an unaligned one included, gets DECERR, and a read then returns 0. Every other
access gets OKAY. The slave takes one write and one read at a time and answers each with one
response. The write address and the write data may arrive in either order.

``STATUS.descriptor_error`` (revision 1.2) is set at the ``clk`` edge at which a malformed
descriptor is accepted ("Pair descriptor"). It stays set until a write of 1 to ``CONTROL.clear`` or
a core reset clears it, and the host reset alone leaves it as it is. It reports only a ``column``
above ``width_m1``. Other breaks of the descriptor order, such as a first descriptor after a core
reset that is not column 0 or a ``width_m1`` that changes inside a picture, are not detected. In
revision 1.1 the bit reads 0.

The core's registers and the host's meet at fixed edges, which a checker needs exactly:

* A write changes ``CONTROL`` at the host edge after which its write response is first offered. The
  descriptor port follows a change of ``CONTROL.enable`` from the second core edge after the host
  edge that makes it, and the old value up to the first.
* ``RETIRED`` and ``MAX_INTERVAL`` count a retirement at the ``clk`` edge after the one that accepts
  the pair's last ending write-back.
* A read returns the core's state as it stands after the ``clk`` edge one core period before the
  host edge at which its read data is registered. That is the host edge after the one that took
  the read address. The data then stays as registered until the read handshake, however long
  ``RREADY`` is held low.
* A write of 1 to ``CONTROL.clear`` acts at the two core edges of the host cycle in which its write
  response is first offered (``BVALID`` high), that is the core edge in the middle of that cycle and
  the host edge that ends it. A read whose address is taken after the write response has been
  offered sees the cleared state.
* An acceptance sets ``descriptor_error`` at its own ``clk`` edge and again at the next one, and a
  set wins over a clear at the same edge. An acceptance at either core edge of a clear therefore
  leaves the bit set after the clear, and one at the core edge before the clear is cleared by the
  clear's second edge.
* A clear discards every error set before it, read or not. A host that must not miss an error
  reads ``STATUS`` before it writes the clear.

``REVISION`` gives the metal revision of the silicon. Each bit is wired to a constant in the metal,
so it reads the same under either reset and in every cycle, and a metal-only change can raise it
without new base layers. A layout of metal revision 1.1 reads 0x11, and one of metal revision 1.2
reads 0x12. The register does not follow the repository's release numbers: releases 1.1 and 1.2
hold revision 1.1 only, and release 1.3 holds both revisions. The 150 MHz grade of release 1.4 has
the function of revision 1.2 and reads 0x12 ("Specification", section "Releases and the revision
register"). The 4K derivative of release 1.5 reads 0x20, and ``PARAMS[24:16]`` gives its 256 pair
columns. Software tells it from the 2,048-wide parts by either register ("Specification", section
"4K derivative"). Metal revisions 1.3 and 2.1, with the two mends of this note's Table 6-4 row and
"Pair descriptor", read 0x13 in the base, premium and 150 MHz parts and 0x21 in the derivative.

``MAX_INTERVAL`` counts from one retirement to the next. The first retirement after a core reset
gives no interval. A clear lasts one host cycle, which is two core cycles, and wins over a
retirement in either of them. An interval that spans a clear is still counted at the retirement
that ends it.

Resets
------

Both resets are registered at the port. A domain is *in reset* in each cycle that follows a rising
edge of its clock at which its reset input was low. While a domain is in reset, none of its ports
accepts a transfer and none of its outputs is valid.

* ``rst_n`` alone clears the queue, the pair slots, the scheduler, the port pipelines and the
  ``RETIRED`` and ``MAX_INTERVAL`` counters. Requests, responses and write-backs in progress are
  lost, and so is a transfer accepted in the cycle in which ``rst_n`` first falls. The line store
  keeps its contents, but they are not used until written again. The host side is not affected,
  and ``STATUS`` shows ``core in reset``. In revision 1.2 it also clears
  ``STATUS.descriptor_error``, which reads 0 from the second core cycle in reset on. A malformed
  descriptor accepted at the edge at which ``rst_n`` is first sampled low is lost as a transfer, but
  may still set the bit for the first core cycle in reset.
* ``axi_aresetn`` alone returns ``CONTROL`` and ``SCRATCH`` to their reset values, at the host edge
  that ends the first host cycle in reset, and drops an AXI transaction in progress. A write whose
  address and data were both taken before the host edge at which ``axi_aresetn`` is first sampled
  low takes effect at that edge, a clear at the two core edges after it, although its write response
  is never offered. A write with a handshake at that edge or later is dropped. The core finishes the
  pairs in flight and in the queue, but admits no new descriptor until ``CONTROL.enable`` is set
  again. ``STATUS.descriptor_error`` is kept. The core sees ``CONTROL.enable`` until the host domain
  has cleared it, so a descriptor offered as the host reset starts is taken or held as its handshake
  shows, and the error bit follows that handshake.

After a scan shift every register holds pattern data. Both resets must be applied before the block
is used again, because the host reset alone leaves the core's state, ``descriptor_error``
included, as shifted.

After a reset ends, ``pair_ready`` (with ``CONTROL.enable`` set) and the AXI address and data
readys are high from the second cycle out of reset. A transfer offered in the first cycle is accepted
in the second.

Meeting on one resource
-----------------------

* Request and write-back on one record: the ordering rule above decides.
* Two write-backs to one record field: the later one stands. Write-backs accepted in the same cycle
  never write the same field, because each field has one writer at a time (``ref`` is written by
  the entropy unit in the entropy phase and by the vector unit in the reconstruction phase).
* Line-store read against a retire write: the order is free, and the outcome is the same, because a
  read of a column whose writer is still in flight is never made (the value is taken from the
  writer's record at its retirement).
* AXI write to ``CONTROL.enable`` against a descriptor offered in the same core cycle: the order is
  free. The descriptor is either taken at once or held until ``enable`` is set again.
* AXI read and write of ``CONTROL`` or ``SCRATCH``: a read returns the value before the host edge at
  which its read data is registered, so it sees every write whose response was first offered before
  that edge and none after.
* ``CONTROL.clear`` in the same core cycle as a retirement: the clear wins, and that retirement's
  interval is not counted.
* ``CONTROL.clear`` against the acceptance of a malformed descriptor at either of its two core
  edges (revision 1.2): the set wins, and ``STATUS.descriptor_error`` stays set after the clear, so
  that no error is lost. The clear still clears ``MAX_INTERVAL``.
