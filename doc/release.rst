Torun-PBE release 2.2
=====================

Release 2.2 mends the union output's read check for a build with eight lanes. Each chunk in flight is counted at a bound on the records that it can emit, kept from the pass that wrote it, in place of its edge count (plan, Sweep pipeline), so an eight-lane build again moves the edges that its lane count sets while every segment record keeps the read-to-emit bound. The block as built has four lanes, and at four lanes the RTL synthesizes to release 2.1's netlist byte for byte and the flow rebuilds its layout byte for byte (final DEF MD5 ``03b1ea70``). The chip sees no change: ports, timing, views, layout and every figure of the block are those of release 2.1. Its whole run (record 21, commit 60109d0) ended in ``SIGNOFF PASS torun_pbe: 29 passed``, with every figure equal to release 2.1's. The release run on a clean clone of commit 2013842 (``make signoff SIGNOFF_ARGS=--release``, record 21) rebuilt the same layout and ended in ``SIGNOFF PASS torun_pbe: 30 passed``, so release 2.2 is signed off. After it the project's own checks, the four-state reset, the memory gate checks, the correlation check, the re-timing, equivalence and the hand-off check passed.

Changes from 2.1
----------------

- A new unit, ``torun_emit_bound``, is built only with ``LANES`` = 8. With four lanes nothing of it is synthesized, and the read check is unchanged.
- The eight-lane build moves 6.64 edges a cycle on the ``lane_rate`` tile (2.51 in release 2.1, 3.63 with four lanes) and 7.34 on the sustained workload (91.8% of its lanes, 32.7% in release 2.1). Its first synthesis meets 800 ps by the estimate with 47 ps to spare, at 123,757 cells (``make synth-lanes8``). It is not laid out.
- ``make bench-lanes8`` runs the testbench on the RTL with ``LANES`` = 8, and ``make check-lane-rate`` holds the ``lane_rate`` tile to 6.5 edges a cycle through eight lanes. ``make sim-bench-lanes8`` runs the same in the team's simulator. ``make ci`` runs all three, and ``make check-lane-rate-fails``.
- The hand-off set names release 2.2. Its netlist, constraints and views are those of release 2.1.

Building release 2.2
--------------------

As release 2.1 (section Building release 2.1). ``make ci`` also runs every testbench run at eight lanes in both simulators and the lane-rate check with its failing case.

Open items and limitations of 2.2
---------------------------------

Those of release 2.1 stand. The eight-lane build is tested in simulation alone: its RTL runs every testbench run and the unit testbench, and its timing rests on synthesis's estimate. It has no layout, gate-level run, coverage or mutant draw of its own. The emission bound adds 1,464 registers to the eight-lane synthesis.

Release 2.1
===========

Release 2.1 holds every segment record to the read-to-emit bound of the specification: a record whose chunk is read at cycle c reaches ``union_data`` by cycle c + 8 while ``union_ready`` is high (interface, Read latency bound). Release 2.0 held only the first two records of a chunk, and with ``union_ready`` high its stream runs gave up to 11 cycles. The clock, the outline, the pins and pin order, the register map and every other target are those of release 2.0. It is a new layout of the same block for the same place in the chip. Its whole run (record 20, commit 87ed985) ended in ``SIGNOFF PASS torun_pbe: 29 passed``. The release run on a clean clone of commit bb31a94 (``make signoff SIGNOFF_ARGS=--release``, record 20) rebuilt the same layout byte for byte (final DEF MD5 ``03b1ea70``) and ended in ``SIGNOFF PASS torun_pbe: 30 passed``, so release 2.1 is signed off. After it the project's own checks, the four-state reset, the memory gate checks, the correlation check, the re-timing, equivalence and the hand-off check passed.

Changes from 2.0
----------------

- The sweep no longer stalls after a read. The union output takes two records a cycle from the lanes, the oldest first, through a queue of 12, and the sweep control reads a chunk only when the union output's read check allows it (plan, Sweep pipeline). A record can now be in ``union_data`` 5 cycles after its read.
- The order of the records is as before, and their cycles at the port differ from 2.0's. ``SWEEP_CYCLES`` of a tile can differ from 2.0's by a few cycles, since reads now wait on the read check where the sweep stalled before.
- The union output holds 3,063 cells more in synthesis. The layout places 87,316 cells, and the plan's planned size is 88,000 (plan, Size).
- The bench's ``random2`` run gives way to ``read_latency``, the case of four rectangles whose closing edges fill both chunks of one pass, followed by ``random2``'s tiles, with ``union_ready`` held high. The bench holds twelve runs at most.
- Sign-off's mutant draw follows the new RTL and meets both bars (26 of 30, 15 of 20), so the release carries no pending row of sign-off's own checks.
- The memory-gating lockstep compares the RTL with the same RTL whose memory clock gates are held open (``make gating-lockstep``).
- The chains, the placement and every wire are new; test patterns must be generated again.

======================================  ======================  ======================
Figure                                  2.0                     2.1
======================================  ======================  ======================
worst read-to-emit latency, bounded     11 cycles               8 cycles
records, with ``union_ready`` high
setup WNS, func SS / FF                 +13.3 / +187.9 ps       +15.5 / +186.4 ps
hold WNS, func SS / FF                  +11.9 / +4.5 ps         +26.2 / +9.4 ps
setup WNS, shift SS                     +5,620.7 ps             +5,623.6 ps
gating setup / hold of the memory       +386.9 / +115.8 ps      +494.2 / +108.5 ps (SS),
gates, func                             (SS), +586.0 / +54.7    +620.6 / +53.9 ps (FF)
                                        ps (FF)
