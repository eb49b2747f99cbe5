Torun-PBE flow
==============

The flow takes ``torun_pbe`` from its RTL to a routed and merged GDS on the ASAP7 platform of OpenROAD-flow-scripts. Synthesis runs on its own, and the layout runs through the stock flow's stages with the project's hooks in ``flow/`` and its settings in ``flow/config.mk``, arranged by stage. The installed kit is restricted at build time by ``scripts/kit_setup.py``, and the wire parasitics and the setup margin of each stage are fitted to sign-off's extraction of the block. A later block on ASAP7 can take the kit set-up and the cell lists as they are, and must fit the wire parasitics and measure the margins again on its own layout. The figures in this document come from the layout of commit 937ae9c and its whole sign-off run, unless a table names another.

Kit set-up
----------

``make kit`` runs ``scripts/kit_setup.py`` on the ASAP7 platform under ``$(FLOW_HOME)/platforms/asap7`` and writes the six cell lists and ``build/kit/kit.mk`` into ``build/kit/``. The Makefile and ``flow/config.mk`` include ``kit.mk``, so every step reads the same libraries and lists. The script writes no platform file and changes no rule, so the stock DRC and LVS decks and the platform's extraction rules apply as they are. It is run again whenever the script or the installed platform changes.

The set-up restricts the kit as follows:

- Only the LVT and SLVT flavours are read, since the specification's Vt mix names those two. LVT is the first flavour. It gives the registers, clock buffers, tie, tap and filler cells. From release 2.0 synthesis maps to both flavours, pricing each SLVT cell by its leakage, so that the netlist meets its aim with SLVT on its critical cells, and repair may swap either way. Up to release 1.4 synthesis mapped to LVT alone and SLVT was left to repair. The share of SLVT instances is held to the specification's 35% by ``make check-size``.
- Each flavour and corner (SS, TT, FF) gets exactly one Liberty file for each cell group (AO, INVBUF, OA, SIMPLE, SEQ). The platform ships a later SIMPLE file for RVT at FF beside the 2021 one, and the kit takes the 2021 set, as the platform does.
- The memories are ``fakeram_256x64`` and ``fakeram7_64x256``, with the platform's LEF and Liberty views. Their Liberty views hold a typical corner only, and the set-up lists such macros in ``KIT_TYPICAL_ONLY``.
- The cells of the don't-use list are barred from synthesis and from every repair step.

The set-up stops with an error when a Liberty cell at SS has no layout in the cell LEF, when a memory view is missing, when a don't-use pattern matches no cell, or when a listed cell is not in the platform. A new platform release is therefore caught at ``make kit`` rather than in the layout.

Cell lists
----------

Each list is written to ``build/kit/`` with the reason of each entry, and reaches the flow through the setting named with it.

Don't-use (``dont_use.txt``, ``DONT_USE_CELLS``, and ``set_dont_use`` in the floorplan and repair hooks):

======================  ===================================================================
Pattern                 Reason
======================  ===================================================================
``*x1p*_ASAP7*``        weak fractional drives with poor pin access, kept from the platform
``*xp*_ASAP7*``         weak fractional drives with poor pin access, kept from the platform
``DFFHQx4_ASAP7*``      no scan twin, so every register must map to ``DFFHQN``
``DFFLQ*_ASAP7*``       falling-edge register, and the design clocks on rising edges only
``DHLx*_ASAP7*``        latch, which the design does not use
``DLLx*_ASAP7*``        latch, which the design does not use
``SDF*_ASAP7*``         scan registers are put in by the scan swap after the floorplan
``ICG*_ASAP7*``         clock gates come only from the RTL wrapper and are never inferred
``*DFF*_ASAP7_75t_SL``  registers stay in the first flavour
``SDF*_ASAP7_75t_SL``   registers stay in the first flavour
``ICG*_ASAP7_75t_SL``   clock gates stay in the first flavour
======================  ===================================================================

The scan swap and the RTL's clock gate wrapper place ``SDF*`` and ``ICG*`` cells by name, and the don't-use list only keeps synthesis and repair from choosing them.

Clock tree (``clock_tree.txt``, ``CTS_BUF_LIST``, with the first entry as ``CTS_BUF_CELL``):

======================  ===================================================================
Cell                    Use
======================  ===================================================================
``BUFx12_ASAP7_75t_L``  root and trunk buffer
``BUFx8_ASAP7_75t_L``   branch buffer
``BUFx4_ASAP7_75t_L``   leaf buffer
======================  ===================================================================

Hold fix (``hold_fix.txt``, ``HOLD_BUFFERS``):

