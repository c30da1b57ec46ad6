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

What is seen at the ports and registers is given in :doc:`interface`. This note covers how the
block is built.

Throughput
----------

A 1080p frame is 120 by 68 macroblocks, so 4,080 pairs, and 1080p60 needs 244,800 pairs a second.
At 128 MHz that is one pair every 522.9 cycles, and at the premium 133 MHz one every 543.3. We hold
a pair to 256 cycles when no unit stalls, which leaves the decoder room for its own stalls. With
``PAIRS`` = 1 the two phases serialize and the bound doubles to 512 cycles.

Units
-----

One module per file, named as below. ``PAIRS`` is the number of pairs in flight (1 to 3).

===================== ===========================================================================
unit                  job
===================== ===========================================================================
``pair_queue``        two-entry descriptor FIFO
``pair_scheduler``    owns the ``PAIRS`` slots, runs entropy on the oldest pair whose entropy phase
                      is incomplete and reconstruction on the oldest pair whose entropy phase is
                      complete, top before bottom, tracks each unit's current macroblock, allocates
                      window entries, issues line-store reads and retire writes
``line_store``        the eight SRAM wrappers on one shared address, read and write arbitration,
                      capture registers on every data output
``above_window``      ``PAIRS`` + 2 above pair columns, both macroblocks' bottom rows, each entry
                      keyed to the pair that writes that column
``left_column``       the right column of the last retired pair, both macroblocks
``pair_record``       one per slot, the edge records written back for the pair in flight
``neighbor_locate``   per request, Table 6-4: which pair, macroblock and 4x4 block, the field
                      relation and the availability, encoded as a source select
``neighbor_gather``   per port, the selection over the context registers
``field_remap``       vertical vector and reference-index scaling, mvd scaling, reference threshold
``entropy_port``,     request pipeline, response buffer, write-back decode
``intra_port``,
``vector_port``
``axi_registers``     AXI4-Lite control and status in the ``axi_aclk`` domain
``clock_gate``        wrapper of the scan-enabled ICG cell (sg13g2_slgcp_1)
``sram_256x64``,      wrappers of the SRAM macros: BIST inputs tied off, ``A_DLY`` held at 1, byte
``sram_256x48``,      masks driven
``sram_256x16``
===================== ===========================================================================

Request pipeline
----------------

Each port has the same three stages.

1. The request is registered at the port, together with the unit's current macroblock (slot,
   top or bottom, field flag, pair column and row, slice start).
2. ``neighbor_locate`` resolves each neighbor (A, B for entropy; A to D for intra and vector) to a
   source select, a 4x4 block index, a field relation and a status, and registers them. It reads
   only small state: the slots' pair addresses and field flags, the window entries' keys and field
   flags, and the left column's field flag.
3. ``neighbor_gather`` selects the source record and ``field_remap`` scales it into the response
   buffer at the port.

A write-back is registered at its port in the cycle in which it is accepted and written into its
``pair_record`` in the next cycle. A request reads the records in its third cycle, so a write-back
accepted in cycle t is seen by requests accepted in cycle t and later, and by none accepted before
(the ordering rule of :doc:`interface`). There is no bypass path. A stage-3 register never names a
write-back staging register.

The gather runs exactly one cycle after the locate. A two-entry response buffer per port and
credit-based request ready keep it so while the response channel stalls: a port takes a request
only while the requests already in its stages and buffer leave room for its response. A slot is
never freed or reassigned while a stage-2 or stage-3 register names it.

Sources
-------

The gather selects one macroblock record and then a 4x4 block of its bottom row or right column.
The records are:

* window entry e, macroblock m, bottom row (2 x (``PAIRS`` + 2) records),
* the left column, macroblock m, right column (2 records),
* slot s, macroblock m, bottom row or right column (4 x ``PAIRS`` records).

The reconstruction ports need only the window, the left column and the current slot's top
macroblock (B of the bottom macroblock of a frame pair), because every pair before the
reconstruction pair has retired. The entropy port also needs the other slots, because its left
pair, and in pictures of ``PAIRS`` + 1 columns or fewer its above pairs, can still be in flight.

Pair flow
---------

* A descriptor is admitted from the queue when a slot is free. The slot's records are cleared,
  except for ``field`` and ``skip``.
* The admitted pair at column x allocates a window entry for its above-right column x+1 (of the
  row above). Its above column x is already resident as the previous pair's above-right column,
  and x-1 as the previous pair's above column. The first pair of a row allocates columns 0 and 1.
  Pairs of row 0 allocate nothing, since nothing above is available, and column x+1 is not
  allocated beyond the picture's right edge.