workload power / leakage                135.0 / 2.7 mW          135.5 / 2.8 mW
workload rate                           3.84 edges a cycle      3.84 edges a cycle
placed cells (sign-off)                 83,854                  87,316
SLVT cells, routed / share              5,887 / 7.0%            12,797 / 14.7%
hold cells                              2,435                   2,543
utilization, routed                     64.7%                   65.5%
static IR drop (worst rail)             1.35%                   1.55%
overflow, first global route            59 edges                29 edges
wire-delay error, mean                  7.5%                    8.3%
router DRC violations                   0                       0
mutants caught                          25 of 30, 14 of 20      26 of 30, 15 of 20
line / branch coverage                  99.6% / 99.4%           99.5% / 99.4%
======================================  ======================  ======================

Figures of 2.1 come from its whole run (record 20, commit 87ed985); the gating slacks from ``make gate-checks`` on that run's parasitics. The memory power and the drop are estimates on the typical-only views.

Building release 2.1
--------------------

From a clean checkout of its commit, ``make signoff`` builds the layout (about 6 minutes on 8 threads) and builds release 1.3's final DEF from commit 50dd635 for the frozen check if it is missing (``make release-1.3``, about 5 minutes). It then runs, in this order:

- the whole sign-off command on the layout
- the project's own checks, each with its failing case (scan shift through every chain with no memory clock edge, spare cells and their sites, size and SLVT share, clock skew at the port registers, latency)
- the four-state reset check and the memory gate checks
- the correlation of each stage's estimate with the run's parasitics (``make rc-correlation``) and the re-timing by group (``make retime``)
- the equivalence check of the routed netlist with the RTL
- the hand-off set and its re-timing (``make handoff handoff-check``)

``make ci``, the test command, checks the model, the committed vectors, the lock, the design description, every testbench run, coverage and the mutants through ``signoff``. It runs the memory clock gating checks, each with its failing case: every access clocked, no memory clock in shift or in reset, and a lockstep comparison of every output with the same RTL whose memory clock gates are held open. It then synthesizes, places and routes the full design, and holds the placed layout to the floorplan and scan targets. It runs ``signoff run --early`` and the placed sign-off checks, and fails on negative slack or a router violation that ``signoff/pending`` does not list. It proves the routed netlist equal to the RTL, proves that the stall counter wraps at 2^32, and shows the RC fit, the correlation check, the re-timing and the cell count failing on bad inputs. Last come the four-state reset check and the project's own checks above.

``make bench`` runs the testbench alone, and ``make check-latency`` holds its stream and workload runs to the read-to-emit bound. ``make rc-fit`` and ``make rc-correlation`` run the wire calibration against a sign-off run's parasitics. ``make spare-list`` lists the spare cells of the final DEF, ``make cell-kinds`` counts the placed cells by kind against release 1.3, and ``make clock-insertion`` gives the clock insertion table of the integration notes. ``make mutant-proofs`` compares three survivors of the mutant draw with the unchanged modules (plan, Verification). The metal-only change of release 1.4 stays as a reusable step in ``flow/metal_change.mk`` (flow, Metal-only change).

Open items and limitations of 2.1
---------------------------------

Two rows stand in ``signoff/pending``, both of the project's own checks: ``wire_delay_error`` (8.3% against 5%) and ``global_route_overflow`` (29 edges after the first global route, 59 at 2.0, with detailed routing ending clean). Their causes are those given for release 1.3, and the overflow read 88 and 125 edges on two other layouts of the same union output, so it moves with the placement. The SLVT share rose from 7.0% to 14.7% of the routed cells, within the 35% limit, for a cause not traced (record 20). The read check costs throughput only where the records come faster than the port's two a cycle, or where a record waits while full chunks are in flight. The sustained workload keeps 96%, and no rate is measured on denser cases. The known limitations of 2.0, 1.3 and 1.0 below stand, apart from the read latency bound and the mutant bar.

Release 2.0
===========

Release 2.0 is the block's 1.25 GHz speed grade: ``clk`` at 800 ps at SS, 0.63 V, 100 C, in place of 869.5 ps, with the function of release 1.4, the outline, pins and pin order of release 1.3, and every other target of the specification as before (plan, Speed grade of release 2.0). It is a new layout of the same block for the same place in the chip. Its whole run (record 19, commit 55acd54) ended in ``SIGNOFF OPEN torun_pbe (not signed off): 28 passed; open: mutants``, with the five survivors of release 1.3 as the only miss. The release run on a clean clone of commit d1b171e (``make signoff SIGNOFF_ARGS=--release``, record 19) rebuilt the same layout and ended in ``SIGNOFF FAIL torun_pbe (not signed off): 29 passed; failed: mutants``, failing on the listed mutant row alone, so release 2.0 is released and not signed off, as release 1.4 was. After the whole run the project's own checks, the four-state reset, the memory gate checks, equivalence and the hand-off check passed, and ``make rc-correlation`` passed against ``signoff/pending`` once its wire-delay row took the release's figure.

Changes from 1.4
----------------

