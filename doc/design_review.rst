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

==== ================================================ ======== ================================================ ==========================================
id   failing case                                     severity fix                                              covered by
==== ================================================ ======== ================================================ ==========================================
R1   With two window columns filled at admission, a   high     The window holds ``PAIRS`` + 2 columns, and an   bench ``test=above_right`` (widths 8 and
     frame P pair needs its above-right column C              admitted pair at column x reads x+1 (0 and 1 at  120, distinct vectors in every above-right
     before the pair that reads it is admitted, so            a row start), so C and D are resident before     pair); ``test=gap`` (slice ending mid-row,
     the block deadlocks or uses D for C.                     reconstruction and B before entropy.             2,000-cycle gap); PAIRS 1 and 3 harness
R2   Entropy on the youngest pair: a skipped pair     medium   Entropy works on the oldest pair whose entropy   bench ``test=skip_then_intra``: retire
     retires while entropy is in the next one, a new          phase is incomplete; admission never moves it.   order and no-retire watchdog
     pair is admitted and entropy moves to it, so the
     earlier pair never completes entropy.
R3   A write-back staging register served as a        high     No staging register is a gather source. A        bench ``test=ordering`` (write-back in t,
     gather source: a request read it one cycle late,         request sees every write-back accepted in its    requests in t, t+1, t+2 on all nine port
     when it held the next write-back, and the path           own cycle or earlier and none later. The gather  pairs, back-to-back write-backs, 300-cycle
     ran about 2 mm across the die.                           runs exactly one cycle after the locate, with a  response stalls); placed timing shows no
                                                              two-entry response buffer and credit-based       write-back register to response register
                                                              ready.                                           path in one cycle
R4   In narrow pictures a pair read the line store    high     Each window entry is keyed to the pair that      bench ``test=narrow`` (1 and 2 columns,
     before its above pair, still in flight, had              writes its column. The SRAM is read only after   vectors and modes changing row by row);
     written it, so B was stale from row 1 on.                that pair retires; while it is in flight the     PAIRS 1 and 3 harness
                                                              locate takes its record, and the entry is
                                                              filled at its retirement.
R5   The premium revision tightened only the core     high     The constraints derive the AXI period as twice   premium sign-off configuration (both
     clock, so with the AXI clock at 15.6 ns the              the core period from one variable, with AXI     clocks tightened); the timing reports of
     clocks were no longer 2:1 and crossing paths got         port delays at 50% of it.                        the premium run
     0.3 to 0.6 ns.
R6   The west SRAM band at mid-height split the       medium   The band sits low, back to back above mv2, so    global route of the first netlist with
     entropy side into two regions joined by a                one entropy region above it holds every west     no overflow; the floorplan check holds
     311 um neck, asking for 170% of its tracks.              pin and the entropy logic.                       every west pin above the band
R7   The first outline missed 52% utilization under   medium   One definition, cell and macro area over the     the floorplan check reports utilization
     both definitions.                                        core less the keep-out, measured by the          from the placed DEF
                                                              project's own script, which also prints
                                                              sign-off's whole-core figure.
==== ================================================ ======== ================================================ ==========================================

At ``PAIRS`` = 3 the gather grows to more sources, so 2 is preferred when setting the size. Every
IHP flop has a reset pin, so registers without a reset need tie cells, which are counted apart from
the logic.
