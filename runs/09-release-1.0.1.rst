Release run of 1.0.1
====================

Commit 18ae345 was cloned into an empty folder and built with ``make signoff SIGNOFF_ARGS=--release`` (32.4 minutes). The flow rebuilt the layout of record 07: the final DEF equals that of a whole ``make signoff`` of commit 24d5012 in the main checkout of the same session byte for byte, and that run gave the figures of record 07 again. The sign-off command held the layout to the release bars and to the figures of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 280 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=65609 die_area_um2=47567 ... power_mw=177.56 period_ns=0.8695
             setup_slack_ns=0.049231 hold_slack_ns=0.009216 ...
    SIGNOFF PASS torun_pbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks with their failing cases, the four-state reset check and the equivalence of the routed netlist (proved) passed after it. The correlation check reported its two listed misses, with the new split of the wire-delay error by the fanout of the driving net::

    mean wire-delay error 12.1% (signed +9.0%), limit 5%
    mean wire-delay error with the signed mean taken out: 10.2% (each path's error less +9.0%); with every estimate divided by 1.090: 9.4%
    fanout        wires  extracted  estimate wire error  abs. wire  part of mean  part of signed
    1              8291       2140      2286      +6.8%      18.1%         1.43%          +0.99%
    2-4            7032       2303      2403      +4.4%      13.6%         1.37%          +1.58%
    5-8            2020       2466      2774     +12.5%      21.2%         2.53%          +1.91%
    9-16           1923       4991      5567     +11.5%      22.4%         6.78%          +4.50%
    wire_delay_error              12.1%  missed, pending
    synthesis_margin           -45.2 ps  missed, pending

Port arcs of the Liberty views
------------------------------

``make handoff-check`` compared every port arc of the three views of the hand-off set with the flat timing of the same path and then re-timed the set against sign-off::

    port arcs: 1788 compared, 0 in a view with no flat path, 456 with neither, 0 faults: passed
    func   SS     setup      49.2 ps    49.2 ps    +0.00 ps
    func   FF     setup     244.1 ps   244.3 ps    -0.21 ps
    func   FF     hold        9.2 ps     9.2 ps    +0.00 ps
    handoff-check: passed, tolerance 2 ps

``make handoff-arcs-fails`` held the views as the writer gives them, which release 1.0 handed off, to the same check, and they failed as they must::

    port arcs: 1788 compared, 0 in a view with no flat path, 456 with neither, 1076 faults: FAILED
    handoff-arcs-fails: the views as written failed, as they must

Worst optimism by port group and corner, in ps, before (views as written, release 1.0) and after (release 1.0.1), and the largest pessimism after with its derate share:

======  =============  ==================  ==========================  =========================  ===========================
Corner  Port group     Optimism before     Worst arc before            Optimism after             Largest pessimism after
======  =============  ==================  ==========================  =========================  ===========================
SS      vertex         +29.0               ``vertex_ready`` delay      +0.1                       10.6 (share 20.3)
SS      union          +33.3               ``union_data[73]`` delay    +0.1                       0.6 (share 19.0)
SS      register port  +23.0               ``cfg_rst_n`` setup         +0.0                       0.5 (share 4.0)
SS      scan           +43.0               ``scan_out[6]`` delay       +0.2                       0.2 (share 22.1)
SS      reset          +257.7              ``rst_n`` setup             +0.0                       0.0 (share 1.5)
TT      vertex         +20.9               ``vertex_ready`` delay      +0.2                       8.3 (share 15.6)
TT      union          +23.4               ``union_data[9]`` delay     +0.1                       0.8 (share 14.3)
TT      register port  +17.8               ``cfg_rst_n`` setup         +0.0                       0.4 (share 2.9)
TT      scan           +31.3               ``scan_out[7]`` delay       +0.1                       0.1 (share 16.9)
TT      reset          +195.5              ``rst_n`` setup             +0.0                       0.0 (share 1.1)
FF      vertex         +16.2               ``vertex_ready`` delay      +0.0                       6.4 (share 12.4)
FF      union          +17.9               ``union_data[73]`` delay    +0.0                       0.0 (share 16.2)
FF      register port  +14.9               ``cfg_rst_n`` setup         +0.0                       0.2 (share 2.3)
FF      scan           +25.6               ``scan_out[9]`` delay       +0.1                       0.1 (share 13.6)
FF      reset          +159.0              ``rst_n`` setup             +0.0                       0.0 (share 0.9)
======  =============  ==================  ==========================  =========================  ===========================

The largest pessimism left is 10.6 ps on the hold of ``vertex_data[63]`` at SS, an input arc that the writer gives with the derates of both its data and its clock path. No port path passes through a memory. Continuous integration runs the failing case on an excerpt of the slow view as written (``make handoff-arcs-fails-case``).

Mutant survivors
----------------

``make mutant-proofs`` (not part of ``make signoff``; run in the main checkout on the same commit's files, about two minutes) gave::

    head_present: lemma on the unchanged module: unbounded (PDR), equal in 5.5 s
                  induction step: one induction step, without registers, equal in 1.8 s
                  result: equal
    tile_sorted:  miter: unbounded (PDR), differs in 4.6 s
                  first difference at cycle 3: buffer_free is 0 unchanged, 1 mutated
    buffer_load:  miter: unbounded (PDR), differs in 66.0 s
                  first difference at cycle 7: head_active is 0 unchanged, 68719476736 mutated
    residue_reset: miter: unbounded (PDR), differs in 7.7 s
                  first difference at cycle 1: residue_select is 524288 unchanged, 4 mutated
    mutant proofs: all as expected

and ``make mutant-proofs-fails`` refused ``head_present_q`` stuck at 0 claimed equal (the induction step found a state that sets its bad output). The plan (Verification) gives each survivor's proof, or its trace and the reason, by reasoning, that the difference does not reach the block's ports. The sign-off command's draw is unchanged: 26 of 30 and 15 of 20 caught.
