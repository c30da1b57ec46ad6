Specification
=============

``mbaff_context`` schedules macroblock pairs through an H.264 High Profile decoder in MBAFF frames
and serves the neighbor context of every macroblock to the three units that decode it. It sits
between the entropy decoder and the intra and motion-vector prediction units of a 1080p60 decoder.
It takes pair descriptors, runs each pair through entropy decoding and then reconstruction, keeps
the bottom-edge context of the pair row above in eight single-port SRAMs, and answers neighbor
requests from the three units under the MBAFF rules of the standard (clause 6.4.12.2 for neighbor
locations, 8.4.1.3.1 for vector and reference-index scaling, 9.3.3.1.1 for CABAC context
neighbors).

The block is one flat hardened level in IHP SG13G2. Level, top module and sign-off name are all
``mbaff_context``. The base revision closes at 7.8 ns (128 MHz). The premium revision reaches
7.5 ns (133 MHz) by timing ECO rounds on the routed base, so the RTL is pipelined for 7.5 ns.

What is seen at the ports and registers is given in the interface note. This note covers how the
block is built.

Throughput
----------

A 1080p frame is 120 by 68 macroblocks, so 4,080 pairs, and 1080p60 needs 244,800 pairs a second.
At 128 MHz that is one pair every 522.9 cycles, and at the premium 133 MHz one every 543.3. We hold
a pair to 256 cycles when no unit stalls, which leaves the decoder room for its own stalls. With
``PAIRS`` = 1 the two phases serialize and the bound doubles to 512 cycles.

Units
-----

One module per file, named as below. ``PAIRS`` is the number of pairs in flight (1 to 3), and the
window holds ``PAIRS`` + 2 entries.

===================== ===========================================================================
unit                  job
===================== ===========================================================================
``pair_queue``        two-entry descriptor queue: an arrival register and a head register that
                      also holds the pair's position flags (first row, first column, last column)
``pair_scheduler``    owns the ``PAIRS`` slots and the window entries' state, admits pairs, keeps
                      each unit's current macroblock, runs the line-store jobs, counts retirements
``line_store``        the eight SRAM wrappers on one shared address, capture registers on every
                      data output, the retiring edge's write data
``above_window``      ``PAIRS`` + 2 entries, both macroblocks' bottom rows, one clock gate per
                      entry and macroblock
``left_column``       the right columns of the last retired pair, both macroblocks
``pair_record``       one per slot, the bottom row and right column of both macroblocks, built from
                      the write-backs, with one clock gate per field group
``neighbor_locate``   Table 6-4 for one location: status, neighbor pair, macroblock, 4x4 block and
                      field flag
``neighbor_gather``   one-hot AND-OR selection of a neighbor's block fields and macroblock fields
``field_remap``       vertical vector and reference-index scaling, mvd scaling, reference threshold
``entropy_port``,     request pipeline, source select, response buffer, write-back register
``intra_port``,
``vector_port``
``response_buffer``   four-entry response queue whose head register drives the port
``axi_registers``     AXI4-Lite control and status in the ``axi_aclk`` domain
``clock_gate``        wrapper of the scan-enabled ICG cell (sg13g2_slgcp_1)
``revision_bit``      one bit of the ``REVISION`` register: the tie cell that drives it and a tie
                      cell of the other value beside it, for a metal-only change
``sram_256x64``,      wrappers of the SRAM macros: BIST inputs tied off, ``A_DLY`` held at 1, byte
``sram_256x48``,      masks tied to all ones
``sram_256x16``
===================== ===========================================================================

Request pipeline
----------------

Each port has the same three stages.

1. The request is registered at the port. The macroblock that is current in the cycle of the
   request goes into the same register as that of a write-back taken in that cycle. The pair's
   context (frame flag, availability of pairs A to D, window entry of the above column, field flags
   of the neighbor pairs) is registered beside it. The entropy port takes that context from the
   scheduler's state of its pair, and for the two reconstruction ports the scheduler registers the
   head pair's context every cycle.
2. ``neighbor_locate`` resolves each neighbor, and the port turns the result into one-hot lane
   selects over its sources (a lane is one 4x4 block of one record, and for the vector port one
   list of it), a status and the field relation, all registered.
3. ``neighbor_gather`` selects the lane and the record's macroblock fields, and ``field_remap``
   scales them into the response buffer. The stage-3 logic is this AND-OR select and the remap.
   For the entropy port the remap also clears each ``ref`` context bit where the neighbor's flags
   show ``skip``, ``intra`` or ``direct`` or the block's own ``direct`` bit is set.