=======================  ===================================================================
Cell                     Reason
=======================  ===================================================================
``BUFx2_ASAP7_75t_L``    smallest buffer
``HB1xp67_ASAP7_75t_L``  delay cell
``HB2xp67_ASAP7_75t_L``  delay cell
``HB3xp67_ASAP7_75t_L``  delay cell
``HB4xp67_ASAP7_75t_L``  delay cell
=======================  ===================================================================

The delay cells match the ``*xp*`` don't-use pattern. The repair steps behind the clock tree and in the ECO round free them for hold repair alone and bar them again before any other repair.

Tie (``tie.txt``, ``TIEHI_CELL_AND_PORT`` and ``TIELO_CELL_AND_PORT``):

=======================  ====  ===============
Cell                     Pin   Drives
=======================  ====  ===============
``TIEHIx1_ASAP7_75t_L``  H     constant one
``TIELOx1_ASAP7_75t_L``  L     constant zero
=======================  ====  ===============

Tap (``tap.txt``, ``TAP_CELL_NAME``):

=======================  ===================================================================
Cell                     Use
=======================  ===================================================================
``TAPCELL_ASAP7_75t_L``  well tie and row end cap, placed every 25 um so that every cell lies within the 30 um that sign-off allows along its wells
=======================  ===================================================================

Filler (``filler.txt``, ``FILL_CELLS``):

=========================  ===================================================================
Cell                       Use
=========================  ===================================================================
``DECAPx10_ASAP7_75t_L``   decoupling fill
``DECAPx6_ASAP7_75t_L``    decoupling fill
``DECAPx4_ASAP7_75t_L``    decoupling fill
``DECAPx2_ASAP7_75t_L``    decoupling fill
``DECAPx1_ASAP7_75t_L``    decoupling fill
``FILLER_ASAP7_75t_L``     plain fill
``FILLERxp5_ASAP7_75t_L``  half-site fill for the last gaps
=========================  ===================================================================

Fill is placed after detailed routing and again by the ECO round for the rows that it changed.

Wire parasitics
---------------

Every stage before extraction estimates wires from the per-layer resistance and capacitance in ``flow/rc.tcl``, which ``make rc-fit`` writes. M1 carries no routed signal wire and keeps the platform's resistance. M8 and M9 carry only the supply grid and get a resistance for the grid's own analysis.

=====  ===========  ==========  ===========  =====  ===========  =========
Layer  R, platform  R, net fit  R, path fit  Scale  C, platform  C, fitted
       (ohm/um)     (ohm/um)    (ohm/um)            (fF/um)      (fF/um)
=====  ===========  ==========  ===========  =====  ===========  =========
M1     70.4         70.4, kept  70.4, kept   --     0            0, kept
M2     46.2         31.2        35.5         1.138  0.185        0.140
M3     36.3         31.8        21.2         0.667  0.154        0.147
M4     20.3         18.4        16.2         0.880  0.189        0.160
M5     19.3         19.1        17.9         0.937  0.172        0.158
M6     11.9         11.9        12.8         1.074  0.176        0.156
M7     12.5         12.6        14.1         1.116  0.147        0.159
=====  ===========  ==========  ===========  =====  ===========  =========

``flow/rc.tcl`` holds the path-fitted resistance, which is the net-fitted value times the scale of the path fit (see Correlation), and the net-fitted capacitance.

Placement, before layers are assigned, takes the mean of M2 to M7 weighted by the routed length on each, 20.1 ohm/um (22.1 ohm/um before the path fit) and 0.153 fF/um. Clock nets are estimated on M4 and M5, where the clock tree is mostly routed. The via resistances are those that sign-off sets before extraction (17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and V7, 6.3 ohm for V8).

The fit is derived in the plan (Timing plan) and in the run record *Wire parasitics and setup margins*. In short, capacitance is fitted to the lengths that the global-route estimate itself counts on each layer, and resistance to the drawn lengths of the routed DEF less the via resistance, both by least squares over the signal nets. The values in force were fitted on the layout of candidate 1 of the run record *Correlation closure* and its sign-off run. The net fit run again on the layout of release 1.1 (commit e9dad55) gives every resistance within 0.1% and every capacitance within 2.3% of them.

Refitting on a new block
~~~~~~~~~~~~~~~~~~~~~~~~

The table belongs to this block's wiring, and a new block must fit its own:

1. Build the block to the merged GDS (``make final``) with the net-fitted resistance and the fitted capacitance of this table in ``flow/rc.tcl``, or with the platform's values.
2. Run sign-off's parasitics and timing on that layout into ``build/signoff-rc`` (``signoff run signoff/NAME.toml --only parasitics,slack --out build/signoff-rc``).
3. Run ``make rc-fit``. It estimates the global-route database once for each layer at unit R and C (``flow/rc_lengths.tcl``), fits the values against sign-off's SS parasitics, and writes ``flow/rc.tcl`` and the per-net table ``flow/rc_fit.csv.gz``. The written file names the commit of the layout.
4. Rebuild from the floorplan, since ``flow/rc.tcl`` is an input of every stage, and repeat steps 2 and 3. The fit has settled when no value moves by more than a few percent.
5. Run ``make rc-correlation`` against the sign-off run of the rebuilt layout, and set the stage margins from its stage table (see below).

