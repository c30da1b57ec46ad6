The kit's extra DRC rules
=========================

Sign-off runs the kit's KLayout deck on every layout, but at a release of a block of over 10,000 cells it leaves out
the kit's extra rules, and both sign-off configurations leave them out on every run. No layout of this block had been
checked against them. ``signoff/extra_drc.toml`` turns them on (``[decks] extra_rules = true``) for the deck check
alone, on the layout that ``-D layout=`` names::

    signoff run signoff/extra_drc.toml --only drc -j 4 --out build/xdrc_base -D layout=build/mbaff_context/final
    signoff run signoff/extra_drc.toml --only drc -j 4 --out build/xdrc_premium -D layout=build/mbaff_context_premium/final

With the extra rules the deck runs 862 KLayout rules, against 590 without, in nine parts on four cores. The parts of
the extra rules run on one core each, and the longest took 24 minutes on its own.

Results
-------

The runs below are on the layouts of the release, which the clean ``make signoff`` of commit 80922a8 (run
signoff-17) rebuilt byte for byte from the main build where they ran. An earlier run on the release 1.1 base
(signoff-16 layout, commit b8dbe85) passed the same way, in 44 minutes.

===========  ===========================  ===========  ==========  ==========
Run          Layout                       Rules        Markers     Time
===========  ===========================  ===========  ==========  ==========
xdrc-1.1     release 1.1 base             862          0           44 min
xdrc-base    release 1.2 base             862          0           52 min
xdrc-prem    release 1.2 premium          862          0           59 min
===========  ===========================  ===========  ==========  ==========

The deck check printed ``PASS drc 3 of 3 items passed`` on each, with ``ran 862 KLayout rules``, and every part's
log ends in 0 errors over 292 rule lines::

    PASS  drc          3 of 3 items passed, 3146 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, ...
            note: density was not checked

Nothing was found, so nothing was fixed. The check holds the GDS to the database first (``gds/wires`` and
``gds/cells``), as in a sign-off run, so these results belong to the layouts named. Density rules were not run, as
in every sign-off run of this block: the block holds no metal fill, and the top level must fill it and run them
(``doc/integration.rst``, "Density and fill"). The SRAM macros are the kit's black boxes and were not checked inside.

Layouts with the function of metal revision 1.2
-----------------------------------------------

The extra rules had not run on the three layouts with the function of metal revision 1.2. We ran them side by side
at 4 cores each, on the layouts that ``make rev12 rev12-premium grade`` rebuilt at commit a6bfb90, whose build inputs
are those of release 1.4 (commit 8971282)::

    signoff run signoff/extra_drc.toml --only drc -j 4 --out build/xdrc_base12 -D layout=build/mbaff_context_rev12/final
    signoff run signoff/extra_drc.toml --only drc -j 4 --out build/xdrc_prem12 \
      -D layout=build/mbaff_context_premium_rev12/final
    signoff run signoff/extra_drc.toml --only drc -j 4 --out build/xdrc_grade -D layout=build/mbaff_context_150mhz/final

===========  ===========================  ===========  ==========  ==========
Run          Layout                       Rules        Markers     Time
===========  ===========================  ===========  ==========  ==========
xdrc-base12  base 1.2                     862          0           54 min
xdrc-prem12  premium 1.2                  862          0           53 min
xdrc-grade   150 MHz grade                862          0           52 min
xdrc-4k      4K derivative (run 4k-3)     862          0           60 min
===========  ===========================  ===========  ==========  ==========

The derivative's run used ``signoff/extra_drc_4k.toml``, which names its 512-word macros, on the layout that
signoff-21 signed off::

    signoff run signoff/extra_drc_4k.toml --only drc -j 4 --out build/xdrc_4k

Each printed ``PASS drc 3 of 3 items passed`` with ``ran 862 KLayout rules``, and every part of the extra rules
(``extra0`` to ``extra5``) ends in ``Number of DRC errors for maximum rule set: 0`` with an empty marker database.
The GDS matched its database in each (``gds/wires`` and ``gds/cells``). The main deck's well part writes markers of
rule ``NW.b1`` (386 on each 2,048-wide layout, 410 on the derivative), and we located every one of them against the
macros' boxes in the DEF: all lie inside the SRAM macros, which sign-off checks as the kit's black boxes and does not
count. No marker was found outside them, so nothing had to be fixed in metal.

The layouts checked are those of release 1.4. Their final DEFs have these SHA-256 sums, which a later clean build
must reproduce:

====================  ====================================================================
Layout                SHA-256 of ``final.def``
====================  ====================================================================
base 1.1              ``7f4c943b5c16ce7264c235beeb8f15c4863785eac991cdb90486da9ed2348695``
premium 1.1           ``4c4f920d9cee4839b9760a01941aca42d427db808f5ade3dae97e23fdd3f9f32``
base 1.2              ``768ff26ccb4acf21277aba8724b4602e5650524c95f55e4e86bb699f4b3a266b``
premium 1.2           ``a995c35d6b3963097ba3c5c29333e3963b7709c127c5e92759d5286222fd3d28``
150 MHz grade         ``c163ded294a0531fd1fd7810a8b5f7f33a4480c597739c70eb5091014e5e421e``
====================  ====================================================================

A clean clone of commit 2a4d433, whose scripts carry the 4K derivative's new settings with the released layouts'
values left as they were, rebuilt all five layouts with ``make rev12 rev12-premium grade`` (run rebuild-5), and each
final DEF has the sum above.

Metal revisions 1.3 and 2.1
---------------------------

The four delivered layouts of metal revisions 1.3 and 2.1 change the metal layers alone, so the extra rules ran
again on each, two at a time at 3 cores each, on the layouts that signoff-22 to signoff-25 signed off (commit
59c3f70)::

    signoff run signoff/extra_drc.toml --only drc -j 3 --out build/xdrc_base13 -D layout=build/mbaff_context_rev13/final
    signoff run signoff/extra_drc_4k.toml --only drc -j 3 --out build/xdrc_4k21 \
      -D layout=build/mbaff_context_4k_rev21/final

and the same for premium 1.3 and the 150 MHz grade 1.3.

=============  ======================  ===========  ==========  ==========
Run            Layout                  Rules        Markers     Time
=============  ======================  ===========  ==========  ==========
xdrc-base13    base 1.3                862          0           26 min
xdrc-prem13    premium 1.3             862          0           27 min
xdrc-grade13   150 MHz grade 1.3       862          0           27 min
xdrc-4k21      4K derivative 2.1       862          0           32 min
=============  ======================  ===========  ==========  ==========

Each printed ``PASS drc 3 of 3 items passed`` with ``ran 862 KLayout rules``, and every part of the extra rules ends
in ``Number of DRC errors for maximum rule set: 0`` with an empty marker database. The main deck's well part writes
the same count of ``NW.b1`` items as on the layout each was made from. The wells lie in the base layers, which
sign-off's frozen check holds to those layouts, so these are the items located inside the SRAM macros above; they
were not located again.