A write-back is registered at its port in the cycle in which it is accepted and written into its
``pair_record`` in the next cycle through the record's clock gates. A request reads the records in
its third cycle, so a write-back accepted in cycle t is seen by requests accepted in cycle t and
later, and by none accepted before. There is no bypass path, and no write-back register is a
gather source.

The current-macroblock registers follow a write-back that ends a macroblock at the next edge, so a
port's ready drops in the cycle after such a write-back when no macroblock follows. Other changes
(a pair admitted, a window entry filled, reconstruction started) reach them one cycle later.

The response buffer holds four responses: the head register, which drives the port, and three
behind it. A port takes a request only while the requests in stages 1 and 2 and the buffered
responses leave room for its response. Four places are what one request per cycle needs with a
ready response channel, because three requests are in flight when the channel stops. The vector
port buffers only the significant bits of its fields and widens them at the port.

A request can read a slot two cycles after the slot is freed, because its context was taken a
cycle before the locate. Admission takes two cycles, a decision and then the writes, and a new
pair's records are cleared a cycle after that, so the old contents and flags stay until those reads
are done.

Sources
-------

A source is one macroblock record: a bottom row or right column of four 4x4 blocks with the
macroblock's flags, ``cbf_dc`` and chroma ``total_coeff``. The sources of each neighbor are:

=============== ===================================================================================
neighbor        sources
=============== ===================================================================================
entropy A       left column (2), and for ``PAIRS`` > 1 the right columns of the left pair's slot
                while it is in flight (2 x ``PAIRS``)
entropy B       window (2 x (``PAIRS`` + 2)), and the bottom rows of the above pair's slot while it
                is in flight or of the own top macroblock (2 x ``PAIRS``, 1 for ``PAIRS`` = 1)
intra, vector A left column (2)
intra, vector B window, own top macroblock (``PAIRS``)
intra, vector C window, own top macroblock (blocks 1 to 3 only)
intra, vector D left column, window, own top macroblock
=============== ===================================================================================

The reconstruction ports need no other slot than their own, because every pair before the
reconstruction pair has retired. The left pair of the entropy pair is in flight unless the entropy
pair is the oldest. D on the row above is the block left of B's, so D keeps its own selects only for
the left column and the above-left pair's corner block and takes the rest from B's selects shifted
by one block.

A chroma request of the entropy port selects a record and no block. ``total_coeff`` then comes from
the record's chroma fields, and the block fields are zero.

Pair flow
---------

* A descriptor is admitted from the queue head when a slot and the window entries it needs are
  free and no line-store job runs. The decision is registered and the slot's state written in the
  next cycle. One cycle later the slot's availability flags are written (address against the slice
  start, kept as a running distance) and its records are cleared, except for ``field`` and
  ``skip``. After a core reset the slice start is 0 until a descriptor sets ``slice_first``.
* The admitted pair at column x allocates a window entry for its above-right column x+1. Its above
  column x is already resident as the previous pair's above-right column, and x-1 as the previous
  pair's above column. The first pair of a row allocates columns 0 and 1. Pairs of row 0 allocate
  nothing, and column x+1 is not allocated beyond the picture's right edge. Entries are allocated
  and freed in column order, so the above-right and above-left columns sit in the entries after and
  before the above column.
* An entry is freed when the pair that used it as its above-left column retires, and at the end of
  a row the last two entries are freed with the last pair.
* Each window entry is keyed to the pair that writes its column, the pair one row up, which is the
  pair width or width - 1 places back. If that pair is still in flight (pictures of ``PAIRS`` + 1
  pair columns or fewer) the entry waits for it, and ``neighbor_locate`` takes the column from the
  writer's ``pair_record``. Otherwise the line store is read.
* A pair may enter its entropy phase once its above entry is filled or waits for its writer, and its
  reconstruction phase once its entropy phase is complete and all its entries are filled.
* Entropy decodes the top and then the bottom macroblock of the oldest pair whose entropy phase is
  incomplete. Admitting a new pair never moves it. A skipped macroblock is complete on admission.
* Reconstruction (intra and vector) works on the head slot, the oldest pair, once the previous pair
  has retired.
* A pair retires when both reconstruction units have ended its bottom macroblock. The retirement
  counters count it then. The retire job then writes the top and the bottom word of column x of the
  line store in two cycles, and in the same cycles the left column and every window entry waiting
  for this pair, one macroblock per cycle. The slot is freed at the end of the job.

Descriptor check
----------------

