Correlation closure: fanout limit, path-fitted resistance, repair to the margins
================================================================================

Release 1.0.1 signed off with two correlation targets missed: the wire-delay error of the global-route estimate on the 1,000 worst setup paths (12.1% against 5%, +9.0% signed) and the synthesis stage against sign-off (-45.2 ps against 20 ps). The records named their causes: half of the absolute error sat on nets of 9 to 16 loads, which the estimate reads long, and the stages after synthesis built far more slack than their margins ask for. Two candidates were built from synthesis on the frozen outline, each judged with ``signoff run --only parasitics,slack,electrical`` in its own ``--out`` and ``make rc-correlation`` against that run. The RTL, the constraints, the outline and the locked limits did not change.

Candidate 1: fanout limit of 8
------------------------------

Synthesis gets the flow's fanout limit on signal nets (``set_max_fanout`` from ``MAX_FANOUT`` in its script, buffer trees that the flow keeps, and pin trees from 8 register and macro pins), and every repair stage the same limit of 8 (``MAX_FANOUT``, from 16). Clock nets keep the tree's own limits. Commit 55e5305 (layout built in an empty folder).

- Synthesis: 74,563 cells against 65,629 (+8,934), area 27,073 against 26,715 um2 (+1.3%), estimate +34 ps.
- Layout: 87,938 placed cells (final DEF) against 78,418, cell area 12,035 against 11,580 um2 (+3.9%), utilization 65.1% against 64.1%; 11,110 buffers and 25,048 inverters against 8,622 and 18,165. Global-route wire 937,055 um against 892,410 um. Overflow at the first global route: 80 gcell edges (83 in the congestion report), against 55.
- Sign-off (``--only``): setup +45.6 ps (func SS), hold +4.3 ps (func FF); electrical passed.

Wire-delay error on its 1,000 worst paths, by the fanout of the driving net (correlation session on its global route and sign-off parasitics)::

    mean wire-delay error 9.0% (signed +2.7%), limit 5%
    mean wire-delay error with the signed mean taken out: 8.8%; with every estimate divided by 1.027: 8.6%
    fanout        wires  extracted  estimate wire error  abs. wire  part of mean  part of signed
    1              6607       2906      3035      +4.4%      16.3%         1.82%          +1.25%
    2-4            5995       2161      2181      +0.9%      18.5%         2.03%          +1.33%
    5-8            4253       4438      4467      +0.7%      17.4%         5.15%          +0.15%
    9-16              0
    global-route estimate -10.5 ps from sign-off
    stage               WNS   margin  WNS less margin  against sign-off
    synthesis          34.0     56.0              4.0             -41.6
    placement          90.8     56.0             60.8             +15.2
    clock_tree         40.4     26.0             40.4              -5.2
    global_route       35.1     26.0             35.1             -10.5

The nets of 9 to 16 loads, which carried 6.8 of the 12.1 points at 1.0.1, are gone, and the one-sided part fell from +9.0% to +2.7%. Placement still ended 34.8 ps over its margin and sign-off 41.6 ps over the synthesis figure less its margin.

Where the slack over the margins is built
-----------------------------------------

At 1.0.1 the setup repair at placement (``flow/place_repair.tcl``) starts from a worst slack of -0.8 ps in its table with three endpoints under the margin, and its first sizing pass (5,529 cells resized) takes the worst slack to +86.9 ps; the buffering and rebuilding passes after it resize 12,469 cells in all, insert 694 buffers and remove 913, and leave +68.1 ps. Electrical repair at the stage adds 4 buffers. The placement report then reads +82.7 ps against a margin of 56 ps. The tree's repair starts at +49.1 ps with no endpoint under its margin and still resizes 7,339 cells. The slack over each margin is therefore built by timing repair's sizing, not by electrical buffering or by the estimate, and nothing gives it back.

Candidate 2: path-fitted resistance and repair to the margins
-------------------------------------------------------------

