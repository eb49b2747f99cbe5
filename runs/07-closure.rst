Synthesis estimate, wire-delay error and electrical margin
==========================================================

The layout of commit 9c994b5 signed off with the synthesis estimate 94 ps below sign-off, a wire-delay error of 8.7% against the 5% of the specification, and one slew 0.9 ps under its limit. These runs recalibrated the synthesis estimate, wrote a synthesis margin into the schedule, tried three changes against the wire-delay error, and gave repair a slew and capacitance margin. Each candidate was built from synthesis at four threads and judged with ``signoff run --only parasitics,slack,electrical`` in its own folder and ``make rc-correlation`` against that run's parasitics. None of the candidates is committed as it stood, except where the table names a commit.

Synthesis estimate
------------------

The estimate's latest path ran from the core reset synchronizer to ``union_valid``::

    Path from u_rst_sync_core/stage2_q$_DFF_P_/QN to union_valid: starts at 69.560, arrives at 198.306,
    is needed at 162.291, slack -36.016

Sign-off reads that path at +173.6 ps. Before the tree is built, the constraints give the port delays against the clock at its source, and synthesis then counts the whole depth of its estimated tree (169 ps) against every output. Sign-off counts the port delays from the registers' mean clock arrival, where the depth cancels. Synthesis now counts no tree depth (``latency`` of 0 in the layout estimate). It also takes the wires' resistance and capacitance from the fitted per-layer values, and it reads the floorplan of the layout, which the flow's own hooks make from a first netlist (die, pins, memories and keep-out). With these the estimate read +5 to +15 ps on its own netlists.

A further gap remains by construction. Synthesis spends every picosecond over its aim on area, so its estimate reads the slack left at its own target. Placement repair then builds the slack back up to the placement margin. On one netlist the estimate read +5.0 ps, global placement before any repair +29.6 ps, and placement after repair +92.7 ps. A synthesis margin of 30 ps (``SYNTH_SETUP_MARGIN``, applied as the estimate's aim, so that the reported slack still counts against the whole period) lets the margins step down from synthesis and placement to the uncertainty alone behind the tree, but the synthesis figure less its margin stays near the few picoseconds that synthesis leaves.

Wire-delay error
----------------

On the 1,000 worst paths of the layout with the synthesis margin, nets of 9 to 16 loads carry half of the absolute error (1,119 of 2,344 ps, summed over the arcs), and the estimate reads them long (+576 ps signed). Three changes aimed at those nets:

- The floorplan in synthesis, so that buffer trees part their readers by place.
- Register copies at synthesis for every register with more than 16 readers, placed by the floorplan. Synthesis copies a register without a reset only when the policy lets power-up values differ, which added 2,330 registers and 5,900 cells. Sign-off's equivalence and the testbench were not run on that netlist.
- A wire-length limit of 60 um for repair after placement.

None brought the error under 9%. A refit of the per-layer values on the layout with the synthesis margin moved no value by more than 7% (M2 capacitance), so the layer values are not the cause.

Electrical margin
-----------------

The slew limit of the cells is 320 ps, and repair worked to that limit on the router's extraction. The flow now sets a limit of 288 ps (``MAX_SLEW``, ``set_max_transition`` in the flow's own session, from the floorplan hook and again in the ECO round) and keeps 10% of each capacitance limit in hand (``CAP_MARGIN``). The sign-off constraints are unchanged. On the first layout with the limits, sign-off's worst slew was 225.1 ps at ``rebuffer3042/A`` and the worst load 11.4 fF against 23.0 fF at ``hold10862/Y``, against 319.1 ps before.

Runs
----

All figures are setup WNS at SS in ps, and each stage's figure is its WNS less its margin against sign-off's WNS of the same layout.

=================================  ========  =======  =========  =======  ===========  ========  =========  ============  ========
Change                             Sign-off  Sign-off Wire-delay  GRT     Synthesis    Placement Clock tree Global route  Overflow
                                   setup     hold     error      WNS                                                     (first)