Metal revision 1.2 adds one check at the descriptor port. At each accepted descriptor the block
compares the descriptor's ``column`` (bits [6:0]) with its ``width_m1`` (bits [22:16]), and a
``column`` above ``width_m1`` sets a sticky register of the core clock, ``descriptor_error``, which
``STATUS`` bit 8 reads. The register is cleared by a core reset and by ``CONTROL.clear``, and the
set wins over the clear. The clear comes from the host domain and so lasts two core cycles. A set
in its first cycle would be undone by its second, so a second flop, ``descriptor_set``, holds the
set for one more core cycle, and an error in either cycle of a clear is kept. Nothing else changes:
the pair is queued and processed as any other, and the host is expected to reset the core. The
logic is a 7-bit compare, two flops, one more term in the ``STATUS`` read path and the two
``REVISION`` bits that change, so that it fits the spare cells of a routed revision 1.1 layout
("Floorplan and placement", section "Spare cells"). It is kept as a patch on the revision 1.1 RTL and built only
as a metal-only change of the routed layouts.

Row tracking
------------

The queue marks each descriptor as the first or last of its pair row, and the scheduler allocates and frees
window entries by those marks: the first pair of a row takes entries for two columns of the row above, each later
pair but the last takes one, and every pair after the first frees one, the last pair two. The marks must
therefore pair up whatever the host sends. From metal revisions 1.3 and 2.1 a row starts with the first
descriptor after the core reset and with each descriptor after one that ended a row, whatever its own
``column``, and it ends at a ``column`` at or past ``width_m1``. The first descriptor of a row also decides
whether the row is the picture's first, for all of the row. A one-bit register, ``started``, tells the first
descriptor after the core reset, and the head's last-column flag, which holds until the next descriptor reaches
the head, tells the rest. For descriptors in picture order the marks are those of the column and row.

Revisions 1.1, 1.2 and 2.0 take each mark from the descriptor alone (``column`` equal to 0 or to ``width_m1``,
``row`` equal to 0), so a malformed descriptor where a row starts or ends can leave the entries unbalanced and
stop the block. The mend is a 7-bit compare (8 bits in the derivative), one flop and five gates, and fits the
spare cells of every routed layout ("Premium revision", section "Metal revisions 1.3 and 2.1").

Line store
----------

Each of the eight SRAMs has 256 words, two for each of the 128 pair columns. The address is
``{column[6:0], bottom}``: the word of the top macroblock's bottom edge, then that of the bottom
macroblock. All eight share the address and are accessed four times per pair (two reads after
admission, two writes at retirement). The scheduler runs one job at a time, the reads of an admitted
pair's columns or the writes of a retiring pair, so a read never meets a write. The SRAM contents
are not reset.

=============== ================================= =========================================================
instance        macro                             word
=============== ================================= =========================================================
``u_mv0``       RM_IHPSG13_1P_256x64_c2_bm_bist   bottom-row block 0: L0 ``mvx`` [13:0], ``mvy`` [25:14],
                                                  ``ref`` [31:26]; L1 ``mvx`` [45:32], ``mvy`` [57:46],
                                                  ``ref`` [63:58]
``u_mv1``       RM_IHPSG13_1P_256x64_c2_bm_bist   block 1, as ``u_mv0``
``u_mv2``       RM_IHPSG13_1P_256x64_c2_bm_bist   block 2, as ``u_mv0``
``u_mv3``       RM_IHPSG13_1P_256x64_c2_bm_bist   block 3, as ``u_mv0``
``u_mvd64``     RM_IHPSG13_1P_256x64_c2_bm_bist   bits [63:0] of the 112-bit mvd row
``u_mvd48``     RM_IHPSG13_1P_256x48_c2_bm_bist   bits [111:64] of the mvd row
``u_intra64``   RM_IHPSG13_1P_256x64_c2_bm_bist   modes of blocks 0 to 3 [15:0], luma ``total_coeff`` of
                                                  blocks 0 to 3 [35:16], Cb ``total_coeff`` of chroma
                                                  blocks 2 and 3 [45:36], Cr of blocks 2 and 3 [55:46],
                                                  ``cbf_dc`` [58:56], ``direct`` of blocks 0 to 3
                                                  [62:59], [63] written 0
``u_flags16``   RM_IHPSG13_1P_256x16_c2_bm_bist   flags [15:0]
=============== ================================= =========================================================

Each instance name is that of the wrapper in ``line_store``, and the macro sits inside it as
``u_macro``. In the 112-bit mvd row, block k takes bits [28k+27:28k], with L0 x, L0 y, L1 x and L1 y from the
low end, 7 bits each.

