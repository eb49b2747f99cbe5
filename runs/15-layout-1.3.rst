Whole run of the 1.3 layout
===========================

Commit 6e7eb7f was cloned into an empty folder and built with ``make signoff`` (63 minutes, exit 0); the clone was brought to commit 0d04bf4 before the sign-off command started, a change of ``signoff/pending`` alone. ``make release-start`` rebuilt the final DEF of release 1.2 from commit 314b2f3 byte for byte (MD5 ``5c615398``), and the frozen check compared the new layout with it. The sign-off command gave::

    OPEN  mutants      1 of 2 items passed, 1738 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  frozen       4 of 4 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF OPEN torun_pbe (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The figures, from ``report.json``: setup +17.9 ps (func SS) and +234.2 ps (FF), hold +9.8 ps (SS) and +3.1 ps (FF), the same in shift with setup +5,556.3 and +5,754.7 ps; 84,644 placed cells, 11,918.8 um2 of cells, 64.8% utilization; 124.3 mW on the workload (memories 81.1, clock 12.5, registers 22.9, logic 7.7 mW); drop 1.42%; clock skew 27.5 ps, port registers within 8.9 ps of the mean; router DRC 0; coverage 99.6% of lines and 99.4% of branches; mutants 25 of 30 and 14 of 20. The run wrote these figures to ``runs/signoff.csv``.

After it the own checks passed with their failing cases: scan shift through all 16 chains with no memory clock edge in shift (and the failing cases of a broken chain and of a gate opened in shift), the spare list (368 cells, and a DEF with one missing), size (0.4% SLVT routed), clocks (port registers within 9.3 ps at SS, 5.4 ps at FF) and latency. The four-state reset check passed, equivalence of the routed netlist with the RTL was proved (scan_en held at 0, 20 memories compared at their pins), and ``make handoff`` built 31 files, whose check held every port arc to the flat timing (1,788 arcs, optimism at most 0.1 ps) and setup and hold to sign-off within 0.3 ps, with both failing cases failing. The correlation check::

    mean wire-delay error 8.2% (signed -3.1%), limit 5%
    sign-off setup slack 17.9 ps, global-route estimate -8.2 ps from it, limit 20 ps
    synthesis -3.9, placement +2.7, clock_tree -2.4, global_route -8.2 ps against sign-off: met
    wire_delay_error               8.2%  missed, pending

The wire-delay error of 7.4% in release 1.2 rose to 8.2%, mostly on nets of 5 to 8 loads (4.9 of the 8.2 points). No trial separated the four changes of the layout, so the cause is not known, and the row stands in ``signoff/pending`` with the new figure.

``make gate-checks`` (added after this run, and run from the commit that adds it on this run's database and parasitics) gave the gating checks of the 20 memory gates: in func, setup +568.2 ps and hold +102.9 ps at SS, setup +701.8 ps and hold +52.7 ps at FF; in shift every gate is held closed by the case analysis on ``scan_en``, so no check applies. Its failing case, 700 ps more setup uncertainty, read -131.8 ps and failed.

Not run: the run with the release bars, since ``mutants`` fails them; the clock insertion table of the integration notes, which keeps release 1.2's figures beside sign-off's means of 1.3.
