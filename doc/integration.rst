Torun-PBE integration
=====================

Torun-PBE is hardened once as the level ``torun_pbe`` and placed sixteen times on the chip, one block for each writer stripe. The block is a rectangle of 305.856 x 155.520 um. Its vertex stream enters on the west edge and its union stream leaves on the east edge, and every other port is on the south edge. It has one supply pair, ``VDD`` and ``VSS``, with pins on M9, and the 30 x 30 um square at its northeast corner is left free for the chip's process and thermal monitor. The ports and registers are specified in the interface document.

Release 2.2 hands over the block of release 2.1 unchanged: the layout, netlist, views and every figure below are those of release 2.1, rebuilt byte for byte from the RTL of release 2.2, which changes only a build with eight lanes (section Changes in release 2.2). Release 2.1 is a new layout of the block at the 1.25 GHz speed grade, with every segment record held to the read-to-emit bound of 8 cycles (section Changes in release 2.1). The clock, the function at the ports apart from the cycles of the union records, the outline, the pins and pin order are those of release 2.0. The chip team re-times the engines with its views: the pins and outline are unchanged, and the port budgets outside the block are as before. Unless a row names another source, the figures below come from the layout of commit 87ed985 and its whole sign-off run (``make signoff``, run record 20), which ended in SIGNOFF PASS. Sections Changes in release 2.0 to 1.2 describe the earlier releases, whose own figures name their runs.

Hand-off views
--------------

``make handoff`` gathers the views of the routed block into ``build/handoff``, with a manifest that names each file and its checksum. ``make handoff-check`` reads the Liberty views, netlist, SPEF and SDC back in plain STA sessions, holds every port arc of the Liberty views to the flat timing of the same path (Port arcs below), and holds the setup and hold of the netlist, SPEF and SDC to sign-off within 2 ps.

=====================  ====================================================================  ==========================================================
View                   Content                                                               Use at the chip
=====================  ====================================================================  ==========================================================
GDS                    the merged layout, memories included                                  stream-out, chip DRC and LVS
LEF abstract           outline, pins on M4, M5 and M9, obstructions on M1 to M9, with the    floorplan, placement and routing of the chip
                       keep-out left free on M1 to M7
Liberty, SS            timing and power model of the routed block at SS, 0.63 V, 100 C       chip setup timing and synthesis of the logic around it
Liberty, TT            the same at TT, 0.7 V, 25 C                                           chip power
Liberty, FF            the same at FF                                                        chip hold timing
netlist for timing     the routed netlist in Verilog, with scan, without supply pins         flat chip timing with the SPEF, scan pattern generation
netlist for LVS        the same netlist with the supply connections of every cell            chip LVS
SPEF, SS, TT and FF    parasitics extracted from the routed block                            flat chip timing with the netlist
SDC, ``func``          the block's constraints in functional mode, written out resolved      timing the block inside the chip, port budgets
SDC, ``shift``         the same in scan shift                                                scan shift timing
=====================  ====================================================================  ==========================================================

Each Liberty view is written in a session that holds its own corner alone, because a session with several corners loaded gives the fast view the slow clock-to-output and hides hold misses at the chip. The views are written without the driving cell that the SDC puts on the inputs, which would otherwise add its delay to every arc. The three SPEF files hold the same parasitics, since the kit has one set of extraction rules for every corner.

The chip can time the block flat from the netlist and SPEF with the hand-off SDC of the mode and corner, or from its Liberty view. ``make handoff-check`` times the hand-off netlist, SPEF and SDC in a plain STA session that reads nothing else but the kit's Liberty files, and holds its setup and hold WNS in each mode at SS and FF to sign-off's within 2 ps. On the final layout of release 1.3 the largest difference is 0.37 ps (``func`` setup at FF, record 16). The SDC is written for each corner, because the port delays count from the register nearest the mean clock arrival, and that register differs between corners.

Port arcs
~~~~~~~~~

Every port arc of each Liberty view is bounded by the flat timing of the same path. ``make handoff-check`` times every port of the hand-off netlist on sign-off's parasitics of the corner with the ``func`` constraints (their derates, exceptions and case analysis), each port from the edge of its clock at the clock port with no external delay or uncertainty, inputs at zero slew and outputs into 10 fF, and compares each arc of the view at the same point (``build/handoff/arcs.txt`` lists every arc). It fails on an arc that is optimistic by more than 0.5 ps (an output's delay below the flat figure or its minimum delay above it, an input's setup or hold below it), on an arc that is pessimistic by more than the share by which the derates move the flat figure, and on a path that the netlist times and the view has no arc for. The ports without an arc, the 72 reserved bits of ``vertex_data`` (bits 61:26 of each vertex slot), ``cfg_addr[1:0]`` of the word-aligned register address and ``scan_en``, held at 0 in the ``func`` mode, have no timed path in either. ``make handoff-arcs-fails`` shows the check failing on the views as the model writer gives them, which release 1.0 handed off.

