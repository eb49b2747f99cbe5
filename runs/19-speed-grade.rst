Speed grade at 800 ps
=====================

Release 2.0 runs ``clk`` at 800 ps in place of 869.5 ps. This record holds the runs that decided its flow: release 1.3's layout re-timed at the new clock, four trials of the whole flow, and the whole sign-off run of the release layout.

Release 1.3 at 800 ps
---------------------

``make retime`` on release 1.3's final database (the release run of record 17, commit 7d42071, whose ``make final`` rebuilds 1.3's DEF byte for byte) with the parasitics of that run and the constraints of commit f6ac66b at 800 ps::

    tns max -6841.1
    wns max -54.3
    endpoints 364 below 0 ps

    lane x and merge                   120    -54.3   -2531.3  u_sweep.u_control.slot_y_q[1][2]$_DFFE_PP_/QN -> u_sweep.g_lane[3].u_lane.product_high_q[22]$_DFF_P_/D
    insertion sorter                    33    -52.5   -1420.2  u_insert_sorter.d_record_q[13]$_SDFF_PP0_/QN -> u_insert_sorter.d_behind_previous_q$_SDFF_PP0_/D
    sweep control                       22    -49.2    -246.8  u_sweep.u_control.pass_y_q[1]$_DFFE_PP_/QN -> u_sweep.u_control.limit_y_q[9]$_DFF_P_/D

The plan (Speed grade of release 2.0) gives every group and its fix. The worst lane path has 22 cells of logic, 4 of them SLVT, two ``FAx1`` cells of 78.1 and 34.7 ps, and loses 35.2 ps to the clock (launch 335.0 ps late, capture 287.4 ps early, 12.3 ps of reconvergence credit). The memories are not the limit: the worst read has 189.2 ps in hand.

Trials
------

Each trial was built from synthesis to the final DEF in a scratch checkout of commit 46cd363 with its own ``build`` link, 8 threads, and judged by ``signoff run --only slack,electrical`` and ``make rc-correlation`` on that run. Trial A ran in the main checkout before the 17th spare cluster landed.

=====  ===============================================  ========  ========  =======  ========  ======  =====  ======================================
Trial  Change against release 1.3's flow                Synth.    Setup     Hold     Placed    SLVT    Error  Stages against sign-off (ps)
                                                        est.      SS        FF       cells     cells          synth., place, tree, route
=====  ===============================================  ========  ========  =======  ========  ======  =====  ======================================
A      constraints at 800 ps alone                      -10.0     +10.0     +6.4     84,458    1,201   7.7%   -50.0, +26.7, +3.9, -1.2
B      A, synthesis in LVT and SLVT                     +40.0     +22.3     +2.6     84,202    8,991   8.6%   -12.3, +23.5, -7.4, -7.2
C      B, placement setting 55 ps                       +40.0     +13.6     +7.7     83,910    6,624   7.6%   -3.6, +9.1, -5.0, -3.9
D      B, synthesis and placement settings 65 ps        +70.0     +13.3     +4.5     83,854    5,887   7.5%   -8.3, +14.3, -0.8, -3.6
=====  ===============================================  ========  ========  =======  ========  ======  =====  ======================================

Setup and hold are sign-off's at SS and FF in ``func``; SLVT cells are counted in the routed netlist; Error is the mean wire-delay error of the 1,000 worst setup paths. Overflow at the first global route: 78, 54, 68 and 59 gcell edges.

- A met 800 ps at once, and closed the question of whether any group needs more than the netlist rebuilt for the clock: none does. Its synthesis, in LVT alone, missed its aim by 40 ps (its estimate of the layout missed 800 ps by 10 ps), and the tree's repair made up the rest, so synthesis read 50 ps under sign-off, a miss of the 20 ps correlation that no margin can mend, since a margin under 0 is not allowed.
- B gave synthesis the SLVT libraries (its estimate met 800 ps with 40 ps to spare, 9,561 SLVT cells of 74,156). Synthesis then read within 12.3 ps of sign-off, and the placement still 23.5 ps over its margin.
- C set the placement setting to B's excess (53.5 ps, rounded up). Every stage read within 10 ps, but the margins rose from synthesis (56 ps) to placement (81 ps), which the design review (J2) found, and on C itself the placement's excess was 64.1 ps.
- D gave synthesis and placement that excess, rounded up to 65 ps, so that the schedule steps down (91, 91, 26 and 26 ps). Synthesis then met its aim with 70 ps to spare, and every stage read within 15 ps of sign-off. D's own excess (79.3 ps) would ask for 80 ps, but from C to D the faster netlist raised the placement's slack by as much as the setting, so the schedule was fixed at 65 ps. D is the release's flow (commit 1c68c91), and the main checkout rebuilt it exactly: the same stage reports and the same final netlist (MD5 ``659bf4fe``).

Whole run of the release layout
-------------------------------

