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

A second reading of the plan, after the base revision was signed off, found R8 to R10. R9 and R10 were already
handled by the interface note, which now states the rules outright. R8 needed an RTL change. A review of release 1.0
for changes after the masks found R11, which adds the revision register to the RTL and spare cells to the layout.

At ``PAIRS`` = 3 the gather grows to more sources, so 2 is preferred when setting the size. Every
IHP flop has a reset pin, so registers without a reset need tie cells, which are counted apart from
the logic.