The writer gives the clock-to-output arcs without the constraints' derates, leaves part of the output net out of them (after the derate alone, the late arcs of the union outputs of release 1.0.1 still read up to 4.6 ps short at SS), and takes the resets, which the constraints bound by a max delay that ignores clock latency, as setup checks at their synchronizers, crediting the clock tree's insertion delay to the port. The flow therefore scales each output's late delay tables by the late derate (1.05) and its early ones by the early derate (0.95), which the constraints set alike for cells and nets, then shifts each table so that the arc equals the flat arrival of the view session at 10 fF and zero clock slew, and raises the setup of ``rst_n`` and ``cfg_rst_n`` to the delay from the port that their max delay holds (``scripts/handoff.py derate``, with the reason in its text; the written view stays beside the corrected one as ``.lib.written``). The input setup and hold arcs are the writer's own. No port path passes through a memory.

Worst optimism and largest pessimism by port group and corner, hand-off set of release 2.1 (record 20) (positive optimism is a view kinder than the flat figure; the share is the most by which the derates move that arc):

======  =============  ====  =========  ==============================  ==========  ==============================  ======
Corner  Port group     Arcs   Optimism  Worst arc                        Pessimism  Most pessimistic arc             Share
======  =============  ====  =========  ==============================  ==========  ==============================  ======
SS      vertex          116       +0.1  ``vertex_ready`` delay                 5.7  ``vertex_data[74]`` hold          21.1
SS      union           260       +0.1  ``union_data[38]`` min_delay           5.0  ``union_ready`` hold              20.0
SS      register port   155       +0.0  ``cfg_rdata[6]`` min_delay             0.5  ``cfg_req`` hold                   5.1
SS      scan             64       +0.1  ``scan_out[3]`` min_delay              0.1  ``scan_out[4]`` min_delay         25.1
SS      reset             1       +0.0  ``rst_n`` setup                        0.0  ``rst_n`` setup                    1.7
TT      vertex          116       +0.1  ``vertex_ready`` min_delay             4.4  ``vertex_data[74]`` hold          15.6
TT      union           260       +0.1  ``union_data[50]`` min_delay           3.9  ``union_ready`` hold              15.1
TT      register port   155       +0.0  ``cfg_rdata[11]`` min_delay            0.4  ``cfg_req`` hold                   3.8
TT      scan             64       +0.1  ``scan_out[5]`` min_delay              0.2  ``scan_out[0]`` delay             15.5
TT      reset             1       +0.0  ``rst_n`` setup                        0.0  ``rst_n`` setup                    1.2
FF      vertex          116       +0.0  ``vertex_data[11]`` setup              3.9  ``vertex_data[74]`` hold          12.5
FF      union           260       +0.1  ``union_data[49]`` min_delay           3.3  ``union_ready`` hold              12.3
FF      register port   155       +0.0  ``cfg_rdata[4]`` min_delay             0.2  ``cfg_req`` hold                   3.0
FF      scan             64       +0.1  ``scan_out[14]`` min_delay             0.1  ``scan_out[5]`` delay             14.7
FF      reset             1       +0.0  ``rst_n`` setup                        0.0  ``rst_n`` setup                    0.9
======  =============  ====  =========  ==============================  ==========  ==============================  ======

The same for the views as written, as release 1.0 handed them off (layout of commit 937ae9c; the views as written of the layout of 1.1 fail in the same way, with 1,080 arcs off):