=================================  ========  =======  =========  =======  ===========  ========  =========  ============  ========
none (9c994b5)                     +58.0     +7.6     8.7%       +45.1    -94.0        +17.7     -6.4       -12.8         15
estimate with the old floorplan    +61.4     +9.0     8.6%       +47.5    -56.4        +1.3      +2.3       -13.8         --
the same, 43.5 ps aim              +34.9     +8.8     12.1%      +28.7    -33.4        +14.2     -28.7      -6.3          --
two-pass synthesis (39d4900)       +41.2     +9.5     9.8%       +31.4    -26.2        +17.7     +6.5       -9.8          22
register copies                    +53.7     +6.9     9.3%       +45.0    -49.7        +0.1      +2.3       -8.7          --
wire-length limit 60 um            +51.4     +8.6     10.2%      +52.6    -36.4        +3.5      -33.0      +1.1          29
slew and load limits (f1dc732)     +64.7     +5.6     9.8%       +37.3    -49.7        +6.1      -4.5       -27.4         24
synthesis margin 30 ps (937ae9c)   +49.2     +9.2     12.1%      +37.0    -45.2        +3.4      +2.3       -12.2         55
=================================  ========  =======  =========  =======  ===========  ========  =========  ============  ========

Small changes of the netlist move sign-off's setup slack by up to 24 ps and the wire-delay error by 3 points, with the worst paths on the memory address and write-data nets of the edge sort and on the active-list read gates. The clock tree stage read low twice, each time on such a memory path, which repair at global route then mended. The layout with the synthesis margin was kept: it is the only one with every layout stage within 20 ps of sign-off and a schedule that steps down, for 15.5 ps less sign-off slack than the layout with the limits alone. Its overflow at the first global route is the highest of the set.

Whole run
---------

``make signoff`` from a clean checkout of commit 937ae9c rebuilt the layout, which equals the candidate above figure for figure, and gave::

    PASS  slack        36 of 36 items passed, 293 s
    PASS  electrical   13 of 13 items passed, 279 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=65609 die_area_um2=47567 ... power_mw=177.56 period_ns=0.8695
             setup_slack_ns=0.049231 hold_slack_ns=0.009216 ... die_aspect=1.9667
    SIGNOFF PASS torun_pbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks, the four-state reset check, the correlation check (its two misses listed with their figures), the hand-off set with its re-timing (largest difference 0.21 ps) and the equivalence of the routed netlist (proved) passed after it.

=======  ======  ============  ============  ============  ============
Mode     Corner  Setup WNS     Setup TNS     Hold WNS      Hold TNS
=======  ======  ============  ============  ============  ============
func     SS      +49.2 ps      0             +22.8 ps      0
func     FF      +244.3 ps     0             +9.2 ps       0
shift    SS      +5,564.5 ps   0             +22.8 ps      0
shift    FF      +5,755.0 ps   0             +9.2 ps       0
=======  ======  ============  ============  ============  ============

The worst slews at SS are 224.0 ps (``u_edge_table._3204_/A2``) and 223.0 ps twice (``u_edge_table._3436_/A2``, ``u_edge_table._3512_/A2``), 30% under the 320 ps limit. The worst loads are 12.64 fF (``hold11292/Y``, FF), 12.61 fF (``hold11139/Y``, FF) and 12.17 fF (``hold11298/Y``, FF), against 23.04 fF. Both come from the hand-off re-timing session on sign-off's parasitics, and sign-off's own worst figures are the same. No own check holds the 5% margin itself: sign-off's electrical check holds the limit, and these figures were read from the reports.

The layout has 78,418 placed cells, 63.1% utilization placed and 64.1% routed in the frozen core, and 1.1% SLVT cells routed (2.8% placed). The clock skew of ``clk`` at sign-off is 26.3 ps, and the port registers lie within 10.9 ps of the mean arrival at SS.

Left open: the wire-delay error, the synthesis figure and the overflow stand in ``signoff/pending`` with their figures. Not run on the candidates: the rest of the sign-off command, equivalence and the project's own checks, which the whole run of the kept layout covers.