``make signoff`` on commit 55acd54, 45 min with the own checks and the hand-off set::

    SIGNOFF OPEN torun_pbe (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=134.95 period_ns=0.8 setup_slack_ns=0.013311 hold_slack_ns=0.004456 ...
    PASS  frozen       4 of 4 items passed, 251 s
    PASS  ir           2 of 2 items passed, 943 s

The mutant row is the listed one, with the five survivors of release 1.3 (1, 4, 9, 11 and 15); the new RTL gives the same draw, since no drawn line changed. The own checks passed with their failing cases (scan shift through all 16 chains, spare list and sites, size and SLVT share, clocks, latency), as did the four-state reset, the memory gate checks, equivalence (proved, exit 0) and the hand-off check (31 files, within 0.03 ps of sign-off, 0 port-arc faults). ``make rc-correlation`` failed in that run on its wire-delay row alone, whose pending figure was still 1.3's 7.8%; with the row at the release's 7.5% it passed on the same run's parasitics. ``make retime`` found no endpoint below 0, and gave the worst vertex input path at +93.7 ps with two hold cells of 84.8 ps and ``union_ready`` at +31.1 ps with two of 66.2 ps.

======================================  ======================  ======================
Figure                                  1.3 / 1.4               2.0
======================================  ======================  ======================
WNS / TNS at 800 ps, SS                 -54.3 / -6,841 ps       +13.3 / 0 ps
endpoints below 0 at 800 ps             364                     0
setup, func SS / FF                     +15.5 / +242.7 ps       +13.3 / +187.9 ps
hold, func SS / FF                      +18.9 / +7.3 ps         +11.9 / +4.5 ps
setup, shift SS                         +5,583.4 ps             +5,620.7 ps
SLVT cells, placed (share)              465 (0.5%)              5,887 (7.0%)
leakage at TT                           2.69 mW                 2.73 mW
placed cells                            84,715                  83,854
synthesized logic / buffers             51,042 / 21,337         49,998 / 20,437
setup and design repair / hold cells    6,169 / 2,721           7,548 / 2,435
clock tree / spare cells                2,794 / 368             2,765 / 391
cell area / utilization, routed         11,919 um2 / 64.8%      11,864 um2 / 64.7%
power, workload                         124.3 mW                135.0 mW
memories / clock / registers / logic    81.1 / 12.5 / 23.0 /    88.9 / 12.9 / 24.9 /
                                        7.7 mW                  8.3 mW
static IR drop, VDD / VSS               1.45 / 1.36%            1.34 / 1.35%
clock insertion, registers, SS / FF     302.8 / 179.1 ps        308.1 / 183.4 ps
clock skew (sign-off)                   30.0 ps                 28.7 ps
port registers from the mean, SS        9.1 ps                  12.2 ps
memory gates, setup / hold, SS          +572.0 / +105.8 ps      +386.9 / +115.8 ps
memory gates, setup / hold, FF          +704.0 / +55.2 ps       +586.0 / +54.7 ps
overflow, first global route            67 edges                59 edges
wire-delay error                        7.8%                    7.5%
stages against sign-off (ps)            synthesis -1.5,         synthesis -8.3,
                                        placement +5.1, tree    placement +14.3, tree
                                        +0.0, route -5.3        -0.8, route -3.6
router DRC / sign-off DRC, LVS          0 / pass                0 / pass
======================================  ======================  ======================

By group, release 1.3's layout and the release layout at 800 ps on their own sign-off parasitics (``make retime``, the release layout with ``ENDPOINT_SLACK=60`` to list the endpoints within 60 ps):

==========================  ===================  ===================  ===================
Group                       1.3: below 0         1.3: WNS, TNS (ps)   2.0: WNS (ps),
                                                                      within 60 ps
==========================  ===================  ===================  ===================
lane x and merge            120                  -54.3, -2,531        +14.9, 81
insertion sorter            33                   -52.5, -1,420        +29.5, 19
sweep control               22                   -49.2, -247          +16.0, 38
edge sort                   31                   -45.2, -337          +30.1, 38
solvers                     48                   -44.8, -872          +27.2, 36
memory reads and writes     37                   -41.3, -517          +50.6, 10
union output                45                   -34.8, -625          +21.6, 23
edge builder                5                    -15.0, -27           +13.2, 28
memory clock gate enables   19                   -14.9, -249          +34.0, 4
port paths                  4                    -6.3, -16            +31.1, 54
compare-and-swap, register  0                    +6.3 and over        over 60
file, winding count
==========================  ===================  ===================  ===================

The 1.3 column is record 16's whole run, with the WNS at 800 ps from ``make retime`` on that layout; the cells by kind come from ``make cell-kinds`` on the two final DEFs. The SLVT cells of the release layout by unit: lanes and solvers 1,077, the sweep's own logic 691, the insertion sorter 598, the union output 431, the sweep control 383, the edge table 364, the edge sort 302, the edge builder 192, the register file 93, and 1,250 setup repair cells. They cost about 0.05 mW of leakage at TT, sign-off's power corner (2.73 against 2.69 mW for the whole block).

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit d1b171e rebuilt the layout byte for byte (final netlist MD5 ``659bf4fe``, final DEF ``5921a8a7``, as in the main checkout) and built release 1.3's DEF from its commit for the frozen check::

    FAIL  mutants      1 of 2 items passed, 989 s
    SIGNOFF FAIL torun_pbe (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Under the release bars the listed mutant row fails, and every other check passes with the figures of the whole run above, so release 2.0 is released and not signed off. Not run: scan capture patterns, and any timing of the block inside the chip.