======  =============  ====  =========  ==============================  ==========  ==============================  ======
Corner  Port group     Arcs   Optimism  Worst arc                        Pessimism  Most pessimistic arc             Share
======  =============  ====  =========  ==============================  ==========  ==============================  ======
SS      vertex          116      +29.0  ``vertex_ready`` delay                10.6  ``vertex_data[63]`` hold          20.3
SS      union           260      +33.3  ``union_data[73]`` delay               0.6  ``union_ready`` hold              19.0
SS      register port   155      +23.0  ``cfg_rst_n`` setup                    0.5  ``cfg_req`` hold                   4.0
SS      scan             64      +43.0  ``scan_out[6]`` delay                  1.4  ``scan_out[15]`` min_delay         9.4
SS      reset             1     +257.7  ``rst_n`` setup                        0.0  ``rst_n`` setup                    1.5
TT      vertex          116      +20.9  ``vertex_ready`` delay                 8.3  ``vertex_data[63]`` hold          15.6
TT      union           260      +23.4  ``union_data[9]`` delay                0.8  ``union_ready`` hold              14.3
TT      register port   155      +17.8  ``cfg_rst_n`` setup                    0.4  ``cfg_req`` hold                   2.9
TT      scan             64      +31.3  ``scan_out[7]`` delay                  1.9  ``scan_out[15]`` min_delay         6.7
TT      reset             1     +195.5  ``rst_n`` setup                        0.0  ``rst_n`` setup                    1.1
FF      vertex          116      +16.2  ``vertex_ready`` delay                 6.4  ``vertex_data[63]`` hold          12.4
FF      union           260      +17.9  ``union_data[73]`` delay               0.0  ``union_ready`` setup             16.2
FF      register port   155      +14.9  ``cfg_rst_n`` setup                    0.2  ``cfg_req`` hold                   2.3
FF      scan             64      +25.6  ``scan_out[9]`` delay                  2.2  ``scan_out[15]`` min_delay         5.2
FF      reset             1     +159.0  ``rst_n`` setup                        0.0  ``rst_n`` setup                    0.9
======  =============  ====  =========  ==============================  ==========  ==============================  ======

The largest pessimism left is 5.7 ps, on the hold of ``vertex_data[74]`` at SS, within that arc's 21.1 ps share: the input arcs keep the derates of both the data and the clock path, as the flat figure does. A chip that times the block from its Liberty views times it no more kindly than the flat netlist with SPEF does, at the point where the check reads the arcs; at other loads and slews the tables keep the writer's shape with the derate's share.

Clocks
------

===========  ==============================  ================
Clock        Functional mode                 Scan shift
===========  ==============================  ================
``clk``      800 ps (1.25 GHz)               10 ns (100 MHz)
``cfg_clk``  20 ns, asynchronous to ``clk``  10 ns (100 MHz)
===========  ==============================  ================

The block's clock trees start at its clock pins, and the chip's tree must be balanced to their insertion delay. The port budgets count from the mean clock arrival at the block's registers, so the chip's registers that talk to the block should see their clock at the same time as that mean. The chip's clock must therefore reach the block's clock pin earlier than its own registers by the mean insertion delay below, at each corner.

=====================  ======  =======  ========  =========  ========  ========
Clock, sinks           Corner  Pins     Earliest  Mean       Latest    Spread
=====================  ======  =======  ========  =========  ========  ========
``clk``, registers     SS      14,058   285.4 ps  313.3 ps   359.3 ps  73.9 ps
``clk``, registers     FF      14,058   168.0 ps  187.4 ps   212.7 ps  44.7 ps
``clk``, memories      SS      20       315.4 ps  346.6 ps   386.8 ps  71.4 ps
``clk``, memories      FF      20       184.4 ps  203.6 ps   227.4 ps  43.0 ps
``cfg_clk``            SS      84       55.2 ps   60.4 ps    65.6 ps   10.4 ps
``cfg_clk``            FF      84       32.6 ps   35.5 ps    38.6 ps   6.0 ps
=====================  ======  =======  ========  =========  ========  ========

The table is that of release 2.1 (record 20, commit 87ed985): ``make clock-insertion`` on the final layout and the parasitics of its whole sign-off run. The register sinks include the 34 spare flops and the 20 enable registers of the memory clock gates. The memories hang on the ``clk`` tree through their clock gates, each gate in the place of a leaf buffer near its memory, and their clock pins are not balanced with the registers; the chip does not see them, since no port path passes through a memory. The earliest arrival is early-derated and the latest late-derated, so the spread holds the 5% on-chip variation as well as the skew. Sign-off reads the mean arrival of ``clk`` as 313.3 ps at SS, 233.4 ps at TT and 187.4 ps at FF, its skew as 30.6 ps, and the worst port register 8.8 ps from the mean at SS, against 40 ps (5% of 800 ps). Release 2.0 had means of 308.1 ps (SS) and 183.4 ps (FF) at the registers.

``make clock-insertion`` runs ``flow/clock_insertion.tcl`` in the router, one corner in each session, on the routed database (``6_final.odb``) with sign-off's parasitics (``INSERTION_SIGNOFF``, the run of ``make signoff`` by default) and the ``func`` SDC, and writes ``build/insertion/insertion.txt``. The clock pins are driven by the SDC's ``BUFx4_ASAP7_75t_L``, as in sign-off, and the register means agree with sign-off's to 0.1 ps.

Resets
------

=============  ==================================================
Reset          Minimum length
=============  ==================================================
``rst_n``      100 ns (5 ``cfg_clk`` cycles, 125 ``clk`` cycles)
``cfg_rst_n``  80 ns (4 ``cfg_clk`` cycles)
=============  ==================================================