The SRAM read path binds: clock to data out is 5.15 to 5.46 ns at the slow corner against a 7.5 ns
period. Every data output goes straight into a capture register within about 100 um of its pin
(output load limit 64 fF). The macro outputs change only at a read, so the capture registers are
clocked only in the cycle after one, through a clock gate that the registered read opens, and hold
the same values as if they loaded every cycle. The window entry takes one macroblock's word from
them two cycles after its read. The write data is the retiring slot's bottom
row, selected one-hot by slot and macroblock.

Clocks, resets and modes
------------------------

* ``clk``, the core clock, 7.8 ns base, 7.5 ns premium and 6.666 ns in the 150 MHz grade.
* ``axi_aclk``, half the core clock and synchronous, entering at a port with its rising edges on
  every other ``clk`` edge. The constraints derive its period as twice the core period from one
  variable (15.6 ns base, 15.0 ns premium, 13.332 ns in the 150 MHz grade) and its port delays as
  50% of it. Both clocks are timed together, and the crossing check is told that they are related.
* Paths between the domains are few: ``CONTROL.enable`` and ``CONTROL.clear`` into the core, and
  the status and counters into the AXI read data register. Revision 1.2 adds ``CONTROL.clear``
  into ``descriptor_error`` and that register into the read data. They are single-cycle paths of the
  core clock, since a core edge always precedes the capturing AXI edge by one core period.
* ``rst_n`` and ``axi_aresetn`` are synchronous, active low, each in its own domain and registered
  at its port. Only control state is reset: valid bits, pointers, counters and the handshake
  registers. Data registers, records and the SRAMs are not reset, and the valid bits that guard
  them are.
* A reset of one domain alone acts as the interface note says.
* Modes ``func`` (``scan_en`` = 0) and ``shift`` (20 ns on both clock ports). The shift mode
  leaves ``scan_en`` free with half the shift period as its port budget, so that shift, capture
  and the ``scan_en`` tree are all timed at 20 ns. The constraint files are arranged by mode.
* Full scan with 16 chains, stitched by location after the first global placement. A chain never
  mixes clock domains, so the AXI domain has a chain of its own. The clock gates of the context
  registers use the scan-enabled ICG cell behind the ``clock_gate`` wrapper, with ``scan_en`` on
  its test enable, so every register shifts in shift mode.
* Clock gating. Besides the context registers, the RTL gates the SRAM capture registers (opened by
  the registered read), the locate stage of each port (opened by the issued request) and each
  port's write-back word (opened by the accepted write-back). Each of these registers is read only
  behind the valid bit that its gate's enable also sets. Synthesis gates every other register with
  an enable of four bits or more, with the same cell and ``scan_en`` on its test enable. About 97%
  of the flops are then behind a gate ("Power").

Size
----

Registers for ``PAIRS`` = 2 are about 3,600 in the above window (4 columns of 2 x 448 bits), about
900 in the left column, about 3,000 in the pair records, about 1,300 in the port pipelines and
response buffers, and about 600 for queue, scheduler and AXI registers. The three gathers add
several thousand cells, and locate, remap and write-back decode a few thousand more. Every IHP flop
has a reset pin, so flops without reset need tie cells, which are shared within the fanout limit.
``PAIRS`` is set from the first synthesis to come nearest 31,000 cells as placed (every standard
cell except fill, decap, tap and antenna cells, tie cells and the scan-enable tree included).

At ``PAIRS`` = 1 the block has 33,500 cells as placed, of which 2,650 are tie cells and 907 are
buffers of the scan-enable tree (run power-10). After the clock tree, repair and routing it has
35,852 cells without fill and antenna diodes.

The layout also holds 4,072 spare cells in 192 clusters, with 20 spare clock gates, for a fix in the
metal layers alone ("Floorplan and placement", section "Spare cells"). They are counted apart from
the cells as placed and serve no function until a change connects them. With them the utilization
over the core less the keep-out is 54.16%, against 52.02% without.

Power
-----

At the workload of the bench, sign-off puts the base at 8.74 mW and the premium revision at 9.09 mW
(signoff-17), and the 150 MHz grade at 10.38 mW with the bench at 6.666 ns (signoff-19). Most of a
free-running flop's power is its clock pin, about 5 uW at 128 MHz whatever its data do, so the block
keeps its registers behind clock gates wherever they hold their value: 7,679 of the 7,888 flops of the
logic are behind one of 148 gates, and the 384 spare flops behind 20 spare clock gates that never open.
The clock network, tree, gates and the flops' clock pins, still takes 6.3 mW, the SRAMs 0.19 mW and the
logic 0.8 mW. The breakdown by group and unit, and what is left on the free clock and why, are in the
run record "Workload power".

