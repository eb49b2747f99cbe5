Wire parasitics and setup margins
=================================

The flow estimated wires with the ASAP7 platform's per-layer R and C, which were fitted on other designs, and timed every stage with the SDC's 26 ps of uncertainty, plus 24 ps of repair margin behind the tree. On the layout of commit ce65d3b (``make final`` on four threads, the same DEF as the sign-off run ``build/signoff-full`` of that commit), the global-route estimate read 19.8 ps of setup slack below sign-off, and the wire delays of the 1,000 worst setup paths came out 18.2% above extraction on the mean.

A path-by-path comparison showed two causes. The global-route estimate counts the wire of nets under 2 um about 21% longer than drawn, and with the platform's values it gave nets under 10 um 20 to 27% more capacitance than extraction. The clock tree's nets came out about 20% heavier, so launch and capture clocks arrived 34 and 27 ps late on the worst path. The capacitance is therefore fitted to the lengths that the estimate itself counts on each layer, which the router gives by estimating once for each layer with that layer at unit R and C (``flow/rc_lengths.tcl``). Resistance is fitted to the drawn lengths of the routed DEF, less sign-off's via resistance, and lands within 1.3% of the nets' extracted wire resistance on the mean. Both are least-squares fits over the 78,367 signal nets in ``flow/rc_fit.csv.gz``, and ``make rc-fit`` writes them into ``flow/rc.tcl``.

==========  ========================  ========================  =====================  =====================
Layer       R start (ohm/um)          R fitted (ohm/um)         C start (fF/um)        C fitted (fF/um)
==========  ========================  ========================  =====================  =====================
M1          70.4                      70.4 (no wire)            0                      0 (no wire)
M2          46.2                      31.5                      0.185                  0.129
M3          36.3                      31.8                      0.154                  0.145
M4          20.3                      18.4                      0.189                  0.157
M5          19.3                      19.1                      0.172                  0.159
M6          11.9                      12.0                      0.176                  0.154
M7          12.5                      12.6                      0.147                  0.155
placement   32.3                      21.9                      0.173                  0.150
==========  ========================  ========================  =====================  =====================

The fit comes from the layout of ce65d3b. Fitted again on the layout of commit 4acc4fc, every value moved by less than 1.5%, and the committed values were kept.

The setup margins were then set from the stages' slack against sign-off on the layout with the fitted wires (commit 1c475e1). Placement read 28.7 ps high, because it times ideal clocks, so its repair now keeps 30 ps over the uncertainty (``PLACE_SETUP_MARGIN``). The clock tree stage read 1.5 ps and global route 9.9 ps below sign-off, so both take the uncertainty alone, and ``CTS_SETUP_MARGIN`` went from 24 to 0. The layout built with that schedule gained 31 ps of sign-off setup slack, with 743 cells fewer. An earlier trial of a smaller margin behind the tree alone had lost 19 ps at detailed route (four-lane record). Here it came together with the placement margin, and the two were not tried apart. Synthesis keeps the SDC's uncertainty, since its own estimate of the layout already reads 90 to 121 ps below sign-off.

Correlation
-----------

Each row compares the global-route estimate of one layout with sign-off's SS parasitics of the same layout, in one router session (``make rc-correlation``). The wire-delay error is the mean, over the 1,000 worst setup paths by the estimate, of the relative error of each path's summed wire delay.

=======  ===================  ==========================  ===================  ===========  ==========
Layout   Wires estimated by   Sign-off run                Wire-delay error     GRT WNS      Sign-off
                                                          (signed)                          WNS
=======  ===================  ==========================  ===================  ===========  ==========
ce65d3b  platform             ``build/signoff-full``      18.2% (+17.1%)       31.6 ps      51.4 ps
ce65d3b  fitted               ``build/signoff-full``      10.8% (+6.1%)        46.5 ps      51.4 ps
1c475e1  fitted               ``build/signoff-rc-fit``    17.6% (+14.3%)       44.0 ps      53.9 ps
4acc4fc  platform             ``build/signoff-rc``        35.7% (+35.6%)       63.6 ps      84.8 ps
4acc4fc  fitted               ``build/signoff-rc``        18.4% (+16.9%)       82.7 ps      84.8 ps
=======  ===================  ==========================  ===================  ===========  ==========

The second and fourth rows re-estimate a layout with the other set of values and were not built that way. On either layout the fit halves the wire-delay error, and the global-route WNS of the final layout lies 2.1 ps under sign-off's, inside the 20 ps aimed for. The wire-delay error stays above the 5% aimed for. On the final layout the arcs with over 5 ps of extracted delay hold 47% of the wire delay and are estimated 32% high. On the layout of 1c475e1 the nets of such arcs had estimated R and C at a median of 1.01 and 1.06 times the extracted, while their delay came out at a median of 1.11 and up to 2.4 times. Per-layer values cannot correct this excess, whose cause is given under estimate settings below::

    paths 1000, wire delay 14790 ps estimated, 12114 ps extracted
    mean wire-delay error 18.4% (signed +16.9%), limit 5%: missed
    same layout: global-route estimate 82.7 ps, sign-off parasitics 84.7 ps

