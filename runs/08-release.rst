Release run of 1.0
==================

The first release commit, 0e8d139, was cloned into an empty folder and built with ``make signoff SIGNOFF_ARGS=--release``. The flow rebuilt the layout of record 07 exactly (the final DEF equals that of the run of 937ae9c byte for byte), and the sign-off command held it to the release bars and to the figures of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS torun_pbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks, the four-state reset check, the correlation check and the equivalence of the routed netlist passed after it. The correlation check reported its two listed misses::

    wire_delay_error              12.1%  missed, pending
    synthesis_margin           -45.2 ps  missed, pending

``make handoff`` built the hand-off set in ``build/handoff`` with its manifest, and ``make handoff-check`` re-timed it in a plain STA session against the run:

=====  ======  ==========  ==========  ==========
Mode   Corner  Check       Hand-off    Sign-off
=====  ======  ==========  ==========  ==========
func   SS      setup       49.2 ps     49.2 ps
func   SS      hold        22.8 ps     22.8 ps
func   FF      setup       244.1 ps    244.3 ps
func   FF      hold        9.2 ps      9.2 ps
shift  SS      setup       5,564.5 ps  5,564.5 ps
shift  SS      hold        22.8 ps     22.8 ps
shift  FF      setup       5,755.0 ps  5,755.0 ps
shift  FF      hold        9.2 ps      9.2 ps
=====  ======  ==========  ==========  ==========

Its failing case, the ``func`` FF SDC with a hold uncertainty of 12 ps in place of 8 ps, read 4.0 ps low and failed, as it must. Nothing failed in the run. The three rows of ``signoff/pending`` stand as listed in record 07 and in the release notes.

Repeat on a replacement machine and the margin table
----------------------------------------------------

Commit 14ce2bd, which records the run above, was cloned into an empty folder on the replacement of the machine that ran it, with the same installation, and built with ``make signoff`` (32.6 minutes). The final DEF equals that of the continuous-integration run of the same commit byte for byte, and every figure of the run above came out again: ``SIGNOFF PASS torun_pbe: 28 passed``, the correlation check with its two listed misses, the hand-off re-timing within 0.21 ps, and equivalence proved.

Reading the hand-off set of that run showed one wrong file. ``margins.txt`` gave the synthesis margin as 0 ps (26 ps with the uncertainty), while ``flow/config.mk`` sets ``SYNTH_SETUP_MARGIN`` to 30 ps (56 ps) and the correlation report of the same set counts 56 ps. The assembly script took the synthesis row as the uncertainty alone, as it stood before the synthesis margin was written into the schedule. Commit f7a97ef reads the row from ``SYNTH_SETUP_MARGIN`` like the other stages, and fails on a configuration without it (seen on a copy of ``flow/config.mk`` with the line removed). The fix touches no other file of the set.

Release run of f7a97ef
----------------------

Release 1.0 is therefore commit f7a97ef. It was cloned into an empty folder and built with ``make signoff SIGNOFF_ARGS=--release`` (37.1 minutes). The final DEF equals that of the repeat above byte for byte, and the run gave::

    PASS  slack        36 of 36 items passed, 367 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=65609 die_area_um2=47567 ... power_mw=177.56 period_ns=0.8695
             setup_slack_ns=0.049231 hold_slack_ns=0.009216 ... die_aspect=1.9667
    SIGNOFF PASS torun_pbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks with their failing cases, the four-state reset check, the correlation check (``wire_delay_error`` 12.1% and ``synthesis_margin`` -45.2 ps, both missed and listed), the hand-off re-timing (the table above, figure for figure, largest difference -0.21 ps at ``func`` FF setup) with its failing case, and the equivalence of the routed netlist (proved) passed after it. ``margins.txt`` of its hand-off set gives synthesis and placement 30 ps over the uncertainty (56 ps), the clock tree and global route the uncertainty alone (26 ps), and every stage 10 ps over the hold uncertainty (18 ps). The GDS files of the two runs differ only in the creation date of the library header. Nothing failed in the run, and the three rows of ``signoff/pending`` stand.