150 MHz grade
-------------

The 150 MHz grade is a third implementation of the block, laid out from synthesis on, for the decoder's next speed
bin. It has the function of metal revision 1.2 and the base's outline, pins, keep-out, macro places and power grid,
so it takes the base's place in the chip with only the clock changed. Its limits are the base's but for the clocks.

=====================  ===============  =====================================
Clock                  Period           Setup and hold uncertainty
=====================  ===============  =====================================
``clk``                6.666 ns         0.200 ns (3%) and 0.050 ns
``axi_aclk``           13.332 ns        0.400 ns (3%) and 0.050 ns
shift, both ports      20 ns            as the base
=====================  ===============  =====================================

The port budgets are the base's shares of the grade's periods. The delay given outside the block is the first
figure, and the block keeps the rest of the period, less the setup uncertainty.

=======================================  ========  ================  ===============
Ports                                    Share     Outside (ns)      Inside (ns)
=======================================  ========  ================  ===============
Descriptors and entropy port             50%       3.333             3.133
Intra and vector ports                   40%       2.666             3.800
AXI4-Lite, ``axi_aclk``                  50%       6.666             6.266
``rst_n``, ``scan_in``, ``scan_out``     50%       3.333             3.133
=======================================  ========  ================  ===============

Budgets at 6.666 ns
~~~~~~~~~~~~~~~~~~~

We derive the budgets from the release 1.3 base at the slow corner, read with the flow's extraction by
``make sram-paths`` (``flow/sram_paths.tcl``). Its core registers see the clock at 1.881 ns on average.

- SRAM read. Clock to ``A_DOUT`` takes 5.29 to 5.63 ns with the 5% derate, the most at ``u_mvd48``. The wire to
  the capture flop, which stands in front of its pin, and the flop's setup take 0.46 ns together. Each macro's
  clock arrives 0.44 to 0.52 ns ahead of its capture flop's. The read path of ``u_mvd48`` then needs
  5.63 + 0.46 - 0.44 = 5.65 ns of the 6.466 ns left after uncertainty, +0.82 ns. Without the earlier macro clock it
  would keep +0.38 ns, so the early clock is still worth having, but it need not grow.
- SRAM write. Address, data and enables come from the scheduler's head registers and the write data select. At
  7.8 ns their worst slack is +2.43 ns (``u_mv3``), with the macro clock 0.5 ns early already counted against it, so
  at 6.666 ns about +1.33 ns is left. Up to about 1 ns more of early macro clock would be paid for by the write
  side, and the hold margin into the macros (hold times up to 1.05 ns at the slow corner) grows with it.
- Descriptors and entropy port. Their inputs have 3.133 ns inside the block. The base's worst such path
  (``entropy_wb_data`` to ``request_open``) takes 1.98 ns inside, so about +1.15 ns is expected. The new descriptor
  compare is a 7-bit magnitude compare behind the descriptor's input flops and sits well inside that.
- Request to response. The three stages are each one cycle, so the bound is a single register-to-register path,
  stage 3 of the vector port: the lane selects, the AND-OR gather over records spread round the keep-out and
  along the SRAMs, and the vector remap into the response buffer. The synthesis estimate at 6.666 ns puts it at
  6.05 ns against 6.22 ns required with ideal clocks: 0.36 ns clock to output, 1.1 ns to fan the lane selects out,
  0.7 ns of selection and 3.9 ns of remap. That leaves +0.17 ns for the wires of a gather that crosses the block,
  so this path is expected to bind.
- Write-back selected in the next cycle. A write-back register loads the record through the record's clock gate,
  whose enable is the decoded slot and macroblock. That path loses the time by which the gate's clock leads its
  flops' (about one tree level), and the record is then read by stage 3 above. Both are single-cycle paths.

"Floorplan and placement", section "150 MHz grade", gives the clock plan that these budgets assume.

4K derivative
-------------

The 4K derivative is a fourth implementation of the block, for the decoder's 4K product at 30 frames a
second. It keeps the context of 256 pair columns, for pictures up to 4,096 samples wide, in eight line stores of
512 words, and otherwise has the function of metal revision 1.2. It is laid out from synthesis on, on an outline
of its own, and runs at the 150 MHz grade's clocks (``clk`` 6.666 ns, ``axi_aclk`` 13.332 ns, uncertainties and
port shares as in "150 MHz grade"). Its limits are the grade's, without a die-area goal.