Both targets take the sign-off run from ``RC_SIGNOFF``. ``make rc-fit-fails`` shows the fit failing on an unrouted DEF and the correlation failing on a cut-off session, and CI runs it.

Correlation
~~~~~~~~~~~

``make rc-correlation`` compares the global-route estimate of the final layout with sign-off's SS parasitics of the same layout, in one session. The wire-delay error is the mean, over the 1,000 worst setup paths by the estimate, of the relative error of each path's summed wire delay, and the check splits it by the fanout of each wire's driving net. The check fails on a missed limit that ``signoff/pending`` does not list with its figure, and ``make signoff`` runs it on the parasitics of its own sign-off run. On the layout of release 1.1 (whole sign-off run, record 11):

============================================  ===============  ==================
Figure                                        Limit            Measured
============================================  ===============  ==================
mean wire-delay error, 1,000 worst paths      5%               7.4%, missed
signed wire-delay error                       --               -2.9%
error about the signed mean                   --               7.0%
summed wire delay, estimated and extracted    --               9,879 and 10,212 ps
global-route WNS against sign-off WNS         20 ps            -4.0 ps (10.5 against 14.5 ps)
============================================  ===============  ==================

The missed 5% is an open item of the release: what is left is scatter from wire to wire (the wires of every fanout class read 16.8% to 18.2% off one by one), which no per-layer constant removes.

Synthesis and every repair stage split signal nets of more than 8 loads (``MAX_FANOUT``; synthesis keeps its buffer trees). The global-route estimate reaches the loads of larger nets through trees longer than the routed ones: at a limit of 16, nets of 9 to 16 loads carried 6.8 of 12.1 points of error, and the limit of 8 took the error to 9.0% for about 8,900 more cells (run record *Correlation closure*).

The layer values come in two steps, both run by ``make rc-fit`` on a routed layout and its sign-off run. It fits each layer's resistance and capacitance to sign-off's extraction net by net, times the global-route estimate with those values in a correlation session, and then scales each layer's resistance by least squares on the relative path wire delay of the 1,000 worst setup paths, the quantity that the target measures, keeping the net-fitted capacitance, which the extraction gives directly (``scripts/rc_path_fit.py``, ``make rc-path-fit`` alone). Run on the layout of candidate 1 of record 10 and its sign-off run, it gives the committed values again. A refit to the 1.3 layout of record 15 read the same wire-delay error on the rebuilt layout but put the placement stage 42.4 ps above sign-off, and was not kept (runs/16). A change of the values calls for a rebuild from synthesis, since every stage's estimate and repair follow them.

Path-fitted resistance of M3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path fit sets M3 at 0.667 of its net-fitted resistance, about 60% of M2's, while the net fit prices the drawn wires of every net within 1.3% of extraction on average. The scale does not describe the metal. It stands in for the layers of the long vertical wires of the worst paths, which the global router puts on M3 and detailed routing draws mostly on M5 and M7, whose resistance per micron is 40% and 60% lower. The estimate prices each wire on its global-route layer (the lengths by layer that its resistance counts, from the unit runs of ``make rc-fit``, follow the global route within 4%), and extraction on the drawn one.

``make rc-layers`` measures this. It writes the global route that the correlation session estimates from as segments (``flow/rc_layers.tcl``), sums each layer's length in it and in the routed DEF over the nets of the correlation table's data arcs, and splits the table's wire-delay error by what detailed routing did with each net's M3 (``scripts/rc_layers.py``). It reads the layout from ``RESULTS`` and ``FINAL`` and the table from ``RC_WORK``, and takes about 20 seconds. ``make rc-layers-fails`` shows it failing on a cut-off session and on a table without net names. On the layout of release 1.1 (commit e9dad55) and the table of its whole sign-off run (record 11, 4,541 nets):

=====  ===============  ========  =====
Layer  Global route um  Drawn um  Ratio
=====  ===============  ========  =====
M2     3,417            3,157     0.924
M3     8,637            6,479     0.750
M4     3,100            3,076     0.992
M5     3,857            5,829     1.511
M6     3,371            3,728     1.106
M7     4,211            4,137     0.982
=====  ===============  ========  =====

