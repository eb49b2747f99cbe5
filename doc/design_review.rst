Torun-PBE design review
=======================

Before design work the plan was reviewed against the specification by reviewers who had no part in it (R1 to R9), and a second review added six cases (S1 to S6). Rows F1 to F4 were found afterwards by working cases through the interface document and the plan, and every fix is given as those two documents now settle it. Rows E1 to E6 come from a review of the functional ECO of release 1.2 (interface, STALL_CYCLES; plan, Functional ECO of release 1.2) by a reviewer who had no part in it and read only the specification, the interface and the plan. Rows G1 to G12 come from a review of the power and area recovery of release 1.3 (plan, Power and area recovery) by a reviewer who had no part in it, who read the specification and the plan and worked the cases on the RTL, the flow scripts and the first layout of the 1.3 RTL. Rows J1 to J10 come from a review of the speed grade of release 2.0 (plan, Speed grade of release 2.0) by a reviewer who had no part in it, who read the specification, the interface and the plan and worked the cases on release 1.3's layout re-timed at 800 ps and on the plan's trial C. Rows K1 to K4 come from a review of the union output's read check (plan, Sweep pipeline) by a reviewer who had no part in it, who read the specification and the plan and worked the cases on the RTL of the union output alone. Rows L1 to L4 come from a review of the first eight-lane emission bound (commit 41b6677) by a reviewer who had no part in it, who read the specification, the plan and the interface, ran the testbench and the sweep's unit testbench at eight lanes on 5,693 runs of generated stress tiles, and synthesized the eight-lane sweep. L1 had also been found by the first synthesis of the eight-lane build. Rows H1 to H14 come from a review of the metal-only change of release 1.4 (interface, Register map; plan, Metal-only change of release 1.4) by a reviewer who had no part in it, who read the specification, the interface and the plan and worked the cases on the connection table, the two netlists and DEFs, and the patched RTL and testbench. Directed cases are tiles of ``tests/cases/directed``, each checked against the reference model. A state is passed once its test has run and passed in every run of the testbench and, where named, the unit testbenches. It stays open until then. R9 was judged by the first whole sign-off run on the routed layout of commit 178d235.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 17 5

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - With 10 chunks a pass writes one active-list copy in cycles 6 to 15 while the next pass reads the same copy from cycle 10, so a single-port macro is asked for a read and a write in one cycle. Waiting instead gives 5.8 edges a cycle on a 128-edge list.
     - serious
     - Two copies. Pass p reads chunk k from copy (k + p) mod 2 and writes every output chunk to the other copy of its word (plan, Active list).
     - assertion in ``torun_sram_active``; throughput runs on 80, 128 and 512 active edges
     - passed
   * - R2
     - The last edge of a chunk is compared with the next chunk's first edge a cycle late and reached ``union_data`` at cycle 9. Four rectangles closing in one chunk leave over cycles 8 to 11, because a beat carries two records.
     - serious
     - Emission moved to cycle 3, ahead of the compare. The union output takes two records a cycle from cycle 3, oldest first, through a queue of 12, and the sweep control reads a chunk only when its records and every record ahead of them can reach ``union_data`` within 8 cycles (plan, Sweep pipeline), so every record meets the bound while ``union_ready`` is high (interface, Read latency bound).
     - latency assertion ``read_to_port`` on every segment record whose ``union_ready`` stayed high from its chunk's read; stream run ``read_latency`` (this case, then the tiles of ``random2``); ``make check-latency``; testbench scoreboard on every record; tiles ``ninth edge``, ``four close together``
     - passed
   * - R3
     - An 8-bit x fraction stepped once a scanline drifted by almost four grid units along a long edge, and a 15-bit slope with 12 fraction bits cannot hold a slope of 10.
     - serious
     - Tile of 1,024 scanlines, 27-bit slope with 10 fraction bits, and x recomputed from the exact end point on every pass, so the error stays below 1,023 x 2^-11 (plan, Edge record).
     - tiles ``slopes``, ``slope 65535``; the model's slope-error check
     - passed
   * - R4
     - Four rectangles with bottoms at 64, 1, 65 and 2, sent in that order, left an in-place low-digit then high-digit sort as 2, 2, 1, 1, 64, 65, 65, 64.
     - serious
     - High digit first, then each high bucket by its low digit (plan, Front end).
     - tile ``start order``; assertion in ``torun_insert_sorter`` that start scanlines never decrease
     - passed
   * - R5
     - Boundary state was written back before the winding count had decided it, and ended edges left before the emit stage. For the squares [0,100]^2 and [50,150]^2 none of the four union segments came out right.
     - serious
     - The boundary of a scanline is decided in the pass that leaves it, from the count over the order as read, and an ended edge emits its closing segment as it leaves (plan, Algorithm, steps 1 to 3).
     - tile ``two squares``; assertion in the sweep that an edge ending on the boundary emits exactly one closing segment
     - passed
   * - R6
     - A core reset of 16 ``clk`` cycles is shorter than one ``cfg_clk`` period, so a read in flight was acknowledged with ``cfg_rdata`` = 0 during the reset. With both resets at their minimum, a write captured before them was performed after them.
     - serious
     - ``rst_n`` at least 100 ns. A core-in-reset flag in ``cfg_clk`` drops the port's request and holds ``cfg_ack`` low, and read data are not cleared while a request is high (interface, Resets).
     - reset sweep of the testbench, each reset alone and both together at minimum length over every ``clk`` cycle of a read and of a write; register-port unit testbench
     - passed
   * - R7
     - 1,024 one-unit rectangles give 2,048 edges, all active on scanline 0, against 512 places in a copy. A tile of 2,049 edges had no defined outcome either.
     - serious
     - Tile contract of 2,048 edges and 512 active. An overflow is flagged in STATUS and in the end-of-tile record, and the rest of the tile is consumed (interface, Union records).
     - ``tests/cases/contract_active`` (512 and 514 active); ``tests/cases/contract_edges`` (2,048 and 2,049 edges)
     - passed
   * - R8
     - One copy delivers 8 edges a cycle, so 12 lanes would reach 67% of their count, and 6 or 10 lanes straddle the 4-edge words.
     - serious
     - ``LANES`` is 8 or 4, chosen after the first synthesis (plan, Size).
     - elaboration assertion on ``LANES``; throughput run at the chosen count
     - passed
   * - R9
     - The memories' own Liberty power, about 3.2 mW each, comes on top of the 3 and 6 mW that sign-off adds, so the memories draw 136 mW, not 72.
     - minor
     - The grid is derived from the sum of both and the logic estimate (plan, Power).
     - sign-off ``power`` and ``ir`` on the first routed database
     - passed (2.49% drop, 177 mW)
   * - S1
     - In a pass over 17 chunks whose chunk 0 ends entirely, the next chunk moves up and reaches write-back in cycle 9, when chunk 9 is read from the same copy. A single ended edge is enough to shift every later chunk.
     - serious
     - Each output chunk is written from a register in the cycle after the compare stage, a read of the same copy waits that cycle, and output chunk j of pass p goes to copy (j + p + 1) mod 2, the copy that pass p + 1 reads it from (plan, Active list). A queue that only waited for a free cycle did not settle and overflowed on the workload.
     - assertion of R1 over every directed, random and workload case
     - passed
   * - S2
     - With 11 chunks the last compare is in cycle 15, but a next pass started at once needs its scanline in cycle 13. An inversion found only in the last chunk is then handled a scanline late, and the boundary on that scanline is wrong.
     - serious
     - The next pass starts at once only after an inversion has been seen. Otherwise it waits until the last compare and bound are final (plan, Sweep pipeline). The cost is F1.
     - random cases; tile ``inversion in the last of 11 chunks``
     - passed
   * - S3
     - Left edges (0,0)-(1000,10) and (1600,0)-(0,8) cross at (533.3, 5.33). Finding that point needs a division, and an active record can keep only the join scanline, so one segment ended at 533 and the other started at 600.
     - serious
     - None needed. Segments are defined scanline by scanline on the input edges, with end points at the edge's own x on y0 and y1, so no crossing point is computed (interface, Result of a tile).
     - tile ``crossing left edges``
     - passed
   * - S4
     - A rectangle with edges at x = 500 and 600 is on the boundary when a triangle starts at x = 50 on scanline 100. Merging one triangle edge leaves the count at 1 under the rectangle, which closes and reopens both of its edges, and 250 rectangles further right would give 500 false records.
     - serious
     - Boundary state is applied only by a pass that steps to a new scanline, from the winding of a clean pass that left nothing to merge (plan, Algorithm, step 2).
     - tile ``insert left of boundary``
     - passed
   * - S5
     - A requester holds ``cfg_req`` high for a write through a 100 ns core reset. Depending on the port's design, ``cfg_ack`` never comes or the write is performed again after the reset.
     - serious
     - A ``cfg_req`` still high when the core leaves reset is a new access, performed once and acknowledged, and a write performed before the reset is undone by it (interface, Resets).
     - register-port unit testbench; reset sweep of the testbench
     - passed
   * - S6
     - Rectangles 0 to 10 and 10 to 20 give edges -1 and +1 at x = 10 in whatever order the unstable sort leaves, so the seam at 10 is emitted or not depending on the input order.
     - serious
     - Sort key {x(y), sign, slope, y_end} with +1 before -1 at equal x, and equal keys in order of activation, so abutting shapes merge (plan, Sort key).
     - tiles ``abutting``, ``duplicates``
     - passed
   * - F1
     - Rectangles 40 scanlines high, one starting on every scanline at an x of its own, keep 80 edges active without a crossing, so every scanline takes a pass and every pass is clean and waits for its last bound. A pass over 10 chunks then takes about 15 cycles, 5.3 edges a cycle or 67% of eight lanes, against the 90% first planned from 80 active edges. 90% is reached only from about 45 chunks (360 edges).
     - serious
     - The interface states the rate against list length, a clean pass of n chunks taking about n + 8 cycles as built, and defines the sustained workload from 360 active edges on average (interface, Throughput). A unit run on 80 active edges measured 4.13 edges a cycle.
     - throughput runs on 80 and 512 active edges; ``tests/cases/workload`` (437 active on average)
     - passed
   * - F2
     - The abutting rectangles of S6 entered clockwise give -1 at 0, +1 and -1 at 10 and +1 at 20. With +1 first the count runs -1, 0, -1, 0, so four segments come out with a seam at 10, which a statement that abutting polygons merge does not allow.
     - minor
     - None in the design, since no fixed order merges both orientations and the rasterizer still fills the right area. The interface states that only abutting counter-clockwise polygons merge (interface, Result of a tile).
     - tile ``abutting clockwise`` (four segments, as stated)
     - passed
   * - F3
     - The core performs a read just before ``rst_n`` falls. Its acknowledge level can already be in the ``cfg_clk`` synchronizer when the core-in-reset flag arrives, so ``cfg_ack`` can come out after the fall, while the port is meant to hold it low during a core reset.
     - minor
     - An access that the core performed before ``rst_n`` fell may be acknowledged, with data from before the reset, within the bound that the interface gives after the fall (interface, Resets).
     - reset sweep of the testbench over every ``clk`` cycle of a read
     - passed
   * - F4
     - A requester outside the ``cfg_rst_n`` domain holds a write of 1 to STATUS bit 0 through a port reset. The core completes the clear, a new overflow sets the bit, and the port then takes the held request as a new access and clears it again.
     - minor
     - The outcome is as the interface defines it. The integration notes require the requester to be reset with ``cfg_rst_n`` (integration, Clocks and resets).
     - register-port unit testbench, a write held across ``cfg_rst_n``
     - passed
   * - E1
     - The interface said that STALL_CYCLES reads 0 in the first access after a core reset. With ``union_ready`` held low after the reset and the first read raised 10 us later, the read returns thousands; and a read performed before ``rst_n`` fell can be acknowledged after it with its old value.
     - medium
     - The core reset is stated as a clear at every edge of the synchronized reset, the last being the second rising edge of ``clk`` after ``rst_n`` rises, and the acknowledged read from before the reset is named (interface, Counters and the edge of an access).
     - testbench test ``stall_cycles`` in the resets run: a read raised as the core reset ends reads 0 and counting resumes
     - passed
   * - E2
     - The read data of the patch are ORed into the holding register's input, which the release resets synchronously. A read of 0x028 that the synchronizer still presents at the first edge of a core reset would load the count where the RTL loads nothing, unless the strobe holds the reset.
     - medium
     - The patch's read strobe holds the synchronized core reset, the access decode and the write flag, as the register file's read does, and the plan states the whole condition (plan, Patch netlist).
     - ``make eco-equiv`` and sign-off ``equiv`` of the changed netlist against the patched RTL
     - passed
   * - E3
     - The plan counted 17 source nets of the patch; its own table lists 18 (ten address bits among them).
     - low
     - Corrected to 18 and 54 release nets; the bound of 400 rerouted nets holds (234 + 54 + 78 = 366).
     - sign-off ``frozen`` and ``goals`` of ``torun_pbe_eco``
     - passed
   * - E4
     - The repair allowance of 16 cells was not derived from the source nets, and the first trial that the bounds followed lacked the clock parent, so it did not confirm the margin.
     - low
     - The allowance is derived from the 18 source nets in the plan, which also states that the stage runs hold repair only where hold fails and no antenna repair.
     - sign-off ``goals`` of ``torun_pbe_eco`` on the kept configuration
     - passed
   * - E5
     - 33 new registers cannot share one scan enable net of at most 32 loads, so two enable nets is the least, not a bound.
     - low
     - The plan counts the enable nets as two for 33 registers where the nearest nets have room, which the kept run has; a later run with more is held by the bound on rerouted nets.
     - ``make eco-check-floorplan`` (enable fanout at most 32) and sign-off ``goals``
     - passed
   * - E6
     - "Requests that meet" let a counter read return the old or the new value, while the table of counters fixes the edges that a read includes, so two implementations could each follow one rule.
     - low
     - The freedom is kept for the last-tile registers; for a counter it is only the synchronizer's extra edge (interface, Requests that meet).
     - testbench test ``stall_cycles``, which holds every read to the table and accepts the extra edge only where the clock edges nearly coincide; a counter one edge early fails it
     - passed
   * - G1
     - Enable timing at the gate: the enable register's path to the gate's enable through the gate that folds in ``scan_en``, the gate's setup and hold at SS and FF, and an enable register placed far from its gate.
     - holds
     - None needed. On the first 1.3 layout the memory gates had +330 ps of gating setup at SS and +57 ps of gating hold at FF; a far register costs wire against about 800 ps.
     - sign-off ``slack`` (gating checks of the 20 gates at SS and FF in ``func``)
     - passed
   * - G2
     - The scan stitch moved every pin named SE into the scan enable tree, the memory gates' test enables too, so in the layout every memory clocked in shift with the chains' contents on its pins, unlike the RTL, and equivalence at ``scan_en`` = 0 could not see it.
     - medium
     - The stitch leaves a test enable on a tie net alone (``flow/scan_stitch.tcl``). The scan shift of the routed netlist fails on any memory clock edge.
     - ``make scan-shift`` (no memory clock edge in the shift of all 16 chains) and ``make scan-shift-gate-fails`` (one gate's test enable on ``scan_en``: 1,201 edges, fails)
     - passed
   * - G3
     - The first access after each reset, and a reset in the middle of traffic: is every access clocked?
     - holds
     - Every next-cycle term is 0 under the synchronized core reset, and no memory is accessed in the first cycle after it; in the first reset cycle the gate holds its last prediction, which was exact. ``cfg_rst_n`` alone does not reach the core.
     - testbench runs ``resets`` and ``reset_sweep`` with the wrappers' ``gate_open`` assertions on, and ``make gating-check`` and ``make gating-lockstep`` (core and register-port resets)
     - passed
   * - G4
     - A stopped memory holds its read data where its model went unknown, so a consumer that read ``rd_out`` outside the cycle after a read would no longer be exposed by the testbench.
     - low
     - Every consumer was found qualified or loading only in the cycle after a read; no assertion of that rule is in the RTL, which is listed as a weakness.
     - ``make gating-lockstep`` (every output equal for 1,000,000 cycles to that of the same RTL with the memory clock gates held open, whose memories are clocked in every cycle as release 1.2's were; to the RTL of release 1.2 itself at release 1.3)
     - passed
   * - G5
     - The smallest gate driving the memory's 25 fF clock pin took 159 ps at SS, so the memories were clocked about 150 ps after their registers, and hold repair put 974 cells on memory inputs.
     - high
     - The flow makes each memory gate an ICGx4 when it hangs it (``flow/clock_repair.tcl``).
     - hold cells of the final layout (2,660 in all, record 15; 2,721 with the hold margin of 10 ps, record 16) and sign-off ``slack`` and ``clocks``
     - passed
   * - G6
     - The gate's output slew, 308 ps at SS, was above the flow's 288 ps and near the cells' 320 ps, with no repair of clock nets after the gates are hung.
     - medium
     - The same ICGx4 (G5).
     - sign-off ``electrical`` (slew at the memory clock pins)
     - passed
   * - G7
     - Each cluster's tie cell drives 45 inputs, above the flow's fanout limit of 8, and repair warns on each of the 16 nets.
     - low
     - Kept: the net is static and kept from repair, and no limit of sign-off applies to it (plan, Spare cells).
     - sign-off ``electrical``
     - passed
   * - G8
     - The spare registers are clock sinks and toggle their clock pins, and neither equivalence nor the register-level check had run on a netlist with them or with the 20 enable registers.
     - low
     - The plan counts their clock power. Both checks run on the final netlist.
     - sign-off ``equiv``, ``rtl`` and ``gatesim``; ``make equiv``; ``make scan-shift``
     - passed
   * - G9
     - The chain re-order kept each chain's first register but not its second stage, so chain 15 began with ``u_rst_sync_cfg.stage1_q`` feeding another register.
     - medium
     - A synchronizer pair stays together at the ends of a chain as in its middle (``flow/scan_reorder.tcl``).
     - ``scripts/check_floorplan.py`` on the final DEF (run by hand: every chain row passed) and ``make scan-shift``
     - passed
   * - G10
     - With the late memory clocks the first 1.3 layout held about 88,700 cells and 6,287 hold cells, above the goal of 86,000.
     - high
     - G5 and a re-order that follows every link (the first one stopped at links behind repair buffers).
     - sign-off ``placement`` and ``goals``
     - passed
   * - G11
     - Power arithmetic: 3.09 mW a memory of clock edges, 56.0 mW in cycles without an access, 124.8 mW expected.
     - holds
     - None needed; sign-off takes each memory's clock activity from the workload.
     - sign-off ``power`` and ``goals``
     - passed
   * - G12
     - The plan credited the tied-low test enable for stopping the memories in shift, and the shift constraints still said that every clock gate is open.
     - low
     - The plan names the enable's ``scan_en`` term as the stop, and the constraints say that the memory gates are closed in shift.
     - reading of the plan and ``constraints/shift.sdc``
     - passed
   * - H1
     - A stall and a STATUS write that clears bit 3 fall on the same edge. The cells give ``next = not reset and (stall or flag and not (STATUS write and wdata[3]))``, so the set wins.
     - holds
     - None needed.
     - the patched testbench's ``test=output_stall`` (clears on stalling edges) on the RTL and in sign-off's gate-level runs of ``torun_pbe_eco``
     - passed
   * - H2
     - A read of STATUS takes effect at the edge at which the flag sets. The AO21 takes the flag from before that edge, which is the interface's window k to a - 1, and the released input ``_0519_`` is 0 in every STATUS read.
     - holds
     - None needed. The testbench's reads on the edge of a set are few (1 to 3 a run).
     - ``test=output_stall`` on the RTL and in sign-off's gate-level runs
     - passed
   * - H3
     - The spare flip-flop in scan shift and capture. Its clock, scan enable, scan input and its QN into ``spare_c15_flop1`` stay, so chain 14 keeps its order and length. In capture it now takes the flag's next state instead of 0, and ``rdata_hold_q[3]`` captures through the AO21.
     - medium
     - Integration notes and release notes say that test patterns of 1.3 must be computed again.
     - ``make eco-own-checks`` (scan shift through all 16 chains of the changed netlist)
     - passed
   * - H4
     - Hold at FF into the flag (its own loop of three gates, and ``union_ready`` at a minimum input delay of 0) and into ``rdata_hold_q[3]``, which is on another leaf (1325 and 1311). The plan's figures were before routing and in ``func`` only, and the shift constraints keep hold checks on these pins.
     - needs a run
     - Routed hold at FF in both modes.
     - ``flow/metal_paths.tcl`` on the routed database (flag +41.7 ps, holding register +39.1 ps at FF, record 17) and sign-off ``slack`` of ``torun_pbe_eco`` in ``func`` and ``shift``
     - passed
   * - H5
     - The tie net ``spare_c15_tie_lo`` after 18 of its loads move: it keeps the tie cell and 27 inputs of the cluster's free spares, and every input of the used cells is on a net.
     - holds
     - None needed.
     - sign-off ``structure`` and ``routing`` of ``torun_pbe_eco``
     - passed
   * - H6
     - Antenna on the new wires (longest ``net5488``, 16.3 um of M3 and 4.4 um of M4). The kit's technology and cell LEFs hold no antenna rule, so ``check_antennas`` has nothing to judge.
     - low
     - The documents state that the kit gives no antenna rule. The wires are short.
     - none possible with the kit; sign-off ``antenna`` is N/A
     - not checkable
   * - H7
     - The other loads of every cut and tapped net (``_0294_``, ``_0278_``, ``_0878_``, ``_0205_``, ``net5488``, ``u_cfg_port._060_``, ``_0519_``, the flag's QN): a new load changes no other function, and ``_0519_`` had the holding register's D pin alone.
     - holds
     - None needed.
     - sign-off ``equiv`` and ``rtl`` of ``torun_pbe_eco``
     - passed
   * - H8
     - The eight spare gates against the patch, from the Liberty functions over all 2^20 states of the tapped nets: the flag's next state equals the patched RTL's in every state, and bit 3 of the holding register's input in every state that the 1.3 logic can produce.
     - holds
     - None needed.
     - the reviewer's exhaustive evaluation; sign-off ``equiv`` and ``rtl``
     - passed
   * - H9
     - COUNTER_CLEAR and ``cfg_rst_n`` must leave the flag, and a core reset clear it. No cone input of the flag is CONTROL's decode or write data bit 1, ``cfg_rst_n`` clears the held write flag, and the synchronized reset forces the next state to 0.
     - holds
     - None needed.
     - ``test=output_stall`` on the RTL and in sign-off's gate-level runs
     - passed
   * - H10
     - The held address, write flag and write data bit 3 cross from ``cfg_clk`` into the flag only together with the access decode, the qualified scheme of the existing clears, under the SDC's 869.5 ps bound on the held registers.
     - holds
     - None needed.
     - sign-off ``crossings``, ``exceptions`` and ``slack`` of ``torun_pbe_eco``
     - passed
   * - H11
     - The nine nets lose all their wires and are routed again, so their other loads see more wire (``net5488`` 0.79 to 2.85 fF, its inverter 2.9 to 5.9 fF), on ``union_ready`` paths to ``union_data`` and ``sweep_cycle`` that the plan did not time.
     - medium
     - The plan names the longer wires, and record 17 times every path through the nine nets before and after.
     - ``flow/metal_paths.tcl`` through each net on both layouts (worst through ``net5488`` +141.7 to +122.0 ps at SS), sign-off ``slack``
     - passed
   * - H12
     - The routing session reports two violations among fixed shapes that it does not count (M4 spacing); the release's own route had the same two. The session's clean result says nothing about end-of-line and corner rules against the converted shapes.
     - needs a run
     - The changed layout is judged by sign-off.
     - sign-off ``routing``, ``drc`` and ``lvs`` of ``torun_pbe_eco``
     - passed
   * - H13
     - The plan's text: the used mix is 2 NOR2, 2 NAND2 and 1 inverter, ``_0878_`` has no reset term, ``net5488`` is a sibling of the counter's input inverter and as deep, and the 9 nets include the tie net.
     - low
     - Plan corrected.
     - reading of the plan
     - passed
   * - H14
     - The change's own runs were not yet done at the review: gate-level runs, equivalence, the own checks and the whole sign-off of both configurations.
     - needs a run
     - Whole runs of record 17.
     - ``make signoff`` (both configurations) and the release run
     - run: both configurations fail on their listed mutant row alone (record 17)
   * - J1
     - The plan does not say at which clock the workload runs. Sign-off's power check takes the clock with the most registers at the SDC's period within 1%, and release 1.3's workload ran ``clk`` at 0.870 ns, 8.75% slow against 0.800 ns, so ``power`` and with it ``ir`` would have no valid input and the 140 mW goal would go unmeasured.
     - serious
     - Every bench run takes its clock from ``design.json``, which gives ``clk`` at 0.8 ns, and sign-off adds it to every run. The plan says so (Power and IR drop), and the gating benches take the same period.
     - sign-off ``power`` and ``ir`` of the whole run
     - passed: ``period/clk`` reads 0.8 ns, 135.0 mW and 1.35% (record 19)
   * - J2
     - The margin schedule did not step down: synthesis 56 ps, placement 81 ps, then 26 and 26. Its placement setting came from trial B, and on trial C, the flow it set, the same rule gives 64.1 ps, which rounds to 65 ps and not 55 ps.
     - serious
     - Synthesis and placement both take 65 ps (margins 91, 91, 26, 26 ps). Trial D, built with it, reads synthesis -8.3, placement +14.3, clock tree -0.8 and global route -3.6 ps against sign-off. A setting of 80 ps from trial D's own excess would not settle, since the faster netlist raises the placement's slack again.
     - ``make rc-correlation`` on trial D and on the final layout
     - passed: every stage within 15 ps of sign-off on the final layout (record 19)
   * - J3
     - The input port paths carry hold cells that come out of the smaller port budgets, and the plan budgeted none of them. On release 1.3 the ``vertex_valid`` path into the skid register carried 83 ps of delay cells; on trial C the worst vertex path carried four of 166 ps and read +15.0 ps at sign-off. The plan also named only ``union_ready`` in the port group, whose worst endpoint is the TILES counter, and kept 1.3's budgets of 493.5 and 453.5 ps.
     - minor
     - The plan gives the 800 ps budgets (424 ps for the vertex ports, 384 ps for the union ports, about 364 and 322 ps for the input logic after the clock and setup, 40 ps for the port registers) and counts the hold cells in them. ``make retime`` reports the worst path of each input port group with the hold cells on it.
     - ``make retime`` on the final layout
     - passed: vertex +93.7 ps with two hold cells of 84.8 ps, ``union_ready`` +31.1 ps with two of 66.2 ps (record 19)
   * - J4
     - The group table put the winding carry at over 60 ps, where it has +27.0 ps, gave the sweep control's merge-select endpoints only the scanline add as their fix, rounded the gains to the nearest picosecond rather than up, and miscounted the cells of the worst paths and the SLVT share.
     - minor
     - Table corrected: winding +27.0 ps, the merge select named, gains rounded up, 22 to 29 cells of logic, 465 SLVT cells (0.55%). The table groups an endpoint by its own register or pin, so the ``ce_in`` pins are memory accesses and the ``gate_enable_q`` registers enables, as stated under the table.
     - reading of the plan against ``make retime`` on release 1.3
     - passed
   * - J5
     - The memory figures were wrong: 218 and 240 ps the wrong way round, reads with over 300 ps in hand where the worst has 189.2 ps at 800 ps (256.4 ps for the active list, 158.4 ps on trial C), a 55 ps setup and hold where the derates leave the checks at 50 ps, and 22 cells in front of the worst write where there are 16, one a 113 ps hold cell.
     - minor
     - Plan corrected. The hold cell on the memory address pin is left to hold repair, since trial C writes with +22.3 ps.
     - reading of the plan against the retime report
     - passed
   * - J6
     - The clock loss of 40 to 48 ps was wrong: with the reconvergence credit the paths between registers lose 13 to 35 ps, and only the input port paths, without credit, lose 43 to 44 ps. The loss alone does not explain the placement's excess over sign-off.
     - minor
     - Plan corrected. The rest of the excess is the power recovery of the tree's repair, which gives back all slack over its margin, and the placement setting is taken as measured.
     - ``make rc-correlation`` on the final layout
     - passed: placement +14.3 ps against sign-off (record 19)
   * - J7
     - The interface gave the core reset's minimum as 100 ns, 5 ``cfg_clk`` cycles or 115 ``clk`` cycles. At 800 ps 115 cycles are 92 ns, 4.6 ``cfg_clk`` cycles, too short for the core-in-reset flag to cross.
     - minor
     - Interface corrected to 125 ``clk`` cycles, with the minimum stated as a time. The testbench applies its resets by time (100 ns), so its minimum-length runs stay right at the new clock.
     - ``reset_sweep`` runs of the testbench at 800 ps
     - passed
   * - J8
     - The power estimate scaled the memory adders by 1.087 where they grow by 1.10, and scaled leakage, which the clock does not change. By the parts the expected power is 135.8 mW, so 4.2 mW and not 5 mW are left in the goal of 140 mW.
     - minor
     - Plan corrected (135.8 mW expected, 4.2 mW in hand, about 0.07 mW of leakage from the SLVT cells at TT).
     - sign-off ``power`` and ``goals`` of the whole run
     - passed: 135.0 mW against the goal of 140 mW (record 19)
   * - J9
     - Release 1.3's bounds of 7.4% wire-delay error and 77 overflowing edges were neither carried over nor dropped, and trial C's correlation run failed on its wire-delay row, whose pending figure was 1.3's 7.8%.
     - minor
     - The plan holds the error against the specification's 5% and reports the overflow with 0 as the aim, and drops 1.3's own bounds with its reason. The pending row takes the release's figure.
     - ``make rc-correlation`` on the final layout with ``signoff/pending``
     - passed with the row at 7.5% (record 19)
   * - J10
     - With OUTPUT_STALL in the RTL, c15 is whole again, so the reason given for c16, that release 1.4 used 9 of c15's cells, does not hold for release 2.0.
     - minor
     - Reason restated: the register file is where changes come, two changes of 1.4's size would use up c15, and c14 is 47 um away. The 23 cells count in the placed cells.
     - ``make spare-list`` on the final layout
     - passed: 391 spare cells in 17 clusters, all free (record 19)
   * - K1
     - The read check's room for the queue counted the records that leave the union output in the same cycle. In the middle of a pass of full chunks, each emitting one record, every chunk that emitted held back one read: three reads in four cycles, and one emitting chunk in nine reads would leave the sweep at 90% before any other loss.
     - minor
     - The room is counted after the cycle's two records are taken, which is safe because a taken record always has room in the products.
     - directed stream run (``SWEEP_CYCLES`` exact) and the workload run
     - passed: workload at 96.0%, 255,192 cycles
   * - K2
     - The plan let two records be taken while the skid had room, and a single record or the end-of-tile record could then be taken into a product with nowhere to go.
     - minor
     - Plan corrected to the RTL: nothing is taken, the end-of-tile record included, unless the skid will have room for the beat.
     - assertion ``skid_room`` in every testbench run
     - passed
   * - K3
     - At 8 lanes the read check allows one read in three cycles with no emission at all, 2.67 edges a cycle, fewer than four lanes move.
     - minor
     - With eight lanes each chunk counts at a bound on the records that it can emit, kept from the pass that wrote it, in place of its edge count (plan, Sweep pipeline). The tile ``lane_rate`` moves 6.64 edges a cycle through eight lanes, against 2.51 before and 3.63 through four.
     - ``make bench-lanes8``: every testbench run at eight lanes with the assertion ``emit_within_bound``, and ``make check-lane-rate`` at 6.5 edges a cycle; ``make check-lane-rate-fails``
     - passed
   * - K4
     - The read check also held issue cycles that read nothing, the tail cycle of a pass and the issue of an empty list, and so could delay the next pass by a cycle.
     - minor
     - The sweep control gates only its reads with the check.
     - directed stream run (``SWEEP_CYCLES`` exact)
     - passed
   * - L1
     - With the table read in the cycle of the read, the path from the pass's sequence bit through the table's 128-way read, the bound, ``read_ok`` and the issue into the active list's chip enables misses 800 ps in a synthesis of the eight-lane sweep (-104 ps, against +48 ps before).
     - serious for an eight-lane layout
     - The counts are made in two cycles after the memory write, and the bound of the next cycle's read is prepared a cycle ahead from the sweep control's registered issue state (plan, Sweep pipeline).
     - ``make synth-lanes8``: 800 ps met by synthesis's estimate with 47 ps to spare
     - passed
   * - L2
     - A record that leaves the boundary and ends in the same pass was counted both as leaving and as ending, since ending records counted when marked or on the boundary. The bound reached 1.5 times the emitted records on a tile of small rectangles covered by a larger one that ends with them.
     - minor
     - Records at the smallest y_end count only when on the boundary, and a pass that does not apply the boundary has a bound of 0.
     - ``make bench-lanes8`` with ``emit_within_bound``; the review's stress tiles through the sweep's unit testbench
     - passed
   * - L3
     - The reasoning that a pass's scanline never lies above a chunk's smallest y_end was not stated, and the RTL kept an unreachable branch for it. Two copies of the table were kept, though a register table has no port conflict.
     - minor
     - The plan gives the reason (Sweep pipeline), the branch is replaced by the assertion ``read_below_end``, and one entry a word serves both copies, because a pass forms output chunk j no earlier than it reads chunk j.
     - ``make bench-lanes8`` with ``read_below_end``
     - passed
   * - L4
     - The plan still gave one read in three cycles for eight lanes, and its unit and assertion tables lacked the new unit and assertion. The mutant figures could change with the RTL's text.
     - minor
     - Plan updated (Sweep pipeline, Size, Units and data flow, Verification), and the mutant figures are those of the whole run of the RTL.
     - whole run of record 21
     - passed