Estimate settings
-----------------

The router can also estimate from the extraction rules that sign-off uses (the platform's ``rcx_patterns.rules``), follow an older version of the extraction engine, route each net through gcell centers in place of taut routes, or fall back to OpenROAD's own estimate. Each setting was tried on the global-route database of 4acc4fc in a copy of the correlation session, with the fitted per-layer values in force. ``tools/README.rst`` lists the commands behind each row. Every estimate picks its own 1,000 worst paths, so the extracted wire delay behind each row differs too.

=======  ==========================  ================================  ===================  ===========  ==============
Layout   Sign-off run                Estimate                          Wire-delay error     GRT WNS      GRT WNS less
                                                                       (signed)                          sign-off WNS
=======  ==========================  ================================  ===================  ===========  ==============
4acc4fc  ``build/signoff-rc``        fitted values, taut routes        18.4% (+16.9%)       82.7 ps      -2.1 ps
4acc4fc  ``build/signoff-rc``        extraction rules                  21.8% (+20.8%)       75.3 ps      -9.5 ps
4acc4fc  ``build/signoff-rc``        extraction rules, older engine    21.4% (+20.3%)       76.4 ps      -8.4 ps
4acc4fc  ``build/signoff-rc``        gcell centers                     21.7% (+20.9%)       65.5 ps      -19.3 ps
4acc4fc  ``build/signoff-rc``        OpenROAD's estimate               21.7% (+20.9%)       65.5 ps      -19.3 ps
=======  ==========================  ================================  ===================  ===========  ==============

Sign-off's WNS is 84.8 ps. Rules read before the per-layer values gave exactly the first row, because the per-layer values take the estimate back from them. Rules together with gcell centers or OpenROAD's estimate gave the figures of gcell centers alone. No setting brings the error within 5%, so the flow keeps its estimate as it was.

The cause lies in the shape of the estimated trees. On the 440 data arcs with over 5 ps of extracted delay, the estimated nets carry a median of 0.97 times the extracted wire resistance and 1.04 times the capacitance. The resistance from the driver to the arc's own load, however, is 1.50 times the extracted at the median and up to 2.67 times, and the wire's Elmore delay 1.91 times. The worst arcs lie on select nets of the edge table and the edge sorter, each driven by one repair buffer into 31 to 64 loads. On ``net3987`` the estimated tree reaches the load below through 38 segments, where the routed one takes 17.

=========  ==========================================  ==============  ========  ========  =========  ========
Net        Load                                        Parasitics      Net R     Net C     R to load  Delay
                                                                       (ohm)     (fF)      (ohm)      (ps)
=========  ==========================================  ==============  ========  ========  =========  ========
net3987    ``u_edge_table.g_bank[10].u_ram._114_/A2``  fitted values   4,146     8.99      1,273      20.2
net3987                                                rules           4,098     10.43     1,247      20.6
net3987                                                gcell centers   4,912     8.63      1,312      20.7
net3987                                                extracted       4,469     12.72     477        9.3
net3903    ``u_edge_sort._11761_/A2``                  fitted values   2,790     8.22      1,553      18.4
net3903                                                rules           2,738     9.73      1,507      19.1
net3903                                                gcell centers   3,283     7.94      1,528      18.0
net3903                                                extracted       3,020     8.73      679        8.5
=========  ==========================================  ==============  ========  ========  =========  ========

The rules raise the estimated capacitance, by 6% at the median of the 440 arcs and by 16 to 18% on these nets, on an estimate that is already high. Gcell centers add resistance off the path to the load. Neither brings the load closer to its driver, and per-layer values cannot either. These figures come from each estimate's SPEF and sign-off's SS parasitics, net by net. The other stages' estimates were not tried with these settings.

Stages
------

The WNS is the stage's setup slack at the slow corner with the SDC's uncertainty, from the stage timing reports and the synthesis estimate. The margin is the uncertainty plus the stage's setting.

=============  ====================================  ====================================
Stage          ce65d3b, platform wires:              4acc4fc, fitted wires and schedule:
               WNS, margin, WNS less margin,         WNS, margin, WNS less margin,
               against sign-off                      against sign-off
=============  ====================================  ====================================
synthesis      -36.0, 26, -36.0, -87.4 ps            -36.0, 26, -36.0, -120.8 ps
placement      +58.1, 26, +58.1, +6.7 ps             +102.4, 56, +72.4, -12.4 ps
clock tree     +39.0, 50, +15.0, -36.4 ps            +59.6, 26, +59.6, -25.2 ps
global route   +31.6, 26, +31.6, -19.8 ps            +82.7, 26, +82.7, -2.1 ps
sign-off       +51.4 ps (``build/signoff-full``)     +84.8 ps (``build/signoff-rc``)
=============  ====================================  ====================================

Placement and global route now lie within 20 ps of sign-off. Synthesis and the clock tree stage read lower than sign-off by more than 20 ps, which a margin of at least the uncertainty cannot correct. Repair at global route gained 23 ps after the clock tree stage on the final layout.

Resistance scaled for delay
---------------------------

Because the bias of the estimate is one-sided (+16.9%), the fitted M2 to M7 resistance was also tried at a fixed fraction of the fit, re-estimated on the layout of 4acc4fc against ``build/signoff-rc``. At 0.75 of the fit the signed error is -0.1%, and the mean error falls to 10.2% with the global-route WNS at 83.2 ps. Separate factors for each layer (0.6 to 1.05) and for the capacitance (0.85 to 1.15), in a coordinate search of the same sessions, left the mean error between 9.7% and 11.9%, so the rest is scatter from path to path, which no layer value removes. A trial layout of commit 70809e3 built with 0.75 of the fitted resistance (``make final`` on four threads, not committed) read +33.3 ps of setup slack at detailed routing with the router's extraction, against +78.1 ps, because repair saw less wire delay on the paths that sign-off times as slow. The scale was therefore not kept, and the flow estimates with the fitted values.

Fanout limit
------------

The worst estimated arcs lay on nets of 31 to 64 loads, mostly select and address nets of the edge table and the edge sort behind one repair buffer. Their estimated trees reach a load through about twice the segments of the routed one. Repair was therefore given a fanout limit (``MAX_FANOUT``, ``set_max_fanout`` in the floorplan hook, carried in every stage's constraints), which splits such nets into smaller trees that the estimate follows more closely. Each layout was rebuilt from the floorplan with the fitted wires and the margin schedule, and compared with a sign-off run of its own (``--only parasitics,slack``, in a worktree's ``build/signoff-rc``).

===============  ============  ===================  =========  ===========  ============  ============  ============  =============
Fanout limit     Placed cells  Wire-delay error     GRT WNS    Sign-off     Placement     Clock tree    Global route  Commit
                               (signed)                        setup        vs sign-off   vs sign-off   vs sign-off
===============  ============  ===================  =========  ===========  ============  ============  ============  =============
none             72,909        18.4% (+16.9%)       82.7 ps    +84.8 ps     -12.4 ps      -25.2 ps      -2.1 ps       4acc4fc
16               77,607        8.7% (+2.4%)         45.1 ps    +58.0 ps     +17.7 ps      -6.4 ps       -12.8 ps      b627a10
8                85,194        7.8% (+2.7%)         49.8 ps    +57.2 ps     -1.5 ps       -45.3 ps      -7.4 ps       trial, not committed
===============  ============  ===================  =========  ===========  ============  ============  ============  =============

A limit of 16 halves the wire-delay error and brings every layout stage within 20 ps of sign-off, for 27 ps of sign-off setup slack and 4,700 more cells. A limit of 8 gains little more on the estimate, adds another 7,600 cells and leaves the clock tree stage 45 ps low, so 16 was kept. The remaining error is scatter from path to path, with a small bias, and stays above the 5% aimed for.

Layouts
-------

=======  ======  ==========  =============  ==========  ===========  ==========  =====
Commit   Cells   Area (um2)  Routed setup   Routed      Sign-off     Sign-off    DRC
                             (router RC)    hold        setup        hold
=======  ======  ==========  =============  ==========  ===========  ==========  =====
ce65d3b  74,314  29,087      +42.1 ps       +5.3 ps     +51.4 ps     +6.6 ps     0
1c475e1  73,652  29,043      +47.1 ps       +7.9 ps     +53.9 ps     +8.1 ps     0
4acc4fc  72,909  28,985      +78.1 ps       +8.3 ps     +84.8 ps     +7.9 ps     0
=======  ======  ==========  =============  ==========  ===========  ==========  =====

Both new layouts passed ``make check-route``. Global routing of 4acc4fc left 11 gcell edges one track over the derated capacity (9 before). The sign-off runs of the new layouts (``--only parasitics,slack,electrical``) gave::

    PASS  electrical   13 of 13 items passed, 365 s
    PASS  parasitics   3 of 3 items passed, 368 s
    PASS  slack        36 of 36 items passed, 369 s
    figures: period_ns=0.8695 setup_slack_ns=0.084815 hold_slack_ns=0.007895

Not checked here: the rest of the sign-off command (clocks, placement, routing, antennas, power, IR drop, DRC, LVS), equivalence of the new netlists and the project's own checks, which the next whole run covers. The global-route overflow of 1c475e1 was not kept. Missed: the mean wire-delay error of 5%, and the 20 ps bound at synthesis and at the clock tree stage.