Throughput
~~~~~~~~~~

A 3,840 x 2,160 picture is 240 pair columns by 68 pair rows (2,176 coded lines), so 16,320 pairs, and a
4,096 x 2,160 picture 17,408. At 30 frames a second and 150 MHz a pair is due every 306 and every 287 cycles. At
128 MHz these would be 261 and 245 cycles.

With ``PAIRS`` = 1 the two phases of a pair serialize. When each unit takes the full 64 cycles per macroblock that
the interface allows, a pair takes four such macroblocks, 256 cycles, plus the admission, the availability write and
the two-cycle retire job, about 261 cycles in all. That meets the 287 cycles of a 4,096-wide picture at 150 MHz with
26 cycles to spare for the decoder's stalls (45 at 3,840 wide), and it would not meet the 245 cycles at 128 MHz, so
the derivative runs at 150 MHz. The bench's ``paced`` run, in which every unit ends each macroblock no sooner than
64 cycles after the block first raises one of its readys for it, measured pairs at most 272 cycles apart on a picture
256 pair columns wide. The worst pair therefore leaves 15 cycles (5%) of the 287 for the
decoder's stalls, against 51% for 1080p60 on the base. ``PAIRS`` = 2 would overlap the phases and leave more room, at
the cost of one more slot and window entry. We keep ``PAIRS`` = 1 because the budget is met. The workload, whose
units never stall, retires a pair every 108 cycles.

What changes
~~~~~~~~~~~~

* Descriptor. ``column`` widens to bits [7:0] and ``width_m1`` to bits [23:16]. Both extra bits are reserved in the
  2,048-wide parts. Pictures are 1 to 256 pair columns wide. ``row`` stays [14:8].
* Pair address. ``row * (width_m1 + 1) + column`` reaches 32,767, so the address, the slice start and the running
  distance of "Pair flow" each grow by one bit.
* Window and scheduler. Column numbers, the writer's distance back (the pair width or width - 1, up to 256) and
  the line-store column counter grow by one bit.
* Line store. Each store has 512 words, two for each of the 256 pair columns, at ``{column[7:0], bottom}``.
* Descriptor check. The malformed-descriptor compare is 8 bits wide, on bits [7:0] and [23:16].
* Registers. ``PARAMS`` and ``REVISION`` change as below.

Ports and their widths, pin edges, modes, full scan, synchronous resets, clock gates, the request-to-response
bound of 3 cycles and the retire bound are those of metal revision 1.2.

Line store of 512 words
~~~~~~~~~~~~~~~~~~~~~~~

=============== ======================================================= ===================
instance        macros                                                  word
=============== ======================================================= ===================
``u_mv0`` to    RM_IHPSG13_1P_512x64_c2_bm_bist, one each               as the 256-word
``u_mv3``                                                               stores
``u_mvd64``     RM_IHPSG13_1P_512x64_c2_bm_bist                         mvd row [63:0]
``u_mvd48``     RM_IHPSG13_1P_512x32_c2_bm_bist (``u_low``, bits        mvd row [111:64]
                [31:0]) and RM_IHPSG13_1P_512x16_c2_bm_bist
                (``u_high``, bits [47:32])
``u_intra64``   RM_IHPSG13_1P_512x64_c2_bm_bist                         as the 256-word store
``u_flags16``   RM_IHPSG13_1P_512x16_c2_bm_bist                         flags [15:0]
=============== ======================================================= ===================

The stores are built from the kit's single-port 512-word macros, nine in all, rather than as two 256-word banks
each:

* Area. The nine macros take 1.071 mm2. Banks of 256 words would take 16 macros and 1.316 mm2, and their halos
  and channels more again. At 52% utilization the difference is some 0.5 mm2 of core.
* Read. A bank pair keeps the 256-word read time but puts a bank select between each macro and its capture flop,
  or doubles the 447 capture flops and puts the select behind them, on the way into the window. The 512-word
  macros read 1.2 ns slower (below), and that time is found in the macro clock's lead, which costs only paths
  that have it to give.
* Fewer macros on the outline leave the pins' edges and the channels of the 2,048-wide floorplan in place.

The kit has no 512x48, so ``u_mvd48`` is a 512x32 and a 512x16 side by side on the same address, behind one
wrapper. A 512x64 with 16 bits unused would take 25,000 um2 more. The read pipeline is not changed: every data
output still goes straight into a capture flop beside its pin, opened in the cycle after a read, and the window
takes the word two cycles after its read.

