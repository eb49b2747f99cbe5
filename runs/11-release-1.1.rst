Whole sign-off and release run of 1.1
=====================================

Whole sign-off of the kept layout
---------------------------------

Commit e9dad55, which holds the flow of candidate 2 of record 10 and the pending rows as that candidate measured them, was cloned into an empty folder and built with ``make signoff`` (32.7 minutes). The final DEF equals that of candidate 2 byte for byte. The run gave::

    PASS  slack        36 of 36 items passed
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=74652 die_area_um2=47567 core_area_um2=45592 cell_area_um2=12060
             wire_length_um=7.5114e+05 power_mw=180.52 period_ns=0.8695 setup_slack_ns=0.01449 hold_slack_ns=0.008863
    SIGNOFF PASS torun_pbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====  ======  =========  =========  =========
Mode   Corner  Setup WNS  Hold WNS   TNS
=====  ======  =========  =========  =========
func   SS      +14.5 ps   +21.3 ps   0
func   FF      +233.4 ps  +8.9 ps    0
shift  SS      +5,383.1   +21.3 ps   0
shift  FF      +5,667.1   +8.9 ps    0
=====  ======  =========  =========  =========

The electrical check passed with the worst slew 238.7 ps at ``remap10872/A2`` (SS, limit 320 ps, the flow's 288 ps) and the worst load 13.46 fF at ``hold14060/Y`` (FF, limit 23.04 fF, 10% in hand at 20.7 fF). The static drop is 1.94% on VDD and 2.23% on VSS, and the workload power 180.5 mW, of which 137.4 mW are the memories. The mutant draw is caught at 26 of 30 and 15 of 20, and the coverage is 99.6% of lines and 99.4% of branches. The own checks with their failing cases (port registers within 9.1 ps of the mean arrival; 87,434 cells, 65.1% routed utilization, 0.4% SLVT), the four-state reset check and the equivalence of the routed netlist (proved) passed after it. The correlation check::

    mean wire-delay error 7.4% (signed -2.9%), limit 5%
    global-route estimate 10.5 ps, sign-off 14.5 ps: -4.0 ps
    wire_delay_error               7.4%  missed, pending
    global_route_wns            -4.0 ps  met
    synthesis_margin            -2.5 ps  met
    placement_margin           +12.5 ps  met
    clock_tree_margin           -3.1 ps  met
    global_route_margin         -4.0 ps  met

``make handoff-check`` held every port arc of the three views to the flat timing (1,788 arcs, worst optimism 0.2 ps, largest pessimism 10.8 ps on the hold of ``vertex_data[62]`` at SS within its 20.9 ps share) and the hand-off files to sign-off (largest difference -0.34 ps, ``func`` setup at FF); both failing cases failed as they must, the views as written with 1,080 arcs off. The run wrote the figures of ``runs/signoff.csv``.

Release run of 1.1
------------------

Release 1.1 is commit 87f1140, which adds the documents and the recorded figures of the run above to e9dad55. It was cloned into an empty folder and built with ``make signoff SIGNOFF_ARGS=--release`` (33.1 minutes). The final DEF equals that of the whole run above byte for byte, and the run gave::

    PASS  slack        36 of 36 items passed, 310 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS torun_pbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks with their failing cases, the four-state reset check, the correlation check (``wire_delay_error`` 7.4%, missed and listed; every stage and global route met), ``make handoff-check`` (1,788 port arcs passed; setup and hold within -0.34 ps of sign-off) with both failing cases, and the equivalence of the routed netlist (proved) passed after it. Nothing failed in the run. ``signoff/pending`` keeps two rows: ``wire_delay_error`` and ``global_route_overflow``.
