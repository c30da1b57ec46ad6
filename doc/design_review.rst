Design review
=============

The plan was reviewed once before any design work, by reviewers who had no part in it and were
given only the requirements and the plan. Each worked concrete cases through it, looking for one
kind of failure: ordinary operation, limits and mode changes, and budgets. Seven faults were shown,
and the plan was fixed for each before the RTL was written. No requirement was eased.

The reviewers also recomputed and confirmed the macro area (0.658 mm2), the SRAM clock to data out
(5.15 to 5.46 ns at the slow corner), the pin counts (312 west, 364 east, 149 south), 522.9 cycles
per pair for 1080p60 at 128 MHz, and that the bottom rows of both macroblocks, the left pair's right
column and the in-flight records answer every MBAFF neighbor case at 4x4-block level.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With two window columns filled at admission, a frame P pair needs its above-right column C before the pair that reads it is admitted, so the block deadlocks or uses D for C.
     - high
     - The window holds ``PAIRS`` + 2 columns, and an admitted pair at column x reads x+1 (0 and 1 at a row start), so C and D are resident before reconstruction and B before entropy.
     - bench ``test=above_right`` (widths 8 and 120, distinct vectors in every above-right pair); ``test=slices`` (a slice ending mid-row, then a 2,000-cycle descriptor gap); the PAIRS harness at 1, 2 and 3
   * - R2
     - Entropy on the youngest pair: a skipped pair retires while entropy is in the next one, a new pair is admitted and entropy moves to it, so the earlier pair never completes entropy.
     - medium
     - Entropy works on the oldest pair whose entropy phase is incomplete, and admission never moves it.
     - bench ``test=skip_intra`` (retire order and a no-retire watchdog)
   * - R3
     - A write-back staging register served as a gather source. A request read it one cycle late, when it held the next write-back, and the path ran about 2 mm across the die.
     - high
     - No staging register is a gather source. A request sees every write-back accepted in its own cycle or earlier and none later. The gather runs exactly one cycle after the locate, and the response buffer with credit-based ready keeps it so under stalls.
     - bench ``test=ordering`` (write-back in t, requests in t, t+1 and t+2 on all nine port pairs, back-to-back write-backs, 300-cycle response stalls); placed timing shows no write-back register to response register path
   * - R4
     - In narrow pictures a pair read the line store before its above pair, still in flight, had written it, so B was stale from row 1 on.
     - high
     - Each window entry is keyed to the pair that writes its column. The SRAM is read only after that pair retires. While it is in flight the locate takes its record, and the entry is filled at its retirement.
     - bench ``test=narrow`` (1 and 2 columns, vectors and modes changing row by row); the PAIRS harness at 1, 2 and 3
   * - R5
     - The premium revision tightened only the core clock, so with the AXI clock at 15.6 ns the clocks were no longer 2:1 and crossing paths got 0.3 to 0.6 ns.
     - high
     - The constraints derive the AXI period as twice the core period from one variable, with the AXI port delays at 50% of it.
     - the premium sign-off configuration, which sets the core period alone; its timing reports
   * - R6
     - The west SRAM band at mid-height split the entropy side into two regions joined by a 311 um neck, asking for 170% of its tracks.
     - medium
     - The band sits low, back to back above mv2, so one entropy region above it holds every west pin and the entropy logic.
     - global route of the placed netlist with no overflow; the floorplan check holds every west pin above the band
   * - R7
     - The first outline missed 52% utilization under both definitions.
     - medium
     - One definition, cell and macro area over the core less the keep-out, measured by the project's own script, which also prints sign-off's whole-core figure.
     - the floorplan check reports utilization from the placed DEF
   * - R8
     - A direct-predicted neighbor block (B_Skip, B_Direct_16x16 or B_Direct_8x8) holds the reference index that the vector unit derived, often 1, and the entropy response compared it with the threshold. CABAC must see no reference there, so ``ctxIdxInc`` of ``ref_idx`` came out wrong and the slice would be misparsed. The same held for above neighbors read back from the line store.
     - high
     - The entropy unit sets a ``direct`` bit in the block word of every direct-predicted block. It is kept per 4x4 block in the records, the left column, the window and four spare bits of the ``u_intra64`` word, and the entropy response gives the standard's condTermFlagN, zero for a skipped, intra or direct neighbor. The stored index stays the vector unit's. Outside direct partitions the parsed and final indices are equal, so the answer does not depend on when the vector unit writes.
     - bench ``test=directed``, its first part (``+test=direct_ref`` alone: left and above neighbors, the above ones through the line store), and direct blocks in the workload and random runs
   * - R9
     - The plan gave no rule for when a unit's next macroblock starts. A unit that ended the bottom macroblock of a pair ahead of the other unit could send a request for the next pair and be answered with the old pair's neighbors, and a request in the same cycle as a last write-back could concern either macroblock.
     - high
     - Each port tracks its current macroblock. A write-back that ends it is decoded at the input, so the readys drop in the next cycle and stay low until the next macroblock may start. A request accepted in the same cycle as the ending write-back concerns the ending macroblock.
     - bench ``test=directed``, its second part (``+test=macroblock_end`` alone: readys low from the cycle after the ending write-back while the other unit is still on the pair, same-cycle and next-cycle requests on the entropy, intra and vector ports), and a check in every run that a unit's readys are low while it has no current macroblock
   * - R10
     - A unit with nothing to write for a macroblock (intra for an inter or skipped one) might send no write-back, so the pair never retired. A slot reused by an intra or skipped pair kept the earlier pair's mvd and counts, which the neighbor to the right and the row below would read.
     - high
     - Both reconstruction units must end every macroblock, whatever its type. A pair's records are cleared to zero at admission, except ``field`` and ``skip``, so an unwritten field reads as the standard's default in the records and in the line store.
     - bench ``test=directed``, its third part (``+test=unwritten`` alone: inter and skipped pairs whose intra unit sends only the ``last`` word, intra and skipped pairs after pairs with large mvd, read back to the right and from the row below)
   * - R11
     - A fault found after the masks of release 1.0 would need every layer again, because the layout has no spare cells, and no register tells software which metal revision it runs on.
     - medium
     - Spare-cell clusters on a grid over the standard-cell area, tied off and kept by the flow, and a read-only ``REVISION`` register whose bits each come from a tie cell with a tie of the other value beside it, so a metal-only change can use the spares and raise the revision.
     - bench ``test=registers`` (value 0x11 and read-only behavior of ``REVISION``); the floorplan check (spare count, clusters clear of the keep-out, halos and channels, each revision tie beside its opposite); the spare-cell run record
   * - R12
     - ``CONTROL.clear`` holds for two core edges. A malformed descriptor accepted at the first sets ``descriptor_error``, and the second, with no set, clears it again, so the error is lost although the set won at its own edge.
     - high
     - A second flop, ``descriptor_set``, holds each set for one more core edge, and the sticky register takes the set, the held set or its own value without a clear. The interface note gives the edges.
     - bench ``test=descriptor_clear`` (a malformed accept at each core edge from the one before a clear to the one after it, each read back); the equivalence of both changed netlists to the patched RTL
   * - R13
     - A malformed descriptor is accepted just after a ``STATUS`` read, and the host then clears ``MAX_INTERVAL``. The clear also clears the error, and the host never sees it.
     - medium
     - No change to the logic: the clear is specified to clear the bit. The interface note now says that a clear discards every error set before it, read or not, so a host reads ``STATUS`` before it clears.
     - bench ``test=descriptor_clear`` (a clear with no read between the accept and the clear reads 0 afterwards)
   * - R14
     - The note did not say at which core edges a clear acts relative to the write handshake, so a checker could not tell whether a read right after the write response sees the cleared bit.
     - medium
     - The note gives the edges: the two core edges of the host cycle in which the write response is first offered.
     - bench ``test=descriptor_clear`` (a ``STATUS`` read issued in the cycle after the write response)
   * - R15
     - With ``RREADY`` held low, "a read answered at a later host edge" and the sampling rule gave two values for an error set between the registering of the read data and the handshake.
     - medium
     - The note now says a read returns the state one core period before the host edge that registers its data, and that the data stays until the handshake.
     - bench ``test=descriptor_error`` (a malformed accept while ``RREADY`` is held low for several cycles)
   * - R16
     - A malformed descriptor accepted at the edge at which ``rst_n`` is first sampled low is lost as a transfer, yet its acceptance sets the bit, so ``STATUS`` could show the core in reset with either error value.
     - medium
     - The note states that the bit may be set in the first core cycle in reset and reads 0 from the second.
     - bench ``test=descriptor_resets`` (``rst_n`` falling at a malformed accept, reads in the first and second cycles in reset)
   * - R17
     - The note did not say whether a descriptor offered as the host reset starts is accepted, since the core still sees ``CONTROL.enable`` for a cycle or two.
     - low
     - The note states that the handshake decides and the error bit follows it.
     - bench ``test=descriptor_resets`` (a malformed descriptor offered across the start of a host reset, checked against the handshake)
   * - R18
     - After a scan shift ``descriptor_error`` holds pattern data, and a host reset alone keeps it, so the bit can read 1 with no bad descriptor. The note also did not say which chain takes the new flops.
     - medium
     - The note requires both resets after a scan shift. The metal change records the chain and position of each new flop, and the scan check runs with that chain list.
     - scan shift check of both changed netlists with the change's chain list; four-state reset check of both (every control output known after ``rst_n``)
   * - R19
     - The ``REVISION`` text still said that releases 1.1 and 1.2 read 0x11 while the table gave 0x12 for revision 1.2.
     - medium
     - The note ties each value to the metal revision of the layout, not to a release.
     - bench ``test=registers`` reads 0x11 on the revision 1.1 RTL; ``test=descriptor_error`` reads 0x12 on the patched RTL; sign-off's gate-level runs of each netlist
   * - R20
     - Only ``column`` above ``width_m1`` is flagged. A first descriptor that is not column 0, or a width that changes inside a picture, is not, and the note gave no outcome.
     - low
     - The note states that other order errors are not detected and leave the records unspecified up to the next core reset.
     - bench ``test=descriptor_error`` (such descriptors leave the bit at 0)