SRAM budgets at 6.666 ns
~~~~~~~~~~~~~~~~~~~~~~~~

Clock to ``A_DOUT`` at the slow corner, at a clock slew of 60 ps and a 10 fF load, is 6.45 ns for the 512x64,
6.41 ns for the 512x32 and 6.28 ns for the 512x16 (5.19 and 5.30 ns for the 256x64 and 256x48). Sign-off adds its
5% derate, so 6.77, 6.73 and 6.60 ns. The wire to the capture flop and the flop's setup took 0.46 ns in the
2,048-wide layouts ("150 MHz grade", "Budgets at 6.666 ns"). With the grade's 0.5 ns of macro clock lead, the
64-bit stores would miss by 0.26 ns and ``u_mvd48`` by 0.23 ns.

We move the macros' clock taps to 1.0 ns ahead of the register mean (``SRAM_CLOCK_ADVANCE``), 0.5 ns more than in
the released parts. Every macro input pays for that lead, and every read path and every input's hold margin gains
it. The write side had +1.47 ns in the grade (``u_flags16``), and the address and enables from the scheduler's
head registers about +1.33 ns, so about +0.9 ns and +0.8 ns are left, less the longer wires of a larger outline.
Hold times into the macros are up to 1.05 ns at the slow corner, and the lead is hold margin for each of them.
The capture flops sit 1.0 ns after their macro's clock at slow and about 0.45 ns at fast, far inside the macro's
shortest clock to output.

=============== ========================================= =========== ===========================
store           read (slow, 6.466 ns after uncertainty)   read slack  write, address and enables
=============== ========================================= =========== ===========================
``u_mv0`` to    6.77 + 0.46 - 1.0 = 6.23 ns               +0.24 ns    at least +0.5 ns
``u_mv3``
``u_mvd64``     6.77 + 0.46 - 1.0 = 6.23 ns               +0.24 ns    at least +0.5 ns
``u_mvd48``     6.73 + 0.46 - 1.0 = 6.19 ns (``u_low``)   +0.27 ns    at least +0.5 ns
``u_intra64``   6.77 + 0.46 - 1.0 = 6.23 ns               +0.24 ns    at least +0.5 ns
``u_flags16``   6.60 + 0.46 - 1.0 = 6.06 ns               +0.41 ns    at least +0.5 ns
=============== ========================================= =========== ===========================

As built, the capture flops behind their clock gate see the clock about 0.15 ns before the register mean, so the
lead that counts is the macro's over its own capture flops. Aimed at 1.0 ns ahead of the mean, that lead was 0.86 ns
for ``u_mv2`` and its read kept +0.05 ns (run 4k-1). The layout therefore aims the taps 1.2 ns ahead of the mean,
and the macros came out 0.99 to 1.27 ns ahead (run 4k-3). By the same arithmetic a lead of 1.27 ns leaves the
writes about +0.7 ns and the address and enables about +0.56 ns, before wires. Measured after routing, the reads
keep +0.218 to +0.596 ns and the writes +1.047 ns or more ("Floorplan and placement", section "4K derivative").

The read budget is the one that binds, so the capture flops must stay within the 30 um strip along each pin edge
that the 2,048-wide floorplan holds them to, and nothing may stand between a macro output and its flop. A read
that misses by less than the lead's spare on the write side is closed by more lead. A larger miss would call for
the first of the other measures, a capture flop on a later clock, since its outputs enter the window two cycles
after the read.

Registers
~~~~~~~~~

* ``PARAMS[15:8]`` gives the pair columns of the line store, and 256 does not fit in it. In the derivative it
  reads 0, and the new field ``PARAMS[24:16]`` reads 256. In the 2,048-wide parts ``PARAMS[24:16]`` reads 0 and
  ``PARAMS[15:8]`` reads 128. Software takes ``PARAMS[24:16]`` when it is not 0 and ``PARAMS[15:8]`` otherwise,
  and a driver that knows only ``PARAMS[15:8]`` sees 0 columns and stops rather than run a part it does not know.