- ``clk`` runs at 800 ps (1.25 GHz). The port budgets outside the block stay at 350 ps (vertex) and 390 ps (union), so 424 and 384 ps are left inside; the reset pins and the register port's crossings are bounded to 800 ps.
- OUTPUT_STALL (STATUS bit 3) is in ``rtl/``, with release 1.4's function; the testbench of release 1.4 is the locked one.
- Synthesis maps in LVT and SLVT: 10,006 SLVT cells synthesized, 5,887 placed after repair and power recovery (7.0% of instances), against 465 in 1.3. They add about 0.05 mW of leakage at TT (2.73 against 2.69 mW).
- Synthesis and placement keep 65 ps over the 26 ps of uncertainty (30 ps before), so that every stage reads within 20 ps of sign-off at 800 ps.
- A 17th spare cluster, c16, within 9 um of the register file's centroid: 391 spare cells in all (integration, Spare cells). The spare cells of 1.4's change are free again, since the change is in the RTL.
- The chains, the placement and every wire are new; test patterns must be generated again.
- The metal-only change's files leave main, and the stage stays as a reusable step (flow, Metal-only change). Releases 1.3 and 1.4 build from their commits (``make release-1.3``, ``make release-1.4``).

======================================  ======================  ======================
Figure                                  1.3 / 1.4               2.0
======================================  ======================  ======================
core clock at SS                        869.5 ps                800 ps
setup WNS, func SS / FF                 +15.5 / +242.7 ps       +13.3 / +187.9 ps
hold WNS, func SS / FF                  +18.9 / +7.3 ps         +11.9 / +4.5 ps
setup WNS, shift SS / FF                +5,583.4 / +5,763.2 ps  +5,620.7 / +5,777.9 ps
release 1.3's layout at 800 ps          WNS -54.3 ps, TNS       --
                                        -6,841 ps, 364
                                        endpoints below 0
gating setup / hold of the memory       +572.0 / +105.8 ps      +386.9 / +115.8 ps (SS),
gates, func                             (SS), +704.0 / +55.2    +586.0 / +54.7 ps (FF)
                                        ps (FF)
workload power                          124.3 mW                135.0 mW
memories / clock tree                   81.1 / 12.5 mW          88.9 / 12.9 mW
registers / logic / leakage             23.0 / 7.7 / 2.7 mW     24.9 / 8.3 / 2.7 mW
placed cells (sign-off)                 84,715                  83,854
SLVT cells, placed / share              465 / 0.5%              5,887 / 7.0%
hold cells                              2,721                   2,435
spare cells                             368 (1.4: 359 free)     391
cell area                               11,919 um2              11,864 um2
utilization, routed                     64.8%                   64.7%
static IR drop (worst rail)             1.45%                   1.35%
clock insertion, registers, SS mean     302.8 ps                308.1 ps
overflow, first global route            67 edges                59 edges
wire-delay error, mean                  7.8%                    7.5%
router DRC violations                   0                       0
mutants caught                          25 of 30, 14 of 20      25 of 30, 14 of 20
line / branch coverage                  99.6% / 99.4%           99.6% / 99.4%
======================================  ======================  ======================

Figures of 2.0 come from its whole run (record 19, commit 55acd54); the gating slacks from ``make gate-checks`` and the insertion from ``make clock-insertion`` on that run's parasitics. The memory power and the drop are estimates on the typical-only views. The workload power of 135.0 mW compares with the plan's 135.8 mW by parts and the goal of 140 mW, and sign-off now adds 3.3 and 6.6 mW a memory, where 1.3 had 3 and 6.

Closure at 800 ps
-----------------

Release 1.3's layout re-timed at 800 ps on its sign-off parasitics (``make retime``) had 364 endpoints below 0, WNS -54.3 ps and TNS -6,841 ps. No RTL change was needed. Four trials of the whole flow were built, each judged by sign-off ``slack`` and ``electrical`` and by ``make rc-correlation`` (record 19):

====== =========================================== ============================================================
Trial  Change                                      Outcome
====== =========================================== ============================================================
A      release 1.3's flow at 800 ps                sign-off met with +10.0 ps, synthesis 50 ps under sign-off
B      A, synthesis in LVT and SLVT                synthesis within 12.3 ps, placement 23.5 ps over its margin
C      B, placement setting 55 ps                  every stage within 10 ps, margins rising from synthesis to
                                                   placement (design review, J2)
