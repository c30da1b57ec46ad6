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