* ``REVISION`` reads 0x20, and 0x21 from metal revision 2.1, which takes the mends of metal revision 1.3. Its
  major number rises with a change of function that needs new base layers ("Releases and the revision
  register"), and the wider line store is one. The derivative has revision 1.2's descriptor check, and its first
  metal revision is 2.0.
* Software tells the derivative from the 2,048-wide parts by both: ``PARAMS[24:16]`` is the capacity it sizes
  pictures by, and ``REVISION`` major 2 names the function. The 150 MHz grade and base 1.3, which read the same,
  are still told apart outside the block.

Design files
~~~~~~~~~~~~

The derivative's RTL, model and bench are changes to metal revision 1.2's patched copy, kept as patches in
``eco/4k`` and applied to a copy of that copy under the derivative's build folder, so the released RTL, model,
bench and layouts stay as they are. ``sram_512x64``, ``sram_512x48`` and ``sram_512x16`` wrap the new macros
as the 256-word wrappers do. The outline, floorplan and clock plan are in "Floorplan and placement", section
"4K derivative".

=======================  ================================================================================
File                     Change in the derivative
=======================  ================================================================================
``mbaff_context.v``      descriptor fields ``{pair_data[27:24], pair_data[23:16], pair_data[14:8],
                         pair_data[7:0]}`` into the queue, the 8-bit malformed compare, a 20-bit queue head
                         and a 9-bit store address; bits 7 and 23 are read
``pair_queue.v``         27-bit arrival register and 20-bit head, first and last column compared on 8 bits
``pair_scheduler.v``     8-bit column and ``width_m1``, 15-bit pair address, 16-bit slice distance, 9-bit
                         writer distance back, 8-bit slot column and line-store column counter
``line_store.v``         9-bit address, the 512-word wrappers under the same instance names
``axi_registers.v``      ``REVISION`` 0x20, ``PARAMS`` with [15:8] at 0 and [24:16] at 256
``sram_512x64.v``,       new wrappers of the 512-word macros; ``sram_512x48`` holds ``u_low`` (512x32)
``sram_512x48.v``,       and ``u_high`` (512x16) on one address
``sram_512x16.v``
model and bench          8-bit ``column`` and ``width_m1``, the new register values, a value style that
                         does not repeat every 128 addresses, and tests of pictures 129 to 256 pair columns
                         wide, random wide pictures, one picture of 256 by 128 pairs and the 8-bit descriptor
                         check. The wide pictures run after the ``above_right`` and ``random`` runs' own
                         content and the descriptor check in ``directed``, because sign-off takes at most
                         12 runs. The 256 by 128 picture (``+test=tall``, 2.5 million cycles) and the
                         picture with every unit at 64 cycles a macroblock (``+test=paced``) are made on
                         the RTL by ``make derivative-bench-long`` and CI, outside sign-off's gate-level
                         runs. The workload's second picture is 256 pair columns wide
design file              the 512-word wrappers and macros, clocks at 6.666 and 13.332 ns
=======================  ================================================================================

The 256-word wrappers stay in the copy's ``rtl`` folder but leave its design file, so they are not compiled. The
address and the column counter wrap past 32,767 and 255, as the 2,048-wide parts' do past 16,383 and 127, where no
pair of a well-formed picture follows.

Releases and the revision register
----------------------------------

The repository's releases and the ``REVISION`` register count different things. A release is a
signed-off state of the repository, numbered major.minor. ``REVISION`` counts the revisions of the
function as it reaches silicon: its minor number rises with each metal-only change made after masks
exist, and its major number with a change of function that needs new base layers. A release that changes
the layout before any masks are made keeps the value of the release before it. Release 1.1 introduced
the register at 0x11, and release 1.2, which changed the layout again before any masks, still reads
0x11, so the first masks will carry revision 1.1. Release 1.3 is the first metal-only change on those
masks: it adds ``STATUS.descriptor_error`` ("Descriptor check") and reads 0x12. Release 1.3 holds both
metal revisions of both speed grades, since revision 1.1 is built as before and revision 1.2 is made
from its routed layout.

Release 1.4 adds the 150 MHz grade, a new set of base layers with the function of revision 1.2,
which reads 0x12 as well. ``REVISION`` therefore tells the function, not the speed grade or the
mask set, and the two parts that read 0x12 are told apart outside the block ("Integration notes",
section "Telling the parts apart").

Release 1.5 adds the 4K derivative, new base layers with a wider line store, which is a change of
function, so it reads 0x20 ("4K derivative", section "Registers").

Metal revisions 1.3 and 2.1 mend two faults of revision 1.2's function: neighbor D of a frame bottom macroblock
beside a field pair ("Interface", section "Neighbor derivation") and the row marks of a malformed descriptor
("Row tracking"). The base and premium revisions take the mends on their 1.2 layouts, and the 150 MHz grade and
the 4K derivative on their own routed layouts, each in the metal layers alone. The three 2,048-wide parts then
read 0x13, and the derivative, whose base layers were signed off as revision 2.0, reads 0x21.