Both resets are active low and may be asserted and released asynchronously to the clocks. Each reset acts through a two-stage synchronizer of its own clock, and the register port's handshake spans both domains, so both clocks must run during either reset. The resets may be asserted alone, together or in either order. The length of ``rst_n`` is set by the core-in-reset flag, which must cross into ``cfg_clk`` before the core leaves reset. The behaviour of the ports around each reset is given in the interface document, section Resets.

Two consequences of that behaviour concern the chip. The requester on the register port must be reset by ``cfg_rst_n`` as well, because a request held high across a reset of the port alone is taken again as a new access, and a write that the core had already performed is then performed twice. An access that the core performed just before ``rst_n`` fell can still be acknowledged after the fall, with data from before the reset and within the bound that the interface gives (interface, Resets), because the core's acknowledge can reach the port's synchronizer ahead of the core-in-reset flag.

Each reset pin is bounded to one period of the fastest clock in its mode (800 ps in ``func``, 10 ns in ``shift``) from the pin to its synchronizer, so the chip's reset tree only has to meet the minimum length and reach the pin.

Port timing
-----------

The budgets are the specification's. They are counted from the mean arrival of the clock at the block's registers, and every port is registered next to its pin. The outside share is what the chip may spend between the block's pin and the register beyond it. The inside share is the period less the outside share and the 26 ps setup uncertainty.

===================  ===========  ========  =======  =========
Ports                Clock        Period    Outside  Inside
===================  ===========  ========  =======  =========
``vertex_*``         ``clk``      800 ps    350 ps   424 ps
``union_*``          ``clk``      800 ps    390 ps   384 ps
``cfg_*``            ``cfg_clk``  20 ns     8 ns     11.974 ns
``scan_*`` in shift  each clock   10 ns     4 ns     5.974 ns
===================  ===========  ========  =======  =========

The budgets hold at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation on cells and nets. In scan shift the other ports are timed at 4 ns outside. Hold is met inside the block with no delay outside, so the chip needs no hold delay at these ports beyond what its own clock skew to the block requires.

Every input, the clocks included, is timed as driven by a ``BUFx4_ASAP7_75t_L``, and every output as loaded with 10 fF. The chip must drive each input at least as strongly and keep each output load at or below 10 fF, which in practice means a buffer or register next to the pin on the chip's side.

Pins
----

Every signal pin is a 0.084 x 0.024 um shape at the die edge, on M4 on the west and east edges and on M5 on the south edge. The positions are pin centres from the block's southwest corner. The bits of a bus are not in index order along the edge, and the LEF abstract gives every pin's exact place.

=========================================================  ======  =====  ====  =================================
Ports                                                      Edge    Layer  Pins  Position (um)
=========================================================  ======  =====  ====  =================================
``vertex_data``, ``vertex_valid``, ``vertex_ready``        west    M4     130   x = 0.042, y = 50.988 to 104.556
``union_data``, ``union_valid``, ``union_ready``           east    M4     130   x = 305.814, y = 50.988 to 95.724
``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,   south   M5     79    y = 0.042, x = 275.724 to 301.548
``cfg_ack``, ``cfg_rdata``
``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``             south   M5     4     see below
``scan_en``, ``scan_in``, ``scan_out``                     south   M5     33    see below
=========================================================  ======  =====  ====  =================================

================  =====  ====================
Pin               Edge   Position (um)
================  =====  ====================
``clk``           south  x = 275.628
``rst_n``         south  x = 275.532
``cfg_clk``       south  x = 290.988
``cfg_rst_n``     south  x = 285.900
``cfg_req``       south  x = 286.572
``cfg_write``     south  x = 289.740
``cfg_ack``       south  x = 287.532
``scan_en``       south  x = 206.220
``vertex_valid``  west   y = 75.180
``vertex_ready``  west   y = 74.796
``union_valid``   east   y = 55.596
``union_ready``   east   y = 56.748
================  =====  ====================

The scan pins enter at the south mouths of the pin channels between the south memories, three chains to each edge-table channel and the rest to the active-list channel.

=======  ==============================  ==============================
Chains   ``scan_in`` x (um)              ``scan_out`` x (um)
=======  ==============================  ==============================
0 to 2   19.884, 19.980, 20.076          22.284, 22.476, 22.572
3 to 5   61.836, 61.932, 62.028          64.236, 64.428, 64.524
6 to 8   103.692, 103.788, 103.884       108.204, 108.108, 108.300
9 to 11  145.836, 145.644, 145.740       150.636, 150.444, 150.540
12, 13   206.604, 206.316                216.012, 216.108
14, 15   206.412, 206.508                216.300, 216.396
=======  ==============================  ==============================

