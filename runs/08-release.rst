Release run of 1.0
==================

The release commit 0e8d139 was cloned into an empty folder and built with ``make signoff SIGNOFF_ARGS=--release``. The flow rebuilt the layout of record 07 exactly (the final DEF equals that of the run of 937ae9c byte for byte), and the sign-off command held it to the release bars and to the figures of ``runs/signoff.csv``::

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