A second reading of the plan, after the base revision was signed off, found R8 to R10. R9 and R10 were already
handled by the interface note, which now states the rules outright. R8 needed an RTL change. A review of release 1.0
for changes after the masks found R11, which adds the revision register to the RTL and spare cells to the layout.
The first metal-only change, ``STATUS.descriptor_error`` of metal revision 1.2, was reviewed from the interface note
and the change alone, before any patch was written, working through clear against set, each reset alone, the first
access after each reset, scan and the read on the half-rate host clock. That found R12 to R20. R12 added a flop to
the change, and the others were fixed in the interface note. The three bench tests that cover them run inside the
``test=directed`` run of the patched copy, because sign-off allows twelve runs, and each can be run alone by its own
name.

At ``PAIRS`` = 3 the gather grows to more sources, so 2 is preferred when setting the size. Every
IHP flop has a reset pin, so registers without a reset need tie cells, which are counted apart from
the logic.

4K derivative
-------------

The derivative changes the architecture (wider descriptor fields and addresses, 512-word stores in nine macros, a new
outline), so its plan, the specification's and floorplan's "4K derivative" sections, had the same review by a
reviewer who had no part in it, after its first layouts. The reviewer recomputed and confirmed the pair counts (287.2
and 306.4 cycles per pair at 150 MHz), the address and distance widths (15 and 16 bits), the ``PARAMS`` and
``REVISION`` scheme against the reserved-bit rules, the macro area (1.071 mm2), hold into the macros and the capture
flops at both corners, the outline (52.02% as derived, keep-out 5.995% of the outline) and the pin counts per edge.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - At ``PAIRS`` = 1 the phases serialize, so with every unit at its 64 cycles per macroblock a pair takes about
       261 cycles, against the 287 that a 4,096-wide picture needs at 150 MHz. The plan had weighed 4K30 against the
       256-cycle bound of two pairs in flight.
     - high
     - The bench's ``paced`` run holds every unit to 64 cycles a macroblock on a 256-wide picture and fails over 287
       cycles; it measured 272 at most. ``PAIRS`` = 1 is kept, and ``PAIRS`` = 2 is named as the way to more margin.
     - bench ``+test=paced`` (``make derivative-bench-long``, CI)
   * - R22
     - The SRAM budget counted the lead against the register mean, but the gated capture flops see the clock 0.15 ns
       earlier, so at the planned 1.0 ns the read of ``u_mv2`` kept +0.05 ns, not +0.24 ns.
     - medium
     - The taps are aimed 1.2 ns ahead; the specification gives the lead over the capture flops and the write cost at
       1.27 ns.
     - run 4k-3 (``make sram-paths``), sign-off +0.230 ns (signoff-21)
   * - R23
     - The outline derivation adds the base's 7.5% for placement, but with the derivative's repair margins placement
       adds about 9.9%, so utilization reads 52.49% against 52.0 +/- 0.5%.
     - low
     - None: the outline stays as derived and the floorplan check passes. A change of the repair margins would call for
       a new derivation.
     - ``make check-4k`` (utilization 52.49%)
   * - R24
     - The interface's port table gave ``clk`` only at 7.8 and 7.5 ns, so read alone it would put the derivative at
       128 MHz, where 4K30 cannot be met.
     - low
     - The table gives 6.666 ns for the 150 MHz grade and the derivative.
     - interface note, "Ports"

Faults found in the delivered function
--------------------------------------

Two faults were found in revision 1.2's function after its layouts were delivered, in every layout that carries it.
Both are mended in metal revisions 1.3 and 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R25
     - Neighbor D at x 0 and y 0 of a frame bottom macroblock beside a field pair A came from A's top macroblock,
       where Table 6-4 gives its bottom one. The model carried the same row, so the bench agreed with the RTL.
     - high
     - The RTL and the model take A+1 there. The layouts move the one lane of D that can be wrong, in metal.
     - bench ``beside_field`` in ``+test=directed``; with the corrected model the released random runs fail too
   * - R26
     - A malformed descriptor where a row starts or ends left the scheduler's window entries unbalanced, and the
       block then retired nothing more until a core reset. A ``column`` 0 or ``row`` 0 out of place did the same.
     - medium
     - Rows are followed by the descriptors themselves: a row starts after one that ended a row or after the core
       reset, and ends at a ``column`` at or past ``width_m1`` ("Specification", section "Row tracking").
     - bench ``row_breaks`` in ``+test=directed`` (four streams, each failing on revision 1.2)