The supply pins are the block's M9 straps, 14 for each net, 1.6 um wide, running from y = 2.151 to 153.369 um at a pitch of 21.6 um. The ``VDD`` straps are centred at x = 7.36 + 21.6 k um and the ``VSS`` straps at x = 4.16 + 21.6 k um, for k = 0 to 13.

Keep-out
--------

The keep-out is the square from (275.856, 125.520) to (305.856, 155.520) um, 30 x 30 um at the northeast corner of the die. It holds no cell of the block and no wire of the block on M1 to M7, the block's own supply grid below M8 included. Inside the block the routing obstruction is 1 um wider on its south and west sides, so the block's nearest wire stays at least 1 um from the square. The chip places its process and thermal monitor there and routes to it on M1 to M7 from the north or east, where the block has no pins. The block's M8 and M9 supply straps pass over the square, and the monitor may take its supply from them.

Layers and supply
-----------------

The block's signals use M1 to M7. M8 and M9 carry only the block's supply straps, and the ``VDD`` and ``VSS`` pins are the M9 straps. No chip signal can cross the block, since every signal layer is the block's own.

The specification holds the static drop to 3% of the supply on each rail, at sign-off's typical power corner (0.7 V, so 21 mV), with 3 mW added to each ``fakeram_256x64`` and 6 mW to each ``fakeram7_64x256``. The block's own analysis takes its M9 pins as ideal sources, so the chip's drop from its bumps to those pins adds to the block's, and the chip's grid gets what the block leaves of the 3%:

=====  ===============================  ==========================
Rail   Block, M9 pins to worst cell     Left for the chip's grid
=====  ===============================  ==========================
VDD    1.94% (13.6 mV)                  1.06% (7.4 mV)
VSS    2.23% (15.6 mV)                  0.77% (5.4 mV)
=====  ===============================  ==========================

The worst point of both rails is the clock buffer of edge-table bank 5, at (108.7, 153.1) um in the pin channel at the north core edge. The drop is computed with the block's power on the sustained workload at TT, 180.5 mW of which 137.4 mW are the memories, and it is an estimate because the memories' power rests on their typical-only views and the added figures above. These figures are of release 1.2; release 1.3 draws 124.3 mW on the workload (81.1 mW memories), and sign-off reads its static drop as 1.45% on VDD (10.2 mV) and 1.36% on VSS (9.5 mV), which leaves the chip's grid 1.55% and 1.64% (record 16). Release 2.0 draws 135.0 mW on the workload at 800 ps (88.9 mW memories, with 3.3 and 6.6 mW added a memory), and sign-off reads its static drop as 1.34% on VDD (9.37 mV) and 1.35% on VSS (9.47 mV), both worst at active-list macro 0 (188.6, 130.0 um), which leaves the chip's grid 1.66% and 1.65% (record 19). Release 2.1 draws 135.5 mW on the workload (88.9 mW memories), and sign-off reads its static drop as 1.53% on VDD (10.7 mV, at 237.9, 128.8 um) and 1.55% on VSS (10.8 mV, at 237.2, 144.2 um), which leaves the chip's grid 1.47% and 1.45% (record 20).

Scan
----

The block has full scan with muxed scan flip-flops in 16 chains. In scan shift both clocks run at 10 ns with ``scan_en`` high, which also forces the lane clock gates on. In functional mode ``scan_en`` must be held at 0, since the functional timing is closed with it constant.

======  ===========  =========  ==================================
Chain   Clock        Length     Ports
======  ===========  =========  ==================================
0       ``clk``      937        ``scan_in[0]``, ``scan_out[0]``
1       ``clk``      937        ``scan_in[1]``, ``scan_out[1]``
2       ``clk``      937        ``scan_in[2]``, ``scan_out[2]``
3       ``clk``      937        ``scan_in[3]``, ``scan_out[3]``
4       ``clk``      938        ``scan_in[4]``, ``scan_out[4]``
5       ``clk``      937        ``scan_in[5]``, ``scan_out[5]``
6       ``clk``      937        ``scan_in[6]``, ``scan_out[6]``
7       ``clk``      937        ``scan_in[7]``, ``scan_out[7]``
8       ``clk``      936        ``scan_in[8]``, ``scan_out[8]``
9       ``clk``      938        ``scan_in[9]``, ``scan_out[9]``
10      ``clk``      937        ``scan_in[10]``, ``scan_out[10]``
11      ``clk``      937        ``scan_in[11]``, ``scan_out[11]``
12      ``clk``      937        ``scan_in[12]``, ``scan_out[12]``
13      ``clk``      938        ``scan_in[13]``, ``scan_out[13]``
14      ``clk``      938        ``scan_in[14]``, ``scan_out[14]``
15      ``cfg_clk``  84         ``scan_in[15]``, ``scan_out[15]``
======  ===========  =========  ==================================