D      B, synthesis and placement settings 65 ps   every stage within 15 ps, margins stepping down 91, 91, 26
                                                   and 26 ps (the release's flow)
====== =========================================== ============================================================

The release layout has no endpoint below 0. Its stages read against sign-off at synthesis -8.3 ps, placement +14.3 ps, clock tree -0.8 ps and global route -3.6 ps. The hold cells fell from 2,721 to 2,435. The worst slew at sign-off is 236.6 ps against 320 ps (``rebuffer8733/A``, SS) and the worst load 13.0 fF against 23.0 fF (``hold16821/Y``, FF). The router leaves no DRC violation, and the sign-off DRC and LVS pass.

Building release 2.0
--------------------

From a clean checkout of its commit, ``make signoff`` builds the layout (about 6 minutes on 8 threads) and builds release 1.3's final DEF from commit 50dd635 for the frozen check if it is missing (``make release-1.3``, about 5 minutes). It then runs, in this order:

- the whole sign-off command on the layout
- the project's own checks, each with its failing case (scan shift through every chain with no memory clock edge, spare cells and their sites, size and SLVT share, clock skew at the port registers, latency)
- the four-state reset check and the memory gate checks
- the correlation of each stage's estimate with the run's parasitics (``make rc-correlation``) and the re-timing by group (``make retime``)
- the equivalence check of the routed netlist with the RTL
- the hand-off set and its re-timing (``make handoff handoff-check``)

``make ci``, the test command, checks the model, the committed vectors, the lock, the design description, every testbench run, coverage and the mutants through ``signoff`` (the mutant bar is listed as pending). It runs the memory clock gating checks, each with its failing case: every access clocked, no memory clock in shift or in reset, and a lockstep comparison of every output with the RTL of release 1.4. It then synthesizes, places and routes the full design, and holds the placed layout to the floorplan and scan targets. It runs ``signoff run --early`` and the placed sign-off checks, and fails on negative slack or a router violation that ``signoff/pending`` does not list. It proves the routed netlist equal to the RTL, proves that the stall counter wraps at 2^32, and shows the RC fit, the correlation check, the re-timing and the cell count failing on bad inputs. Last come the four-state reset check and the project's own checks above.

``make bench`` runs the testbench alone. ``make rc-fit`` and ``make rc-correlation`` run the wire calibration against a sign-off run's parasitics. ``make spare-list`` lists the spare cells of the final DEF, ``make cell-kinds`` counts the placed cells by kind against release 1.3, and ``make clock-insertion`` gives the clock insertion table of the integration notes. The metal-only change of release 1.4 stays as a reusable step in ``flow/metal_change.mk`` (flow, Metal-only change).

Open items and limitations of 2.0
---------------------------------

Four rows stood in ``signoff/pending`` at the release. The mutant bar (``torun_pbe:mutants:all``, 25 of 30 against 26) keeps the five survivors of release 1.3, since the draw follows each expression's text and neither the speed grade nor OUTPUT_STALL changed a drawn line; no survivor is in the OUTPUT_STALL logic. ``placed_cells`` (83,854 against about 82,000), ``wire_delay_error`` (7.5% against 5%) and ``global_route_overflow`` (59 edges) have the causes given for release 1.3. After the release the plan corrected its planned size to the design as built, 84,000 placed cells (plan, Size). ``make check-size`` now fails on a layout above it, so the ``placed_cells`` row left the list and three rows stand. The layout and its figures are unchanged. The worst vertex input path carries hold cells that take setup time from the smaller port budget (``make retime``: +93.7 ps with two hold cells of 84.8 ps on the release layout, +14.8 ps with four of 165.3 ps on a trial layout). Hold at FF has 4.5 ps, less than the 7.3 ps of 1.3. The known limitations of 1.3 and 1.0 below stand.

Release 1.4
===========

Release 1.4 is the layout of release 1.3 with a metal-only change: STATUS bit 3, OUTPUT_STALL, a sticky flag of back-pressure from the rasterizer (interface, Register map), made on nine spare cells of cluster c15 with every base layer of 1.3 unchanged (plan, Metal-only change of release 1.4). Its release run (record 17: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 7d42071) rebuilt release 1.3's final DEF and the changed DEF byte for byte and ended in ``SIGNOFF FAIL torun_pbe (not signed off): 29 passed; failed: mutants`` and ``SIGNOFF FAIL torun_pbe_eco (not signed off): 29 passed; failed: mutants``. Each configuration fails only on its listed mutant row (``signoff/pending``), with the five survivors of 1.3 and none in the changed logic, so release 1.4 is released and not signed off. Release 1.2 (314b2f3) remains the last release at SIGNOFF PASS.

Changes from 1.3
----------------

- STATUS bit 3, OUTPUT_STALL: set by every ``clk`` edge with ``union_valid`` high and ``union_ready`` low, cleared by a write of 1 to bit 3, a set winning; COUNTER_CLEAR and ``cfg_rst_n`` leave it, a core reset clears it. Every other register, port and timing is as in 1.3. Firmware that writes 0xFFFF_FFFF or 0xFFFF_FFF8 to STATUS now clears OUTPUT_STALL as well.
- Eight spare gates (2 NAND2, 2 NOR2, an inverter, the OR2, AO21 and OAI21) and the spare flip-flop ``spare_c15_flop0`` of cluster c15 are joined to the register file's logic, one net is cut (``_0519_``, the input of ``rdata_hold_q[3]``) and 17 nets are routed again on M1 to M4: the masks M1, V1, M2, V2, M3, V3 and M4 are made again (integration, Changes in release 1.4).
- No cell is added, removed, moved or resized, fill included; the clock tree, pins, outline and every layer from V4 up are those of 1.3 (sign-off ``frozen`` of ``torun_pbe_eco``: ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and the held layers pass).
- The scan chains keep their order and lengths, but the flag's flip-flop now captures the flag's next state: test patterns of 1.3 must be computed again.
- The RTL and testbench change are the patches ``eco/rtl.patch`` and ``eco/tb.patch``; ``rtl/`` and ``tb/`` stay those of 1.3, which ``make`` rebuilds byte for byte (MD5 ``1abff8e9`` of its final DEF).

=======================================  ======================  ======================
Figure                                   1.3                     1.4
=======================================  ======================  ======================
cells added / removed / moved / resized  --                      0 / 0 / 0 / 0
nets rerouted                            --                      17 (8 of them new)
masks made again                         --                      M1 to M4, V1 to V3
setup WNS, func SS / FF                  +15.5 / +243.3 ps       +15.5 / +242.7 ps
hold WNS, func SS / FF                   +18.9 / +7.3 ps         +18.9 / +7.3 ps
setup WNS, shift SS / FF                 +5,583.4 / +5,763.8 ps  +5,583.4 / +5,763.2 ps
setup / hold into the flag (SS / FF)     --                      +151.8 / +41.7 ps
setup / hold into ``rdata_hold_q[3]``    +227.7 / +36.7 ps       +179.1 / +39.1 ps
workload power                           124.3 mW                124.3 mW
static IR drop (worst rail)              1.45%                   1.45%
placed cells / spare cells left          84,715 / 368            84,715 / 359
wire length, routed                      750,279 um              750,349 um
router DRC violations                    0                       0
mutants caught                           25 of 30, 14 of 20      25 of 30, 14 of 20
=======================================  ======================  ======================

Figures of 1.4 come from the release run of ``signoff/torun_pbe_eco.toml`` (record 17, commit 7d42071); the paths into the flag and the holding register from ``flow/metal_paths.tcl`` on the flow's extraction of each layout, one corner a session (record 17). The correlation figures of 1.3 stand: the change moves 108 um of wire on 17 nets in the register file's corner, and no path of the correlation's 1,000 worst.

Building release 1.4
--------------------

From a clean checkout of its commit, ``make signoff`` builds release 1.3's layout (about 6 minutes on 8 threads), holds its final DEF to the MD5 of 1.3 (``make eco-base-check``), builds release 1.2's final DEF from commit 314b2f3 for the base configuration's frozen check (``make release-start``, about 7 minutes), makes the change on 1.3's routed database (``make eco-final``, about 2 minutes), and signs off both configurations with the own checks and the hand-off set of the changed block. ``make eco-picture`` draws the change (``doc/images/change.png``).

Open items and limitations of 1.4
---------------------------------

The mutant bar stays a listed miss in both configurations (``torun_pbe:mutants:all``, ``torun_pbe_eco:mutants:all``): the five survivors of 1.3 survive again, none was drawn in the changed lines, and the hand mutants of every changed line fail the patched testbench (``scripts/eco_mutants.sh``). The project's own equivalence run of the changed netlist (``make eco-equiv``) ended without an answer within its 30-minute budget in three tries (with the synthesis stages of the patched RTL, with those of 1.3, and with the resets named), so it is not part of ``make signoff``; sign-off's ``equiv`` and ``rtl`` checks passed on the changed netlist. The kit has no antenna rules, so sign-off's ``antenna`` check has nothing to judge on the new wires (at most 16.3 um of M3). The rows of 1.3 below stand.

Release 1.3
===========

Release 1.3 is the block's next base layout: the function of release 1.2, with the change of 1.2 folded into ``rtl/``, the memories clocked only in the cycles that access them, 368 spare cells for later metal-only changes, and the outline, pins and pin order of 1.2. Its whole sign-off run (record 16, commit 50dd635) ended in ``SIGNOFF OPEN torun_pbe (not signed off): 28 passed; open: mutants``: every check passed but ``mutants``, which caught 25 of the 30 mutants drawn against the bar of 26, and which ``signoff/pending`` lists. The run with the release bars on the same layout failed on that check alone (record 16), so release 1.3 is not signed off; 1.2 (314b2f3) remains the signed-off release. The own checks, the four-state reset check, the correlation check and equivalence passed after the run, and the hand-off set was built and checked.

Changes from 1.2
----------------

- Each memory is clocked through a clock gate in its wrapper, opened by a register that holds the unit's access of the next cycle and closed in scan shift and in reset (plan, Power and area recovery). The ports behave as in 1.2: every output equals that of the RTL of 1.2 for 1,000,000 cycles of random traffic and resets (``make gating-lockstep``).
- 368 spare cells in 16 clusters (integration, Spare cells).
- The scan chains are re-ordered leaf by leaf after the clock tree: hold cells fall from 6,066 to 2,721. Hold repair keeps 10 ps, as in 1.2; a margin of 4 ps saved about 60 more cells but read the wire-delay error 0.4 to 1.4 points higher (runs/16).
- Chain lengths change with the new stitch (944 or 945 registers on chains 0 to 14, 84 on chain 15); the chains hold the 20 enable registers and the 32 spare registers.
- The functional ECO's files leave main; release 1.2 builds from its own commit (Building each release).

======================================  ======================  ======================
Figure                                  1.2                     1.3
======================================  ======================  ======================
setup WNS, func SS / FF                 +14.5 / +234.3 ps       +15.5 / +243.3 ps
hold WNS, func SS / FF                  +21.3 / +8.9 ps         +18.9 / +7.3 ps
setup WNS, shift SS / FF                +5,382.7 / +5,666.9 ps  +5,583.4 / +5,763.8 ps
gating setup / hold of the memory       --                      +572.0 / +105.8 ps (SS),
gates, func                                                     +704.0 / +55.2 ps (FF)
workload power                          180.6 mW                124.3 mW
memories / clock tree                   137.4 / 12.3 mW         81.1 / 12.5 mW
registers / logic                       22.8 / 8.0 mW           23.0 / 7.7 mW
placed cells (sign-off)                 87,676                  84,715
hold cells                              6,066                   2,721
spare cells                             --                      368
cell area                               12,089 um2              11,919 um2
utilization, routed                     65.2%                   64.8%
static IR drop (worst rail)             2.23%                   1.45%
overflow, first global route            77 edges                67 edges
wire-delay error, mean                  7.4%                    7.8%
router DRC violations                   0                       0
mutants caught                          26 of 30, 15 of 20      25 of 30, 14 of 20
line / branch coverage                  99.6% / 99.4%           99.6% / 99.4%
======================================  ======================  ======================

Figures of 1.3 come from its whole run (record 16, commit 50dd635); the gating slacks from ``make gate-checks`` on that run's parasitics. The memory power is an estimate on the typical-only views. The accesses and clock edges a cycle on the workload (``make gating-check``): edge-table banks 0 to 7 accessed in 0.18% of cycles and clocked in 0.59%, banks 8 to 15 neither, active-list macros accessed in 47.2% to 47.3% and clocked in 47.2% to 48.3%.

Building each release
---------------------

Each release builds from its own commit in a clean checkout with ``make final`` (the layout) and ``make signoff`` (the whole sign-off with the own checks and the hand-off set):

=======  =======  ==========================================================================================
Release  Commit   Build
=======  =======  ==========================================================================================
2.0      d1b171e  ``make signoff``; ``make release-1.3`` first builds release 1.3's final DEF, which the frozen
                  check compares the pins and outline with, from commit 50dd635 (about 5 minutes)
1.4      7d42071  ``make signoff`` builds release 1.3's layout and the change on it; ``make release-1.4`` on a
                  later commit builds the changed layout from 7d42071 in a folder of its own
1.3      50dd635  ``make signoff``; ``make release-start`` first builds release 1.2's final DEF, which the
                  frozen check compares the pins and outline with, from commit 314b2f3 (about 8 minutes)
1.2      314b2f3  ``make final`` builds release 1.1, ``make eco-final`` the changed block on it, ``make signoff``
                  signs off both
1.1      87f1140  ``make final``, ``make signoff``
1.0.1    18ae345  ``make final``, ``make signoff``
1.0      f7a97ef  ``make final``, ``make signoff``
=======  =======  ==========================================================================================

Open items and limitations
--------------------------

Four rows stand in ``signoff/pending``: ``mutants`` (25 of 30 against 26; the new survivor writes the edge table in reset, which no port can see and ``make gating-reset`` catches), ``placed_cells`` (84,715 against about 82,000, 90,649 with taps), ``wire_delay_error`` (7.8% against 5%, and above the 7.4% of 1.2; the trials of runs/16 found no one change of the layout behind it beyond the hold margin, which went back to 10 ps) and ``global_route_overflow`` (67 gcell edges at the first global route). 74 further runs of the locked testbench, over its tests, case files, seeds, gaps and back-pressure, caught none of the five survivors (runs/16). The memories' views are typical-only, so every memory power figure, and the saving, is an estimate. The gates' enables for sort steps and active-list reads are supersets of the accesses, so those memories are clocked in 3.3 times as many cycles as they are accessed (edge table) and 1% more (active list). No RTL assertion holds that read data are used only in the cycle after a read, which the unknown read data of an unclocked memory used to show (design review, G4). The known limitations of 1.0 below stand.

Release 1.2
===========

Release 1.2 is commit 314b2f3 (release run record 13). Its release run rebuilt both layouts byte for byte and ended in ``SIGNOFF PASS torun_pbe: 29 passed`` and ``SIGNOFF PASS torun_pbe_eco: 30 passed``, with the own checks, the correlation check, the hand-off check of the changed block and equivalence passing after each. It adds the read-only register STALL_CYCLES at 0x028, the ``clk`` cycles with ``union_valid`` high and ``union_ready`` low since the last counter clear or core reset (interface, Register map), to the routed block of release 1.1 as a functional ECO. Release 1.1's RTL, testbench, constraints, flow and layout stay as they were: ``make`` rebuilds its layout byte for byte, and ``signoff/torun_pbe.toml`` still passes on it. The change is a patch of the RTL and testbench in ``eco/``, applied to a copy, and a scripted stage on the routed database (flow, Functional ECO); its own sign-off configuration ``signoff/torun_pbe_eco.toml`` holds the change to the release by a frozen table. The hand-off of 1.2 is the changed block. Every figure of 1.2 below comes from the whole run of that configuration (record 12); the column of 1.1 from record 11.

Changes from 1.1
----------------

- STALL_CYCLES at 0x028; COUNTER_CLEAR now clears the three counters. Every other address, field and reset value is unchanged, and unnamed addresses still read 0.
- 242 cells added to the routed database (196 of the patch, 32 OR gates of the read path, a parent and five leaf buffers of the clock tree, 8 repair buffers), none moved or removed, one cell of the release sized, 312 nets routed again, all on M1 to M7.
- Scan chain 14 grows from 939 to 972 registers; the other chains keep their lengths and order.
- The RC table gives the net-fitted resistance beside the path-fitted one, and the flow document explains the path fit's M3 factor (flow, Path-fitted resistance of M3). The values that the flow uses are unchanged.

======================================  ======================  ======================
Figure                                  1.1                     1.2
======================================  ======================  ======================
setup WNS, func SS / FF                 +14.5 / +233.4 ps       +14.5 / +234.3 ps
hold WNS, func SS / FF                  +21.3 / +8.9 ps         +21.3 / +8.9 ps
setup WNS, shift SS / FF                +5,383.1 / +5,667.1 ps  +5,382.7 / +5,666.9 ps
setup / hold of the change's paths      --                      +93.3 ps (SS) / +13.0 ps (FF)
placed cells (final layout)             87,434                  87,676
cell area                               12,060 um2              12,089 um2
utilization, routed                     65.1%                   65.2%
workload power                          180.5 mW                180.6 mW
static IR drop VDD / VSS                1.94% / 2.23%           1.94% / 2.23%
wire-delay error, mean (signed)         7.4% (-2.9%)            7.4% (-2.9%)
router DRC violations                   0                       0
mutants caught                          26 of 30, 15 of 20      26 of 30, 15 of 20
line / branch coverage                  99.6% / 99.4%           99.6% / 99.4%
======================================  ======================  ======================

Building release 1.2
--------------------

``make final`` builds the layout of release 1.1 into ``build/flow/final``, and ``signoff run signoff/torun_pbe.toml`` signs it off. ``make eco-final`` applies the change to that layout and writes the block of release 1.2 into ``build/eco/final``, and ``signoff run signoff/torun_pbe_eco.toml`` signs it off. ``make signoff`` runs both with the own checks, and builds the hand-off of 1.2 (``make handoff`` with the changed block's files).

Open items and limitations
--------------------------

The two rows of ``signoff/pending`` stand with the figures of 1.1, which the change leaves as they were: the wire-delay error of 7.4% against 5% and the overflow of 77 gcell edges at the first global route. The known limitations of 1.0 below stand. The testbench of the change accepts the value of one edge later on an access whose clock edges nearly coincide (within 100 ps), a case that the RTL never takes, and only one of its runs exercises STALL_CYCLES (run record *Functional ECO of release 1.2*). The bounds of the change were written after its first trial.

Release 1.1
===========

Release 1.1 is commit 87f1140 (release run record 11). It brings the flow's correlation targets to the causes that the run records name, and hands over a new layout of the same RTL, constraints and outline (commit e9dad55, whole sign-off run record 11). Every figure of the table below comes from that run; the column of 1.0.1 from the layout of commit 937ae9c and its runs (records 07 to 09).

Changes from 1.0.1
------------------

- Fanout limit of 8 on signal nets at synthesis (its own limit, with buffer trees that the flow keeps) and at every repair stage, in place of 16 at repair alone. Clock nets keep the tree's limits.
- Per-layer resistance scaled to the path wire delay of the 1,000 worst setup paths (``make rc-path-fit``), on top of the net-by-net fit (``make rc-fit``), in every stage's estimate, synthesis's included.
- Setup repair at placement, and the repair behind the clock tree, give the slack over the stage's margin back as area and power (``repair_timing -recover_power``).
- ``signoff/pending`` loses the synthesis-stage row; the wire-delay error and the overflow rows carry the new figures.

==================================================  ======================  ======================
Figure                                              1.0.1                   1.1
==================================================  ======================  ======================
setup WNS, func SS / FF                             +49.2 / +244.3 ps       +14.5 / +233.4 ps
hold WNS, func SS / FF                              +22.8 / +9.2 ps         +21.3 / +8.9 ps
setup WNS, shift SS / FF                            +5,564.5 / +5,755.0 ps  +5,383.1 / +5,667.1 ps
TNS, every mode and corner                          0                       0
wire-delay error, mean (signed)                     12.1% (+9.0%)           7.4% (-2.9%)
global-route WNS against sign-off                   -12.2 ps                -4.0 ps
synthesis / placement / tree / global route         -45.2 / +3.4 /          -2.5 / +12.5 /
against sign-off                                    +2.3 / -12.2 ps         -3.1 / -4.0 ps
worst slew (SS) / load (FF)                         224.0 ps / 12.64 fF     238.7 ps / 13.46 fF
synthesized cells                                   65,609                  74,652
placed cells (final layout)                         78,418                  87,434
buffers / inverters                                 8,622 / 18,165          12,883 / 22,813
cell area                                           11,580 um2              12,060 um2
utilization, placed / routed                        63.1% / 64.1%           63.8% / 65.1%
SLVT share, routed                                  1.1%                    0.4%
workload power (memories)                           177.6 mW (137.4)        180.5 mW (137.4)
of it clock / switching / combinational             9.8 / 13.4 / 7.3 mW     12.3 / 14.2 / 8.0 mW
static IR drop VDD / VSS                            1.94% / 2.23%           1.94% / 2.23%
overflow at the first global route                  55 gcell edges          77 gcell edges
router DRC violations                               0                       0
==================================================  ======================  ======================

The slack that no margin asks for is given back, but the fanout trees cost more than it returns: 9,016 more cells, 480 um2 more cell area and 3.0 mW more workload power (the clock tree 2.5 mW of it), for 34.7 ps less setup slack. The wire-delay error stays over 5%: what is left is scatter from wire to wire about a small signed mean, which no per-layer constant removes (run record *Correlation closure*). The overflow rose with the fanout trees' cells and wire; detailed routing ends with no violation.

Open items of 1.1 are the two rows of ``signoff/pending``: the wire-delay error (7.4% against 5%) and the overflow at the first global route (77 gcell edges). The known limitations of 1.0 below stand: typical-only memory views, one extraction for every corner, no crosstalk analysis and no glitch power. The integration notes give the hand-off of 1.1: its port-arc table, clock insertion delays and supply drop come from the run of record 11.

Release 1.0.1
=============

Release 1.0.1 is commit 18ae345 (release run record 09). It corrects the Liberty views of release 1.0, proves or traces four of its mutant survivors, and states the wire-delay error as measured. It hands over the same layout: the RTL, the constraints, the flow settings and the layout are those of 1.0, and the release run must rebuild the DEF of commit 937ae9c byte for byte.

Changes from 1.0
----------------

- Liberty views: release 1.0's views gave the clock-to-output arcs without the 5% derate and short of part of the output net, and gave the setup of the resets with the clock tree's insertion delay credited to the port. A chip that timed the block from them would pass a ``union_*`` path that fails flat (up to 33.3 ps optimistic at SS on ``union_data[73]``, 43.0 ps on ``scan_out[6]``, 257.7 ps on the setup of ``rst_n``). The views are now corrected from the constraints' derates and the view session's flat figures, and ``make handoff-check`` holds every port arc of every view at SS, TT and FF to the flat timing of the same path: at most 0.2 ps optimistic, and at most 10.6 ps pessimistic, within each arc's derate share (integration notes, Port arcs). ``make handoff-arcs-fails`` shows the check failing on the views written the 1.0 way, and continuous integration runs the same case on an excerpt (``make handoff-arcs-fails-case``).
- Mutant survivors: ``make mutant-proofs`` compares four survivors with the unchanged module at the module's ports from reset. ``head_present_q`` stuck at 1 is proved equal. The other three differ at their module's ports and are listed with their traces and the reason, by reasoning, that the difference does not reach the block's ports (plan, Verification). The mutant figures are unchanged: 26 of 30 and 15 of 20.
- Wire-delay error: ``make rc-correlation`` now splits the error by the fanout of the driving net, and the pending row gives the split in place of the earlier "scatter from path to path" (open items below).

Release 1.0 is commit f7a97ef; its notes follow, with the figures that 1.0.1 keeps.

Release 1.0 hands Torun-PBE to chip integration as one hardened block, ``torun_pbe``, with four lanes on ASAP7 at 869.5 ps. Release 1.0 is commit f7a97ef. Its figures are those of the layout of commit 937ae9c and its whole sign-off run, which ended in ``SIGNOFF PASS torun_pbe: 28 passed``. The release run on commit f7a97ef rebuilt the same layout from a clean checkout, byte for byte in the DEF, and passed the release bars (``SIGNOFF PASS torun_pbe: 29 passed``, run record *Release run of 1.0*). An earlier release run on commit 0e8d139 gave the same figures, but its hand-off's margin table gave the synthesis margin as 0 ps where the schedule sets 30 ps; f7a97ef corrects that table and changes nothing else in the build. The block is not signed off at every target of the specification, because three items stand in ``signoff/pending`` (below).

Contents
--------

- the RTL, frozen at commit c8d0c74, with its testbench, reference model and test cases
- the constraints of the ``func`` and ``shift`` modes
- the flow that rebuilds the layout from the checkout, with the kit set-up, the six cell lists, the fitted wire parasitics and the setup margin of each stage (flow document)
- the hand-off views, built by ``make handoff`` into ``build/handoff`` with a manifest, and their check against sign-off (``make handoff-check``)
- the plan, the interface, the integration notes, the design review and the records of the runs

The views themselves are build products and are not committed. They are rebuilt from the checkout by ``make final`` and ``make handoff``.

Open items
----------

None of these is judged by the sign-off command. Each stands in ``signoff/pending`` with its figure, and ``make signoff`` fails if a figure changes without the row.

====================================  ==============================  ==========================================================================
Item                                  Figure                          Cause
====================================  ==============================  ==========================================================================
wire-delay error of the global-route  12.1% on the mean over the      in part one-sided: +9.0% signed, and 10.2% about that mean. Nets of 9
estimate, 1,000 worst setup paths     1,000 worst paths, against 5%   to 16 loads carry 6.8 of the 12.1 points and +4.5 of the +9.0, their
                                      (+9.0% signed)                  wires read 11.5% long; nets of 5 to 8 loads 2.5 and +1.9 (12.5% long).
                                                                      Register copies, a wire-length limit and synthesis in the floorplan
                                                                      left it between 9.3% and 10.2%
synthesis stage against sign-off      -45.2 ps less its 30 ps         synthesis spends the slack over its aim on area, and placement repair
                                      margin, against 20 ps           builds it back to the placement margin, so the synthesis figure reads
                                                                      the few picoseconds that synthesis leaves
global-route overflow                 55 gcell edges over the         the read buses of each active-list copy run along both pin columns
                                      derated capacity after the      between the macro rows. Detailed routing ends with no violation, and the
                                      first global route              changes tried cleared most edges for 14 to 49 ps of setup slack
====================================  ==============================  ==========================================================================

The nine mutants that survive the sign-off draw (26 of 30 and 15 of 20 caught, within the bars) are listed in the plan (Verification) with a proof, or a trace at their module's ports and the reason no test at the block's ports reaches them. The run records *Synthesis estimate, wire-delay error and electrical margin* and *Overflow at the active-list channel mouths* give the trials behind the open items.

Known limitations
-----------------

- The memories' Liberty views are typical-only. Every timing figure through a memory and every power and IR drop figure that includes the memories are estimates.
- The static drop of 1.94% on VDD and 2.23% on VSS leaves the chip's grid 1.06% and 0.77% of the 3% per rail (integration notes, Layers and supply).
- The SPEF of every corner comes from one set of extraction rules, and crosstalk is not analysed.
- Power (177.6 mW on the sustained workload at TT) leaves out glitch power.