The vertical layers M3, M5 and M7 hold 16,705 um together in the global route and 16,445 um drawn, so the wire keeps its length and changes its layer. Nets with 10 um or more of M3 in the global route keep 22% to 47% of it on M3, and nets with less than 5 um keep all of it. Over every net of the block M3 keeps 0.977 of its global-route length, since short vertical wires move the other way, from M7 to M3. The via counts differ as well (8% to 37% more drawn vias on each cut layer), but the estimate's via and pin resistance on these nets is within 2.4% of that of the drawn vias.

The table's arcs are split by what detailed routing did with the M3 length of their net's global route: kept at 80% to 120%, moved away, or added. Nets and shares are those of the table of record 11. The net-fitted column comes from a correlation session on the same layout with the net-fitted resistance.

=================  =====  ===============  ===================  ====================
Net's M3           Nets   Share of wire    Error, net-fitted R  Error, path-fitted R
                          delay
=================  =====  ===============  ===================  ====================
kept               1,155  28.4%            +0.1%                -8.7%
moved              463    28.8%            +10.9%               +0.4%
added              171    8.4%             -10.2%               -14.9%
none in the route  2,752  34.4%            -0.2%                +1.0%
all, mean error    4,541  100%             8.0% (+3.4%)         7.4% (-2.9%)
=================  =====  ===============  ===================  ====================

With the net-fitted values the estimate reads the resistance of the moved nets 19.4% high (290 against 243 kohm summed over the 463 nets) and that of the added nets 7.4% low, while their drawn lengths at the same values give extraction's within 0.5%. In the session with the net-fitted values, each net's vertical resistance was set to what its drawn layers give, on the estimate's own trees (each arc's part from each layer was measured by raising that layer's resistance by 10% in turn). That takes the moved arcs from +10.9% to -1.2% and the mean error from 8.0% to 6.5%, and a path fit on the measured parts asks for M3 at 0.93 in place of 0.78. The one M3 scale therefore brings the moved arcs right and reads the kept ones 8.7% short, which is part of the 7.0% scatter that remains. ``scripts/rc_path_fit.py`` on that session gives M3 0.755, close to the 0.667 of candidate 1, while M2, M4, M5 and M6 fall on the other side of 1 than on candidate 1 (M2 0.953 against 1.138, M4 1.206 against 0.880).

A new block starts from the net-fitted column. It is each metal's resistance as extraction has it, and the net fit gives it again within 0.1% on a second layout. The scales describe where this block's routers put its long vertical wires. Between the two layouts M2, M4, M5 and M6 changed sides of 1, while M3 stayed 25% to 33% under it. A block whose detailed routing keeps its long vertical wires on M3 would read them a third short at 0.667. The new block runs the path fit on its own layout, and ``make rc-layers`` then shows whether its M3 scale has the same cause.

Setup margins
-------------

Each stage's repair aims at a setup margin, which is the SDC's 26 ps of uncertainty plus the stage's setting. Synthesis builds its netlist ``SYNTH_SETUP_MARGIN`` inside the clock, as the aim of its layout estimate, and still reports its slack against the whole period. The margins step down from placement (81 ps from release 2.0, 56 ps before) and synthesis (56 ps) to the uncertainty alone behind the tree. The derivation is in the plan (Timing plan, and Speed grade of release 2.0 for 800 ps).

Setup repair at placement gives back the slack over the placement margin as area and power (``repair_timing -recover_power``), and so does the tree's repair before its setup and hold repair, because the first sizing pass of setup repair builds far past the margin (at release 1.0.1 it took the placement from -0.8 to +86.9 ps to mend three endpoints). On the layout of release 1.1 (stage timing reports of its build, synthesis estimate from the synthesis log, sign-off setup slack +14.5 ps from its whole sign-off run, all through ``make rc-correlation``):

============  ======================  =======  =======  =================  ======================
Stage         Setting                 Margin   WNS      WNS less setting   Against sign-off
============  ======================  =======  =======  =================  ======================
synthesis     ``SYNTH_SETUP_MARGIN``  56 ps    +42.0    +12.0 ps           -2.5 ps
placement     ``PLACE_SETUP_MARGIN``  56 ps    +57.0    +27.0 ps           +12.5 ps
clock tree    ``CTS_SETUP_MARGIN``    26 ps    +11.4    +11.4 ps           -3.1 ps
global route  ``SETUP_SLACK_MARGIN``  26 ps    +10.5    +10.5 ps           -4.0 ps
============  ======================  =======  =======  =================  ======================

The WNS is the stage's own setup slack at SS with the SDC's uncertainty. Every stage lies within 20 ps of sign-off. At release 1.0.1, without the power recovery, placement ended 26.7 ps and the tree 25.5 ps over their margins, and synthesis less its margin read 45.2 ps under sign-off.