The chains hold all 14,142 registers of release 2.1 (the 14,088 of the RTL's function, the 20 enable registers of the memory clock gates and the 34 spare registers), as the scan stitch and the re-order after the clock tree of the layout of record 20 left them (``scan/scan_chains.txt`` and the scan connections of the hand-off netlist). No chain mixes clocks or ends on a synchronizer's first stage. The kit's scan flip-flops have only an inverted output, so the polarity of the data alternates along a chain. The order of every chain is given by the scan connections of the hand-off netlist, and its first and last registers by ``scan/scan_chains.txt``.

Changes in release 2.2
----------------------

Release 2.2 changes the union output's read check for a build with ``LANES`` = 8, which is not laid out (plan, Sweep pipeline). With four lanes, as the block is built, its RTL synthesizes to release 2.1's netlist byte for byte, and the flow rebuilds release 2.1's layout byte for byte (final DEF MD5 ``03b1ea70``, run record 21). The hand-off files name release 2.2, and their netlist, constraints and views are otherwise those of release 2.1. The chip needs no change.

Changes in release 2.1
----------------------

Release 2.1 is a new layout of the same block for the same place in the chip, at 800 ps, whose union output holds every segment record to the read-to-emit bound (interface, Read latency bound). Its outline, pins and pin order are those of release 1.3, as sign-off's frozen check holds them (``ports``, ``pins``, ``pin_order``, ``outline``), so the chip's floorplan is unchanged. Every cell, wire and chain is new.

=====================  =========================================================================================================
Item                   Change
=====================  =========================================================================================================
read latency           every segment record reaches ``union_data`` within 8 cycles (6.4 ns) of its chunk's read while
                       ``union_ready`` is high; release 2.0 held only the first two records of a chunk, up to 11 cycles
Liberty views          written at 800 ps, one corner a session; ``make handoff-check`` holds them within 0.19 ps of sign-off
                       on every mode and corner, with no port-arc fault in 1,788 arcs (record 20)
union stream           the records and their order are as before; a record can leave 5 cycles after its read, so the
                       cycles of the beats differ from 2.0's, and a read waits where the sweep stalled before
port timing            the outside shares are unchanged (350 ps vertex, 390 ps union, 8 ns register port); the port
                       registers lie within 8.8 ps of the mean arrival at SS
register map           that of release 2.0; ``SWEEP_CYCLES`` of a tile can differ from 2.0's by a few cycles
power and drop         135.5 mW on the workload at 800 ps, 88.9 mW of it in the memories (an estimate); static drop 1.55%
                       on the worst rail
clock insertion        313.3 ps mean at the registers at SS, 187.4 ps at FF (5.2 and 4.0 ps later than 2.0)
scan                   new chains of 14,142 registers; patterns must be generated again
spares                 391 cells in 17 clusters, in the places of release 2.0 (section Spare cells); all free
Vt                     12,797 SLVT cells of 87,316 placed (14.7% of instances), against 5,887 in 2.0
=====================  =========================================================================================================

Changes in release 2.0
----------------------

Release 2.0 is a new layout of the same block for the same place in the chip, at 800 ps. Its outline, its pins' shapes and layers and their order along each edge are those of release 1.3, as sign-off's frozen check holds them against release 1.3's final DEF (``ports``, ``pins``, ``pin_order``, ``outline``), so the chip's floorplan is unchanged. Every cell, wire and chain is new.

=====================  =========================================================================================================
Item                   Change
=====================  =========================================================================================================
clock                  ``clk`` at 800 ps (1.25 GHz) in ``func``; ``cfg_clk`` and scan shift unchanged
port timing            the outside shares are unchanged (350 ps vertex, 390 ps union, 8 ns register port), so the block keeps
                       424 and 384 ps inside; the port registers lie within 12.3 ps of the mean arrival at SS
Liberty views          written at 800 ps, one corner a session; ``make handoff-check`` holds them within 0.03 ps of sign-off
                       on every mode and corner, with no port-arc fault in 1,788 arcs (record 19)
register map           that of release 1.4 (STATUS bit 3, OUTPUT_STALL), now in the RTL
power and drop         135.0 mW on the workload at 800 ps, 88.9 mW of it in the memories (an estimate); static drop 1.35%
                       on the worst rail
clock insertion        308.1 ps mean at the registers at SS, 183.4 ps at FF (5.3 and 4.3 ps later than 1.3)
scan                   new chains, 944 or 945 registers on chains 0 to 14 and 84 on chain 15; patterns must be generated
                       again
spares                 391 cells in 17 clusters, c16 the second one of the register file (section Spare cells); all free
Vt                     5,887 SLVT cells of 83,854 placed (7.0% of instances), against 465 in 1.3
=====================  =========================================================================================================

Changes in release 1.4
----------------------

Release 1.4 is the layout of release 1.3 with a metal-only change that adds STATUS bit 3, OUTPUT_STALL (interface, Register map; plan, Metal-only change of release 1.4). Every cell of 1.3, fill included, keeps its master, place and orientation, the clock tree keeps its cells and sinks, and the pins and outline are those of 1.3, as the change's frozen check holds them against 1.3's final DEF (record 17). Nine spare cells of cluster c15 are joined to the register file's logic, and 17 nets are routed again on M1 to M4. For the chip:

=====================  =========================================================================================================
Item                   Change
=====================  =========================================================================================================
masks made again       M1, V1, M2, V2, M3, V3 and M4 (seven masks); every base layer, V4 to M9, V9 and Pad are unchanged
register map           STATUS (0x008) bit 3, OUTPUT_STALL: set by every ``clk`` edge with ``union_valid`` high and ``union_ready``
                       low, cleared by a write of 1, a set winning; reset 0; every other register and bit as in 1.3
spares used            ``spare_c15_nand0``, ``nand1``, ``nor0``, ``nor1``, ``inv0``, ``or0``, ``ao210``, ``oai210`` and
                       ``flop0`` (the flag); 359 spare cells left, 14 of them in c15 and the 15 other clusters whole
ports and timing       ports, pins, budgets and port registers unchanged; the hand-off views of 1.4 replace those of 1.3,
                       and ``make handoff-check`` holds them within 0.70 ps of sign-off with no port-arc fault (record 17)
scan                   the chains keep their order and lengths; the flag is ``spare_c15_flop0`` in chain 14, which now captures
                       the flag's next state, so test patterns of 1.3 must be computed again
power, drop, area      as in 1.3 within the figures' rounding: 124.3 mW on the workload, 1.45% worst rail, 84,715 placed cells
=====================  =========================================================================================================

Changes in release 1.3
----------------------

Release 1.3 is a new layout of the same block for the same place in the chip. Its outline, its pins' shapes and layers and their order along each edge are those of release 1.2, as sign-off's frozen check holds them against release 1.2's final DEF (``ports``, ``pins``, ``pin_order`` and ``outline``, record 16), so the chip's floorplan takes it unchanged. For the chip:

=====================  =========================================================================================================
Item                   Change
=====================  =========================================================================================================
outline and pins       unchanged: die 305.856 x 155.520 um, every pin's shape, layer and place and the order along each edge as
                       in 1.2 (sign-off ``frozen``: ``ports``, ``pins``, ``pin_order`` and ``outline`` pass against 1.2's final DEF)
power                  124.3 mW on the workload in place of 180.6 mW, of which 81.1 mW are the memories (137.4 mW); the memories
                       are clocked only in cycles that access them, so the saving follows the traffic, and the power of an idle
                       block falls the most; every memory figure is an estimate on typical-only views
static drop            1.45% (worst rail) in place of 2.23%, at the lower power
scan                   16 chains as before, with 944 or 945 registers on chains 0 to 14 and 84 on chain 15, in a new order;
                       the memories' clocks are stopped while ``scan_en`` is high, so a shift never writes a memory, and the
                       memories' contents are undefined after a scan test (interface, Scan)
port timing            budgets and port registers as in 1.2: the worst ``clk`` port register lies 8.5 ps from the mean arrival
                       at SS (``make check-clocks``), the mean arrival is 302.9 ps at SS and 179.1 ps at FF (sign-off
                       ``clocks``); the hand-off views of 1.3 replace those of 1.2
spare cells            368 cells in 16 clusters for metal-only changes (Spare cells below)
cells and area         84,715 placed cells (87,676), 11,919 um2 of cells (12,089 um2), 64.8% routed utilization
=====================  =========================================================================================================

Spare cells
-----------

The block holds 391 spare cells for metal-only changes in 17 clusters, placed and fixed before the logic. Clusters c00 to c15 stand where release 1.3 placed them, and c16 is the register file's second cluster, 9.0 um from the centroid of ``u_registers`` and 12.1 um from c15. Each cluster holds two scan flip-flops ``SDFHx1_ASAP7_75t_L``, three each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``, two ``BUFx2``, one each of ``XOR2x1``, ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1`` and ``OAI22x1`` (all ``_ASAP7_75t_L``), and one ``TIELOx1_ASAP7_75t_L``, in a block four rows high at the site below. The cells are named ``spare_<cluster>_<kind><n>`` (for example ``spare_c09_nand0``), the tie cell ``spare_<cluster>_tie0`` and its net ``spare_<cluster>_tie_lo``. Every input of a gate is on the tie net and every output is open; a change reconnects them in metal. The spare flip-flops are clocked by ``clk``, take the scan enable, have D on the tie net and sit on the scan chains like other registers, so a change that uses one also takes it out of its chain or leaves it there. ``make spare-list`` writes the list of every spare with its master and place from the final DEF (``build/spares/spares.rst``).

=======  ===================  ==========  ==========  ======================================
Cluster  Unit                 x (um)      y (um)      Serves
=======  ===================  ==========  ==========  ======================================
c00      ``u_edge_builder``   29.268      60.750      u_edge_builder
c01      ``u_edge_builder``   35.532      95.310      u_edge_builder
c02      ``u_edge_sort``      87.642      59.670      u_edge_sort
c03      ``u_edge_sort``      73.602      82.350      u_edge_sort
c04      ``u_edge_table``     89.802      95.580      u_edge_table
c05      ``u_insert_sorter``  141.912     59.940      u_insert_sorter
c06      ``u_insert_sorter``  135.108     91.260      u_insert_sorter
c07      ``u_insert_sorter``  177.282     79.110      u_insert_sorter
c08      ``u_sweep``          222.102     41.040      u_sweep
c09      ``u_sweep``          214.974     76.140      sweep control
c10      ``u_sweep``          223.182     92.610      u_sweep
c11      ``u_sweep``          222.588     127.440     u_sweep
c12      ``u_sweep``          252.990     67.230      u_sweep
c13      ``u_sweep``          262.224     90.990      sweep control
c14      ``u_sweep``          288.036     66.150      u_sweep
c15      ``u_registers``      294.462     18.900      register file (``u_registers``, ``u_cfg_port``)
c16      ``u_registers``      297.702     30.510      register file, second cluster
=======  ===================  ==========  ==========  ======================================

Gates and tie cells are ``dont_touch`` in the database, so repair left them as placed. A change that needs more than a cluster's cells nearby, such as the patch of release 1.2 (196 cells with 33 registers), needs a functional ECO and not the spares.

Changes in release 1.2
----------------------

Release 1.2 is the layout of release 1.1 with a functional ECO (plan, Functional ECO of release 1.2). Outline, pins, pin order, grid, placement of every cell of 1.1 and the clock tree above the register file's leaves are those of 1.1, and signals changed on M1 to M7 alone, as the ECO's frozen check holds them. For the chip:

=====================  =========================================================================================================
Item                   Change
=====================  =========================================================================================================
register map           STALL_CYCLES at 0x028, read only, reset 0; COUNTER_CLEAR clears it with EDGES_MOVED and SWEEP_CYCLES;
                       ``cfg_rst_n`` alone leaves it (interface, Register map and Counters and the edge of an access)
scan                   chain 14 has 972 registers in place of 939, the 33 new ones after ``u_registers.sweep_cycles_q[6]``;
                       every other chain is unchanged
port timing            ``union_ready`` gains one load at its input buffer's net, the stall register next to the east edge;
                       every port's budget holds (sign-off ``slack`` and ``clocks``, record 12), and ``make handoff-check``
                       holds the views of 1.2 to the flat timing (record 13: optimism at most 0.2 ps, ``union_ready``'s hold arcs 19.5 ps pessimistic at SS within their share)
clock                  insertion delay and port-register spread as in 1.1: the ``clk`` port registers lie within 9.1 ps
                       of the mean arrival at SS; the new registers arrive within the register file's spread of 1.1
power and drop         180.6 mW on the workload in place of 180.5 mW; the static drop stays 1.94% on VDD and 2.23% on VSS
area                   242 cells more (87,676 placed), 12,089 um2 of cells in place of 12,060 um2; the die is unchanged
=====================  =========================================================================================================

The hand-off of 1.2 is built from the changed block by that release's commit, 314b2f3 (``make signoff``, or ``make handoff`` with the ECO's files, ``eco/eco.mk``), and its manifest names it in ``BLOCK.txt``.

What is not characterised
-------------------------

- The memories' Liberty views are typical-only (0.7 V, 25 C). At SS and FF they are timed with the typical figures and a 10% derate, so every arc of the Liberty views that passes through a memory, and every power and drop figure that includes the memories, is an estimate. Sign-off's worst setup path at SS runs between registers of the sweep control and a lane and touches no memory. Paths through the memories are estimates.
- The three SPEF files come from one set of extraction rules, so the corners differ only in the cells, not in the wires.
- Sign-off timing reads the coupling capacitance of the SPEF as capacitance to ground, so crosstalk delay and noise are not analysed.
- The power figures use activity from a simulation without cell delays, so glitch power is left out.