* The window holds ``PAIRS`` + 2 columns (x-1 to x+``PAIRS`` around the reconstruction pair x),
  so C and D are resident before reconstruction starts and B before entropy starts. An entry is
  freed when the pair that used it as its above-left column retires, and at the end of a row the
  last two entries are freed with the last pair.
* Each window entry is keyed to the pair that writes its column, the pair one row up. The SRAM is
  read only when that pair has already retired. If it is still in flight (pictures of ``PAIRS`` + 1
  pair columns or fewer), ``neighbor_locate`` takes that column from the writer's ``pair_record``,
  the entry is filled at the writer's retirement in the same cycle as its SRAM write, and the slot
  is freed after the copy.
* A pair may enter its entropy phase once its B entry is filled (or its writer is in flight), and
  its reconstruction phase once all its entries are filled.
* Entropy decodes the top and then the bottom macroblock of the oldest pair whose entropy phase is
  incomplete. Admitting a new pair never moves it.
* Reconstruction (intra and vector) works on the oldest pair whose entropy phase is complete, after
  the previous pair has retired.
* A pair retires when both reconstruction units have ended its bottom macroblock. Retirement writes
  the two bottom-edge words to column x of the line store and copies the right column into
  ``left_column``.

Line store
----------

Each of the eight SRAMs has 256 words, two for each of the 128 pair columns. The address is
``{column[6:0], bottom}``: the word of the top macroblock's bottom edge, then that of the bottom
macroblock. All eight share the address and are accessed four times per pair (two reads at
admission, two writes at retirement). A write has priority over a read in the same cycle. The SRAM
contents are not reset.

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
                                                  ``cbf_dc`` [58:56], [63:59] written 0
``u_flags16``   RM_IHPSG13_1P_256x16_c2_bm_bist   flags [15:0]
=============== ================================= =========================================================

In the 112-bit mvd row, block k takes bits [28k+27:28k], with L0 x, L0 y, L1 x and L1 y from the
low end, 7 bits each.

The SRAM read path binds: clock to data out is 5.15 to 5.46 ns at the slow corner against a 7.5 ns
period. Every data output goes straight into a capture register within about 100 um of its pin
(output load limit 64 fF), and the window entry is written from the capture register in the next
cycle.

Clocks, resets and modes
------------------------

* ``clk``, the core clock, 7.8 ns base and 7.5 ns premium.
* ``axi_aclk``, half the core clock and synchronous, entering at a port with its rising edges on
  every other ``clk`` edge. The constraints derive its period as twice the core period from one
  variable (15.6 ns base, 15.0 ns premium) and its port delays as 50% of it. Both clocks are timed
  together, and the crossing check is told that they are related.
* Paths between the domains are few: ``CONTROL.enable`` and ``CONTROL.clear`` into the core, and
  the status and counters into the AXI read data register. They are single-cycle paths of the
  core clock, since a core edge always precedes the capturing AXI edge by one core period.
* ``rst_n`` and ``axi_aresetn`` are synchronous, active low, each in its own domain and registered
  at its port. Only control state is reset: valid bits, pointers, counters and the handshake
  registers. Data registers, records and the SRAMs are not reset, and the valid bits that guard
  them are.
* A reset of one domain alone acts as :doc:`interface` says.
* Modes ``func`` and ``shift`` (scan shift, 20 ns on both clock ports, ``scan_en`` = 1). The
  constraint files are arranged by mode.
* Full scan with 16 chains, stitched by location after the first global placement. A chain never
  mixes clock domains, so the AXI domain has a chain of its own. The clock gates of the context
  registers use the scan-enabled ICG cell behind the ``clock_gate`` wrapper, with ``scan_en`` on
  its test enable, so every register shifts in shift mode.

Size
----

Registers for ``PAIRS`` = 2 are about 3,600 in the above window (4 columns of 2 x 448 bits), about
900 in the left column, about 3,000 in the pair records, about 1,300 in the port pipelines and
response buffers, and about 600 for queue, scheduler and AXI registers. The three gathers add
several thousand cells, and locate, remap and write-back decode a few thousand more. Every IHP flop
has a reset pin, so flops without reset need tie cells, which are shared within the fanout limit
and counted apart. ``PAIRS`` is set from the first synthesis to come nearest 31,000 cells as placed
(every standard cell except fill, decap, tap and antenna cells).
