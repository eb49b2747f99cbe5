Wire-delay trials and the refitted layout of release 1.3
========================================================

Record 15's layout read a wire-delay error of 8.2% against the 7.4% of release 1.2. Four changes had landed together: the memory clock gating, the spare cells, the hold repair margin of 4 ps in place of 10 ps, and the chains re-ordered leaf by leaf after the tree. Each trial below reverts one of them, or refits the per-layer R and C, and rebuilds the layout from synthesis in a clone of its own at 8 threads. Each was judged by ``signoff run --only parasitics,slack`` into ``build/signoff-rc`` (6 cores) and ``make rc-correlation`` on that run, both on the trial's own layout.

Trials
------

- N: record 15's commit rebuilt with 6 threads in place of 8. Every figure equals record 15's (8.2%, the same cells), so the flow repeats here at either thread count, and the other trials differ by their change alone.
- A: hold repair margin 10 ps.
- B: no chain re-order.
- C: no spare cells.
- D: the RTL and memory clock scripts of commit 3276a48 (release 1.2's function, memories clocked in every cycle from a buffer of their own), with the 1.3 flow otherwise.
- G: per-layer R and C refitted by ``make rc-fit`` to record 15's layout and its sign-off parasitics. On that same layout the net fit alone read 8.6% and the path fit's model 7.2%.
- AB and AG: the margin of A on the layouts of B and G, to see whether A's change holds on other layouts.

=====  ========  =======  =========  ===========  ========  ======  ========  =======  =======  ========
Trial  Error     Signed   5-8 loads  5-8 share    GR - SO   Setup   Hold      Placed   Hold     Overflow
=====  ========  =======  =========  ===========  ========  ======  ========  =======  =======  ========
15/N   8.2%      -3.1%    -6.2%      4.91         -8.2      +17.9   +3.1      84,644   2,660    55
A      7.8%      -3.1%    -6.8%      4.75         -5.3      +15.5   +7.3      84,715   2,721    67
B      8.2%      -4.2%    -8.3%      5.51         -10.2     +20.7   +6.2      87,629   5,791    57
C      7.7%      -3.5%    -7.6%      4.48         +2.6      +10.1   +6.7      84,129   2,483    85
D      8.8%      -4.9%    -10.7%     5.00         -1.1      +11.2   +6.1      84,244   2,288    58
G      8.3%      -2.3%    -6.8%      4.54         -7.0      +15.6   +7.1      83,998   2,452    44
AB     6.8%      -2.4%    -5.3%      4.20         -6.3      +18.0   +6.9      88,088   6,255    60
AG     7.8%      -1.4%    -5.2%      4.04         -3.7      +13.4   +9.7      84,084   2,538    46
=====  ========  =======  =========  ===========  ========  ======  ========  =======  =======  ========

Error and Signed are the mean and signed mean wire-delay error of the 1,000 worst setup paths; 5-8 loads is the signed wire error of the nets with 5 to 8 loads and 5-8 share their part of the mean in points; GR - SO the global-route estimate of WNS against the trial's sign-off slack (ps); Setup and Hold the trial's sign-off setup (SS) and hold (worst corner) slack in ps; Placed the placed cells without the 5,934 taps and end caps, counted from the final DEF; Overflow the gcell edges over capacity at the first global route.

What the trials show:

- No one of the four changes explains the regression. Without the re-order the error is the same (8.2%), without the spare cells 0.5 points lower, and with release 1.2's RTL and memory clocking 0.6 points higher.
- The margin of 10 ps read lower on all three layouts that it was tried on: 8.2 to 7.8% (record 15's), 8.2 to 6.8% (without the re-order) and 8.3 to 7.8% (refitted). With the re-order it costs only about 60 hold cells (2,660 to 2,721), since the re-order took most hold cells off the scan links. The issue's rule that a reduction costing a correlation figure is not kept therefore takes the margin back to 10 ps (commit 65ee2db).
- The refit alone left the error where it was (8.3%), and with the margin it read 7.8%, as without it. Its wires make synthesis give about 1,500 fewer buffers and inverters (19,838 against 21,335), so the layout with both has 631 fewer placed cells than A at the same error, 9.7 ps of hold and global route 3.7 ps from sign-off. It was kept (commit 09f729b).
- AB's 6.8% is the only figure under 7.4%, but without the re-order the layout has 88,088 placed cells, over the plan's goal of 86,000, so it is not kept.
- Nets of 5 to 8 loads read 5% to 11% short in every trial, and every class of nets reads 16% to 21% off wire by wire. A small change moves the mean by up to a point, as runs/07 also saw. The 7.4% of release 1.2 is not reached by any kept layout, and the row stays in ``signoff/pending`` with the figure of the whole run below.

Extra runs of the locked testbench against the survivors
--------------------------------------------------------

A better test was looked for against the five survivors of the all-modules draw of record 15 (survivors 1, 4, 9, 11 and 15) with the mutant build that sign-off leaves in ``mutants/bench0``, repeated with each survivor on as its ``.cmd`` files show. 74 new runs of the locked testbench were tried: the reset test on each of the seven case files at three seeds, with and without random register starts (42 runs); the stream test on each case file with input gaps of 0, 50 and 90% and output back-pressure to match, and once with random register starts (28); two register tests on other seeds; and two reset sweeps at a finer step of 211 ps. All 74 pass without a mutant, and none of the 370 runs with a survivor on failed, so no run was added to ``design.json``. This was an exploration of test ideas and is not a project check.

Whole run with the refitted R and C (commit e5e63ca)
----------------------------------------------------

Trial AG was first taken as the final layout. Commit e5e63ca, cloned into an empty folder (release 1.2's final DEF copied in from record 15's build, MD5 ``5c615398``), ran ``make signoff`` in 45 minutes. The sign-off command gave ``SIGNOFF OPEN torun_pbe (not signed off): 28 passed; open: mutants``, with setup +13.4 ps (func SS), hold +9.7 ps (FF), 84,084 placed cells, 123.3 mW and a drop of 1.34%. ``make rc-correlation`` then failed ``make signoff`` (exit 1)::

    mean wire-delay error 7.8% (signed -1.4%), limit 5%
    synthesis -8.4, placement +42.4, clock_tree -0.4, global_route -3.7 ps against sign-off
    placement_margin           +42.4 ps  missed, not listed in the pending list

With the refit, synthesis gives a netlist on which the placement stage reads 85.8 ps against record 15's 50.6 ps, 42.4 ps above sign-off after its margin, against the limit of 20 ps; trial G had shown the same (+40.2 ps), which was not read before the run. The refit gives back a correlation figure, so it was reverted (commit c23479a), and the final layout is trial A's. The own checks, the four-state reset check, equivalence and the hand-off checks of this run passed; it is not a release candidate.

Whole run of the final layout (commit 50dd635)
----------------------------------------------

Commit 50dd635 (hold margin 10 ps, the R and C of release 1.1) was cloned into an empty folder, release 1.2's final DEF was copied in from record 15's build (MD5 ``5c615398``, as ``make release-start`` builds it), and ``make signoff`` ran in 53 minutes with exit 0. The layout equals trial A's. The sign-off command gave::

    OPEN  mutants      1 of 2 items passed, 1442 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  frozen       4 of 4 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF OPEN torun_pbe (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==========================  ==========================
Figure                                 Record 15 (commit 0d04bf4)  Record 16 (commit 50dd635)
=====================================  ==========================  ==========================
setup WNS, func SS / FF                +17.9 / +234.2 ps           +15.5 / +243.3 ps
hold WNS, func SS / FF                 +9.8 / +3.1 ps              +18.9 / +7.3 ps
setup WNS, shift SS / FF               +5,556.3 / +5,754.7 ps      +5,583.4 / +5,763.8 ps
memory gates, func SS setup / hold     +568.2 / +102.9 ps          +572.0 / +105.8 ps
memory gates, func FF setup / hold     +701.8 / +52.7 ps           +704.0 / +55.2 ps
workload power                         124.3 mW                    124.3 mW
memories / clock / registers / logic   81.1 / 12.5 / 22.9 / 7.7    81.1 / 12.5 / 23.0 / 7.7
placed cells (sign-off)                84,644                      84,715
hold cells                             2,660                       2,721
cell area                              11,919 um2                  11,919 um2
utilization, routed                    64.8%                       64.8%
static IR drop (worst rail)            1.42%                       1.45%
clock skew / worst port register       27.5 / 8.9 ps               30.0 / 9.1 ps
overflow, first global route           55 edges                    67 edges
wire-delay error (signed)              8.2% (-3.1%)                7.8% (-3.1%)
global route against sign-off          -8.2 ps                     -5.3 ps
stages against sign-off                -3.9, +2.7, -2.4, -8.2 ps   -1.5, +5.1, +0.0, -5.3 ps
router DRC violations                  0                           0
mutants caught                         25 of 30, 14 of 20          25 of 30, 14 of 20
=====================================  ==========================  ==========================

The stages are synthesis, placement, clock tree and global route, each as its slack less its margin against sign-off's; the memory gates' figures come from ``make gate-checks`` on the run's parasitics (in shift every gate is held closed, so no check applies). After the sign-off command every step of ``make signoff`` passed with its failing cases: the own checks (scan shift through all 16 chains with no memory clock edge in shift; 368 spare cells; SLVT 0.5% routed; port registers within 8.5 ps of the mean at SS and 6.1 ps at FF; latency at most 8 cycles), the four-state reset check, the memory gate checks, the correlation (wire-delay error 7.8%, missed and listed; global route and every stage met), equivalence of the routed netlist with the RTL (proved) and the hand-off set (31 files; 1,788 port arcs with optimism at most 0.1 ps; setup and hold of the hand-off files within 0.37 ps of sign-off). ``make clock-insertion`` on the run gave the integration notes' insertion table. The run wrote its figures to ``runs/signoff.csv``.

The mutant bar stays missed with the same five survivors, so the layout is not signed off.

Run with the release bars (commit 50dd635)
------------------------------------------

On the same clone and build, after ``make signoff``, ``signoff run signoff/torun_pbe.toml --release --out build/signoff-release`` ran in 22 minutes and gave::

    FAIL  mutants      1 of 2 items passed, 1281 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL torun_pbe (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Under the release bars the pending row does not hold the item open, so the mutant bar fails the release; every other check, the record of ``runs/signoff.csv`` among them, passed. The layout is not released. This run was made with the sign-off command alone, not as ``make signoff SIGNOFF_ARGS=--release``, because the own checks, correlation, equivalence and hand-off of the same layout had just run in ``make signoff``.