On the layout of candidate 1 and its sign-off parasitics, ``make rc-fit`` refitted every layer net by net (9.1%, +3.4% signed on that layout), and the new ``make rc-path-fit`` then scaled each layer's resistance by least squares on the relative path wire delay of the 1,000 worst setup paths, keeping the net-fitted capacitance (``scripts/rc_path_fit.py``)::

    layer     R before   scale     R after  share of path wire R
    M2      3.1169e-02   1.138  3.5481e-02                 24.4%
    M3      3.1780e-02   0.667  2.1212e-02                 31.6%
    M4      1.8407e-02   0.880  1.6191e-02                 16.7%
    M5      1.9092e-02   0.937  1.7882e-02                 13.6%
    M6      1.1927e-02   1.074  1.2815e-02                  6.9%
    M7      1.2598e-02   1.116  1.4062e-02                  6.7%
    model: mean path error 9.1% (signed +3.4%) before, 7.9% (signed -1.2%) after

The correlation session on the same layout with the new values measured 8.2% (signed -1.8%). ``make rc-fit`` now runs the net fit, that correlation session and the path fit in one; run again on the layout of candidate 1 and its sign-off run, it gave the committed values value for value. The values go into every stage's estimate, synthesis's included (``flow/rc.tcl``). Setup repair at placement is now followed by ``repair_timing -recover_power 100`` down to the placement margin, and the tree's repair is preceded by the same down to its margin, so that the sizing over the margins is given back as area and power before the next stage. Commit 03f47d3, rebuilt from synthesis in an empty folder.

- Synthesis: 74,672 cells, area 27,095 um2, estimate +42 ps.
- Layout: 87,434 placed cells, cell area 12,060 um2, utilization 65.1%; 12,883 buffers and 22,813 inverters. SLVT 0.4% routed. Global-route wire 936,741 um. Overflow at the first global route: 77 gcell edges. Router DRC: 0.
- Sign-off (``--only``): setup +14.5 ps (func SS), hold +8.9 ps (func FF); electrical passed, worst slew 238.7 ps at ``remap10872/A2`` (SS) against 320 ps and the flow's 288 ps, worst load 13.46 fF at ``hold14060/Y`` (FF) against 23.04 fF.

::

    mean wire-delay error 7.4% (signed -2.9%), limit 5%
    mean wire-delay error with the signed mean taken out: 7.0%; with every estimate divided by 0.971: 7.2%
    fanout        wires  extracted  estimate wire error  abs. wire  part of mean  part of signed
    1              7451       2524      2421      -4.1%      16.8%         1.47%          -0.54%
    2-4            8923       3289      3327      +1.2%      17.2%         2.05%          +0.12%
    5-8            4101       4399      4131      -6.1%      18.2%         3.88%          -2.51%
    global-route estimate 10.5 ps, sign-off 14.5 ps: -4.0 ps
    stage               WNS   margin  WNS less margin  against sign-off
    synthesis          42.0     56.0             12.0              -2.5
    placement          57.0     56.0             27.0             +12.5
    clock_tree         11.4     26.0             11.4              -3.1
    global_route       10.5     26.0             10.5              -4.0

Placement now ends 1.0 ps over its margin, the tree 11.4 ps over it and global route 10.5 ps, and sign-off lies 2.5 ps from the synthesis figure less its margin. Every stage is within 20 ps of sign-off and global route within 4.0 ps. The wire-delay error is 7.4%: its one-sided part is -2.9% (the rebuilt layout reads the path-fitted resistance slightly short), and about that mean it is 7.0%, with every class's wires 16.8% to 18.2% off one by one. No per-layer constant removes that scatter, so the target stays missed.

No third candidate was built. Refitting the resistance on candidate 2 would take out the -2.9% and leave the 7.0% about it, still over 5%, and cost a rebuild of the timing that candidate 2 closes.

Kept layout
-----------

Candidate 2 meets the global-route and every stage target, has no router DRC violation, and signs off in the whole run of record 11. Its overflow rose from 55 to 77 gcell edges: the fanout limit adds about 4,300 buffers, 4,600 inverters and 5% of wire, which crowd the channel mouths between the macro rows (pending row ``global_route_overflow``). The wire-delay error stays listed with 7.4% (pending row ``wire_delay_error``), and the row of the synthesis stage is gone.