A new block measures the stage table with ``make rc-correlation`` on its first layout with fitted wires, and sets each setting to the stage's excess of slack over sign-off, rounded up to 5 ps, with none below zero. It then rebuilds and checks the table again, since a margin changes what the later stages repair.

Settings by stage
-----------------

The settings in ``flow/config.mk`` fall into those that describe this block, which a new block sets afresh, and those that describe the kit and the method, which it keeps.

============  ============================================  ========================  =============================================================================================
Stage         Setting                                       Value here                New block
============  ============================================  ========================  =============================================================================================
all           ``PLATFORM``, ``CORNER``, ``CORNERS``         asap7, WC, slow and fast  keep, SS for setup and FF for hold in every step
all           libraries, LEFs, cell lists                   from ``kit.mk``           keep
all           ``LAYER_PARASITICS_FILE``, ``SET_RC_TCL``     ``flow/rc.tcl``           refit on the new block
all           ``DESIGN_NAME``, netlist, ``SDC_FILE``        ``torun_pbe``             change
synthesis     ``SYNTH_SETUP_MARGIN``                        30 ps                     change, with the placement margin
floorplan     ``FLOORPLAN_UTILIZATION``                     0.62                      change, from the specification
floorplan     ``FLOORPLAN_ASPECT``                          2                         change, from the specification
floorplan     ``CORE_WIDTH``, ``CORE_HEIGHT``               301.536 x 151.200 um      change, the frozen outline of the block
floorplan     ``FLOORPLAN_MARGIN``                          2.16 um                   keep, eight rows of 0.27 um
floorplan     ``EDGE_CHANNEL``, ``ACTIVE_CHANNEL``          8 and 35 um               change, from the block's memory pin counts
floorplan     ``KEEPOUT``                                   30 um                     change, from the chip's request
floorplan     pins, macros, taps, grid hooks                ``flow/*.tcl``            change the pin and macro scripts, keep the taps and the grid unless the power density differs
floorplan     ``MACRO_ROWS_HALO_X``, ``_Y``                 2 um                      keep
floorplan     ``MAX_FANOUT``                                8                         keep, then check the wire-delay error
all           ``MAX_SLEW``, ``CAP_MARGIN``                  288 ps and 10%            keep, then check sign-off's worst slew and load
floorplan     ``PRE_FLOORPLAN_TCL``                         ``flow/dont_use.tcl``     keep
floorplan     ``POST_FLOORPLAN_TCL``                        scan swap                 keep
floorplan     ``POST_PDN_TCL``                              ``flow/spares.tcl``       keep, with the new block's cluster sites (``make spare-sites``)
placement     ``PLACE_DENSITY``                             0.60                      keep, unless global routing overflows
placement     ``PLACE_SETUP_MARGIN``                        55 ps                     change, from the new stage table
placement     ``SCAN_CHAINS``                               16                        change, from the block's scan ports
placement     scan stitch and placement repair hooks        ``flow/*.tcl``            keep
clock tree    ``PRE_CTS_TCL``                               ``clock_prepare.tcl``     change, it places this block's tree root and lane clock gates
clock tree    ``POST_CTS_TCL``                              ``clock_repair.tcl``      keep, it finds the memory gates by query and re-orders the chains
clock tree    ``SKIP_CTS_REPAIR_TIMING``                    1                         keep, the hook repairs after the constraints are read again
clock tree    ``CTS_SETUP_MARGIN``                          0 ps                      change, from the new stage table
clock tree    ``HOLD_SLACK_MARGIN``                         10 ps                     keep; 4 ps cost this block wire-delay error (runs/16)
global route  ``SETUP_SLACK_MARGIN``                        0 ps                      change, from the new stage table
routing       ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``  M2 and M7                 keep, M8 and M9 belong to the grid
routing       ``MIN_CLK_ROUTING_LAYER``                     M4                        keep, the clock estimate assumes M4 and M5
fill          ``FILL_CELLS``                                from ``kit.mk``           keep
============  ============================================  ========================  =============================================================================================

The floorplan's channel widths, macro rows, pin sides and grid pitch are derived in the plan (Size, Floorplan, Power), and a new block derives its own the same way. ``make check-floorplan`` holds the placed layout to those targets and needs the new block's values in its configuration.

Memory clock gates
------------------

A memory is clocked through a clock gate in its RTL wrapper whose enable is a register loaded with the next cycle's access (plan, Power and area recovery). The layout treats the gate as the memory's clock buffer. ``flow/clock_prepare.tcl`` moves each gate whose output reaches a macro beside that macro's clock pin and takes the gate off the clock net, so that the tree builder balances the registers alone. ``flow/clock_repair.tcl`` then hangs each gate on the net that feeds the leaf buffer nearest to it and makes it an ``ICGx4_ASAP7_75t_L``, the size whose delay into the memory's 25 fF clock pin matches a leaf buffer's. With the RTL's ``ICGx1`` the memories were clocked about 150 ps after their registers at SS, and hold repair added about 1,000 cells at memory inputs. The scan stitch leaves a gate's test enable on its tie net, so that the memories stop in shift, and ``make scan-shift`` fails on a memory clock edge in shift. A new block keeps the three steps; they find the gates by their output and need no names.

Scan chains after the tree
--------------------------

The chains are stitched by place after global placement, before any leaf exists, so most links joined registers of different leaves, and the skew between leaves made a quarter of them need a hold cell at FF. ``flow/scan_reorder.tcl`` runs in ``clock_repair.tcl`` before hold repair. It keeps each chain's registers, first and last, and takes the rest leaf by leaf, nearest leaf first and nearest register first within a leaf, with a synchronizer's second stage right behind its first. It follows a link through the buffers and inverter pairs that placement repair adds. On this block links within one leaf rose from 3,196 to 12,110 of 14,230, and with the hold margin of 4 ps the hold cells fell from 6,066 to 2,324 (record 14); with the margin of 10 ps that the final layout keeps, to 2,721 (record 16). A new block keeps the step; the chain lengths and ends, and so the scan ports' record, stay as stitched.

Spare cells
-----------

``flow/spares.tcl`` runs after the power grid (``POST_PDN_TCL``), before any logic is placed. It reads the cluster sites of ``flow/spare_sites.tsv`` and places at each a block of 22 cells and a tie cell four rows high, fixed, with every input on the tie net and every output open, and marks the gates, tie cells and tie nets ``dont_touch``. The spare registers take the core clock and the scan enable and are left free, since a ``dont_touch`` register stops the tree builder; the scan stitch puts them on the chains like other registers. ``scripts/spare_sites.py`` (``make spare-sites``) derives the sites from a released layout: it shares the clusters out by placed cell area of each unit, counts the units where changes are likeliest twice, and places each at the centroid of its unit's cells clear of macros and the keep-out. ``make spare-list`` lists every spare of a final DEF and fails on one that is missing, moved or not tied. A new block writes its own mix and weights from the changes that it expects, runs ``make spare-sites`` on its first layout and keeps the step.

Timing views
------------

The layout tool writes each corner's Liberty view of the block in a session of its own (``flow/views.tcl``). Its output arcs leave out the constraints' derates and part of the output net, and it takes an input that the constraints bound by a max delay ignoring clock latency as a setup check at its register. ``scripts/handoff.py derate`` therefore scales each output's late and early delay tables by the late and early derates that the constraints set alike for cells and nets, shifts them to the flat arrival that the view session writes beside the view at the constraints' output load and zero clock slew, and raises such an input's setup to the figure that its max delay holds. ``make handoff-check`` then holds every port arc to the flat timing of the hand-off netlist, and fails on an optimistic arc. A new block keeps both steps: the derates and the flat figures are read, not set, so they follow its own constraints.

Functional ECO
--------------

A functional change to a signed-off block is made on its routed database, so that placement, pins, outline, grid and clock tree stay and only the cells that the change needs go in. The frozen design's RTL, testbench, constraints and flow stay as they are, so that ``make`` still builds its database byte for byte. Release 1.2 of this block was made so, and its files, in that release's commit 314b2f3 (main has folded the change into ``rtl/`` and no longer holds them), are the procedure for a later change:

=====================================  ==============================================================================================
File                                   Holds
=====================================  ==============================================================================================
``eco/rtl.patch``, ``eco/tb.patch``    the RTL and testbench change as patches for ``patch -p1``, applied to a copy in ``build/eco/src``
``eco/torun_stall_patch.sv``           the patch logic: the new module of the patched RTL, with the decode that it needs over the
                                       release's registers
``eco/stall_connections.tsv``          each port of the patch logic and the signal of the release that it joins
``eco/eco.mk``                         the stage's targets, settings and checks
``flow/change_insert.tcl``             insertion, placement, scan, clock and incremental routing on the routed database
``flow/change_repair.tcl``             one repair round on the flow's extraction, without margins
``scripts/change_patch.py``            the patch netlist turned into the list of cells that the insertion reads
``signoff/torun_pbe_eco.toml``         the change's sign-off: the patched copy, the frozen table and the change's own bounds
=====================================  ==============================================================================================

``make eco-final`` runs the stage from the release's final database in about a minute:

1. ``eco-src`` copies and patches the RTL, testbench and design description. A file is copied only when its content changes, so that a testbench patch leaves the layout alone.
2. ``eco-synth`` synthesizes the whole patched RTL in the release's floorplan, as the release was. Its netlist is the reference of the change's equivalence (``files.synth``), and it gives the new registers their names.
3. ``eco-patch`` synthesizes the patch logic alone, inside the SDC's uncertainty, the synthesis margin and ``ECO_PLACE_MARGIN`` (200 ps), since its cells go into whatever free sites the block has left and this synthesis sees neither the SDC's derate nor a clock tree. At 100 ps the stall counter's carry missed by 2.5 ps after routing.
4. ``eco-insert`` (``flow/change_insert.tcl``) starts an incremental global route, takes the fill out, creates the patch's cells with the registers as the block's scan flop, joins each port to the net of its signal's buffer tree that lies nearest the patch's site, and places the cells in free sites near their pins with the release's cells locked. It stitches the new registers into the ``clk`` chain that passes nearest, clocks them as the plan describes (Functional ECO of release 1.2, Clock), writes the chain lengths and order, takes the wires off every net with a new or changed pin, routes those nets again, fills the rows and writes ``route.guide`` for the correlation.
5. ``eco-repair`` (``flow/change_repair.tcl``) repairs fanout, slew, load, setup and hold on the flow's extraction. It runs without margins: the release met every limit, so only what the change broke is repaired. With the flow's hold margin of 10 ps it buffered 3,075 hold paths of the release, which had 7 ps at the fast corner and pass sign-off.
6. ``eco-final`` runs the flow's finish on the changed database and copies its DEF, netlist, parasitics, GDS and chain files to ``build/eco/final``.

The checks of the changed block are ``make eco-check-route`` (slack on the flow's extraction and the router's violations), ``eco-equiv`` (the netlist against the patched RTL), ``eco-check-floorplan`` (on a DEF that the router writes of the routed database, since the finish stage's DEF leaves out the keep-out's wire obstructions), ``eco-own-checks`` (scan shift, size, clocks, latency, the four-state reset and ``eco-check-group``, which holds the new registers' clock arrival within the spread that the register file's registers have in the release) and ``eco-rc-correlation`` (the correlation on the changed block's own global route and sign-off parasitics). A later change writes its own patches, patch logic and connection table, and names its register group and site in ``eco/eco.mk``. The RC table and the margin schedule are not changed by an ECO.

Speed grade
-----------

A faster grade of a signed-off block keeps its function, pins and outline and closes at a shorter period. Release 2.0 took this block from 869.5 to 800 ps in the steps below (plan, Speed grade of release 2.0), and a later block takes the same steps.

1. The released layout is re-timed at the new period on the parasitics of its sign-off run (``make retime RETIME_ODB=... RETIME_SIGNOFF=...`` with the constraints at the new period). ``scripts/slack_groups.py`` groups each endpoint below 0 by its own register or pin and the units at the two ends of its worst path, and the same session gives the worst path of each input port group with the hold cells on it. The port budgets outside the block are in ns and do not scale, so every port path loses the whole change of period.
2. The fix of each group is chosen at its cause, by cost: Vt first, then sizing and buffering, placement and the channels between the memories, useful skew within the tree's limits, and the RTL last. At SS an ASAP7 SLVT cell is about 15% faster than its LVT twin (``NAND2x1`` 23.7 against 27.9 ps at a 20 ps input slew), so a path short by 7% of its delay needs about half of its cells in SLVT.
3. Synthesis maps in both flavours (``KIT_SYNTH_LIBS`` of ``scripts/kit_setup.py``), pricing each SLVT cell by its leakage, so that the netlist meets its aim with SLVT on its critical cells. Registers, clock gates and clock buffers stay LVT by the don't-use list, and ``make check-size`` holds the SLVT share.
4. Each trial is the whole flow in a scratch checkout with its own ``build`` link, judged by sign-off's ``slack`` and ``electrical`` checks and ``make rc-correlation`` on its own parasitics. The placement setting is the stage's excess of slack over sign-off, rounded up to 5 ps, and synthesis takes the same setting so that the margins step down. The tree's repair gives all slack over its margin back to power, so the placement's excess is what the later stages give back as much as what its ideal clocks miss, and a setting measured on a faster netlist will not settle: the schedule is fixed where every stage reads within 20 ps of sign-off.
5. The testbench runs at the period of ``design.json``, and sign-off's power check takes the workload at the SDC's period, so both move with the clock. A figure of the bench that depends on the period (the directed run's ``SWEEP_CYCLES``) is counted again on the released RTL at the new period, and the gating benches take the same period.
6. Power scales with the clock but leakage does not, and the memory powers that IR drop adds scale with it in the locked limits. The goals are set from those parts before the first layout of the grade.

Metal-only change
-----------------

A change after tape-out is made in metal alone: spare cells that the floorplan placed (``flow/spares.tcl``) are joined to the logic, nets are cut and joined again, and no cell is added, removed, moved or resized, fill included, so that only the masks of the opened layers are made again. Release 1.4 of this block was made so. Its change files are in its commit (7d42071, ``make release-1.4``), and the steps below stay as the procedure for a later change:

=====================================  ==============================================================================================
File                                   Holds
=====================================  ==============================================================================================
``eco/*.patch``                        the change's RTL and testbench patches for ``patch -p1``, applied to a copy in ``build/eco/src``
``eco/*.tsv``                          the connection table: instance, pin and net a row, where a net named ``eco_*`` is new, and a
                                       row ``# pair INSTANCE REGISTER`` for each spare flop that takes over a register of the RTL
``flow/metal_change.mk``               the stage's targets and settings: the table, the opened layers, the routing margin and the MD5
                                       of the released DEF (``ECO_CONNECTIONS``, ``ECO_OPEN_LAYERS``, ``ECO_MARGIN_UM``,
                                       ``ECO_BASE_MD5``)
``flow/metal_connect.tcl``             the table applied to the routed database; every net whose pins change loses its wires
``flow/metal_route.tcl``               the changed nets routed alone, every other wire fixed
``scripts/metal_splice.py``            the routed nets put into the changed DEF, with the opened layers enforced
``flow/metal_load.tcl``                the changed DEF read into the database that the flow's finish takes
``flow/metal_paths.tcl``               the change's paths from the spare sites, one corner a session, before any wire is drawn
``signoff/torun_pbe_eco.toml``         the change's sign-off, written for each change: the patched copy, the frozen table and the
                                       change's own bounds, with the block's limits
``tools/metal_equiv.mk``               the equivalence check of the changed netlist, with each spare flop paired with the register
                                       of the RTL that it takes over
=====================================  ==============================================================================================

``make eco-final`` runs the stage from the release's final database in about two minutes:

1. ``eco-base-check`` holds the release's final DEF, rebuilt by this checkout, to its MD5.
2. ``flow/metal_connect.tcl`` applies the connection table to ``6_final.odb``. The spares and their tie nets are dont_touch, so each is freed for its own edit and locked again. A change that leaves a net with fewer than two pins, or that would take a pin off a supply net, stops the stage. It writes the changed DEF and the list of changed nets.
3. ``flow/metal_route.tcl`` reads that DEF in a session of its own. Every other signal net is made special, and its shapes within ``ECO_MARGIN_UM`` (20 um) of the change's cells become fixed special wires, so that the router can neither move nor route them. The changed nets are then routed globally and in detail between ``ECO_BOTTOM_LAYER`` and ``ECO_TOP_LAYER`` (M2 and M4). A router violation stops the stage. Converting the nets in a session read from the database itself failed, which is why this session reads the DEF.
4. ``scripts/metal_splice.py`` replaces each changed net of the changed DEF with its routed entry, after checking that its pins are the same and that its wires and vias lie on ``ECO_OPEN_LAYERS`` alone.
5. ``flow/metal_load.tcl`` reads the spliced DEF into a database, and the flow's finish extracts it and writes its DEF, netlist, parasitics and GDS to ``build/eco/final``.

A trial of the stage is judged by ``signoff run signoff/torun_pbe_eco.toml --only frozen`` before anything else: it gives the cells added, removed, moved and resized and the nets rerouted against the start, and fails on any change to a held layer, a base layer or the clock tree. ``make eco-spare-list`` lists the used spares as used and fails on a spare that is not on the net of the table. A later change writes its own patches and connection table, picks its cluster from ``flow/spare_sites.tsv``, and opens the fewest layers that the old wires of its changed nets and the new routes need: a net that is rerouted loses its wires on every layer that it used.

A spare flop that takes over a register of the RTL keeps its spare name, so the equivalence check pairs it with no register and has to search the whole block for the relation. It must therefore be paired with that register by name in the equivalence job. The connection table gives each such pair as a comment row ``# pair INSTANCE REGISTER``, and ``METAL_EQUIV_PAIRS`` takes ``INSTANCE=REGISTER`` words for a table that has none. ``make metal-equiv``, which the change's make file includes from ``tools/metal_equiv.mk``, writes the pairs into the patched RTL's synthesis stages, which guide the check, and then checks the changed netlist against the patched RTL with them. It stops on a spare flop of the table that has no pair and on a register that the synthesis did not keep. A pair only guides the search and is not taken on trust, so a wrong pair costs the proof rather than passing a fault. Release 1.4 pairs ``spare_c15_flop0`` with ``u_registers.output_stall_q``. With that pair the changed netlist was proved equal to the patched RTL in 15 seconds, where three runs without it had ended without an answer (run records *Metal-only change of release 1.4* and *Release 1.4 equivalence*).
