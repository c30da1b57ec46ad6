Metal revisions 1.3 and 2.1
===========================

Two faults of revision 1.2's function were mended in every delivered layout: neighbor D of a frame bottom macroblock
beside a field pair, and the row marks of a malformed descriptor ("Specification", sections "Row tracking" and
"Releases and the revision register"; "Premium revision", section "Metal revisions 1.3 and 2.1"). The base and
premium revisions take the mends as metal revision 1.3 on their 1.2 layouts, the 150 MHz grade as 1.3 on its own
layout, and the 4K derivative as 2.1 on its layout of signoff-21.

Bench
-----

The model's Table 6-4 row and the RTL carried the same fault, so the bench agreed with the RTL. With the model
corrected against the table (the other rows were checked against it and are unchanged), ``+test=directed`` gains
``beside_field`` and four streams with a column or row out of place (``row_breaks``). On a copy with the bench patch
and the released RTL, each new test fails:

====================  ============================================================================
Test                  Log on revision 1.2's RTL (the derivative's copy gives the same lines)
====================  ============================================================================
beside_field          ``intra D beside a field pair reads 16d, not 25d``; ``vector D beside a field
                      pair reads 700000064ffd, not 70000ff38ffd``
malformed_row_start   ``cycle 1898: no pair retired for 1500 cycles``, 7 of 12 descriptors taken,
                      4 retired
malformed_row_end     10 of 10 descriptors taken, 8 retired
column_zero_mid_row   8 of 16 descriptors taken, 6 retired
row_zero_in_row       8 of 12 descriptors taken, 5 retired
registers             ``register 01c reads 00000012, expected 00000013`` (0x20 against 0x21)
====================  ============================================================================

With the corrected model the released runs ``directed`` and ``random`` (seeds 1 and 2) fail too, on the same row. On
the mended copies every run of the list passes, with ``directed`` at 22,443 cycles (104,405 on the derivative). The
PAIRS harness, run by hand with ``PAIRS`` = 2 and 3, passes ``directed`` on both mended copies; on revision 1.2 at
``PAIRS`` = 3 the streams of a row start and of a row 0 still hang, and the two others pass. The streams use frame
pairs only, and no response is compared after a break of the order, since those records are not specified.

Mapping trials
--------------

Each trial mapped the mend onto the routed layouts with ``flow/spare_map.py`` and ``flow/metal_change.tcl``, in about
three minutes a layout, and proved the changed netlist equal to the mended copy.

=======  ==================================================  ====================================================
Run      Change                                              Result
=======  ==================================================  ====================================================
mend-1   D mended where x and y of the issued request are    base and premium 1.3 EQUIVALENT; the grade stops:
         0, from the request register's bits                 every copy of ``u_intra.issued_word[3]`` already
                                                             drives 8 loads, the fanout limit
mend-2   D mended by the one lane that can be wrong, so no   all four layouts mapped and EQUIVALENT; partial
         request bit is needed                               timing runs give setup +0.380, +0.232, +0.389 and
                                                             +0.230 ns, fast hold +0.069, +0.069, +0.058 and
                                                             +0.060 ns
=======  ==================================================  ====================================================

- **mend-1.** The first form detected x 0 and y 0 from ``issued_word[3:0]``. The request register bits already drive
  7 and 8 loads in the grade, and the nets that decode y = 0 are full as well, so the grade had no signal left to
  join.
- **mend-2.** In a frame bottom macroblock beside a field pair A, the left column gives D a lane of A's top
  macroblock only at x 0 and y 0, and only in block row 1. The frame flag, the port's bottom flag and A's field flag
  alone then tell the wrong lane, with 3 cells on the intra port and 5 on the vector port.
- Base and premium 1.3 are changed twice, so their floorplan check reads the spare mappings of both changes. The
  first join listed revision bit 0 as swapped, which 1.3 had swapped back, and the check failed on ``revision-pairs``;
  the joined mapping now drops a pair swapped twice, and the check passes.

Sign-off
--------

Each layout had a whole run with ``--record`` (``make signoff-NAME SIGNOFF_ARGS=--record``), its own checks, its views
and ``scan_en`` report, the crossing report, and then a whole run with ``--release``. A run with both options
stops at once (``SIGNOFF ERROR: CI and releases compare figures with the record``), so they are made apart.

===========================  ===============  ===============  ===============  ===============
Figure                       Base 1.3         Premium 1.3      150 MHz 1.3      4K 2.1
===========================  ===============  ===============  ===============  ===============
Sign-off run                 signoff-22       signoff-23       signoff-24       signoff-25
Verdict                      PASS, 30 passed  PASS, 30 passed  PASS, 30 passed  PASS, 30 passed
Release run                  release-11       release-12       release-13       release-14
Verdict                      PASS, 31 passed  PASS, 31 passed  PASS, 31 passed  PASS, 31 passed
Setup slack, slow (ns)       +0.380           +0.232           +0.389           +0.230
Hold slack, slow, fast (ns)  +0.224, +0.069   +0.224, +0.069   +0.208, +0.058   +0.278, +0.060
Workload power (mW)          9.33             9.70             10.72            11.26
Nets routed again, sign-off  201              199              90               90
Own clock check, clk skew    0.196, 0.104 ns  0.197, 0.104 ns  0.274, 0.127 ns  0.228, 0.121 ns
Scan shift (cycles)          1749             1749             1746             1749
``scan_en`` hold, fast (ns)  +0.333           +0.333           +0.312           +0.474
Views check                  VIEWS PASS       VIEWS PASS       VIEWS PASS       VIEWS PASS
===========================  ===============  ===============  ===============  ===============

Every own check passed: the floorplan check with the spares of every change made to the layout (revision pairs
with 1 swapped), scan shift through 16 chains, reset on the mended RTL and the changed netlist with 19 control outputs
known, and clocks at slow and fast. Sign-off counts the nets routed again against the layout of the first masks, so
base and premium 1.3 count those of revision 1.2 too.

Mutants
-------

``make mend-mutants`` makes ten mutants of the new lines of the 2,048-wide copy, each run through the whole run list.
Nine are caught. ``last_column_equal``, which ends a row at ``column`` equal to ``width_m1`` as before, survives:
with rows started by the previous descriptor, the window entries stay balanced whichever compare ends a row, and the
compare then changes only the neighbor records after a malformed descriptor, which the interface leaves unspecified.
No port-level test can tell the two apart, so the survivor stays listed and the target fails.

==========================  =====================
Mutant                      Result
==========================  =====================
d_top_again                 caught by 11 runs
d_bottom_inverted           caught by 12 runs
start_without_started       caught by 12 runs
start_only_first            caught by 12 runs
started_never_set           caught by 12 runs
first_row_per_descriptor    caught by 1 run
first_column_by_column      caught by 1 run
last_column_equal           survived
last_column_past            caught by 12 runs
revision_old                caught by 4 runs
==========================  =====================

Ready delays
------------

The interface note gives the delays from a pair's start to its ports' readys ("Interface", section "Pair flow").
They were derived from the RTL and then watched by a probe bound into the bench (readys-1, not committed), on every
run of the mended copy's list. The probe saw the entropy readys high in cycle a+5 after a descriptor accepted at edge
a into an empty block with a pair of row 0, and the intra and vector readys high 3 to 9 cycles after the edge that
ends a pair's entropy phase, 9 where both macroblocks are skipped and the row above is still being read. No run
accepted a pair of a later row into an empty block, so the entropy bound of a+9 rests on the RTL alone.
The bound for a pair queued behind a retiring pair, the later of a+5 and r+7 (of a+9 and r+11 at the latest), was
derived from the RTL alone; no probe run watched it.

Not run
-------

- A release run on the layouts of a clean ``make signoff``. The figures above come from runs in the working build
  folders. The clean ``make signoff`` of commit aa2c5d4 (signoff-26, ``runs/release.rst``) rebuilt every layout byte
  for byte and signed each one off with the same figures. The kit's extra DRC rules ran on the four changed layouts
  afterwards, with no marker outside the SRAMs (``runs/extra_drc.rst``).
- The derivative's 8-bit compare has no mutant of its own, and, as above, no test could tell it from an equality.
