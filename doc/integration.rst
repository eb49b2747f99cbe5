Torun-PBE integration
=====================

Torun-PBE is hardened once as the level ``torun_pbe`` and placed sixteen times on the chip, one block for each writer stripe. The block is a rectangle of 305.856 x 155.520 um. Its vertex stream enters on the west edge and its union stream leaves on the east edge, and every other port is on the south edge. It has one supply pair, ``VDD`` and ``VSS``, with pins on M9, and the 30 x 30 um square at its northeast corner is left free for the chip's process and thermal monitor. The ports and registers are specified in the interface document.

The figures below come from the layout of commit 9c994b5 and its whole sign-off run (``make signoff``, SIGNOFF PASS with 28 checks), unless a row names another source.

Hand-off views
--------------

``make handoff`` gathers the views of the routed block into ``build/handoff``, with a manifest that names each file and its checksum. ``make handoff-check`` reads the Liberty views, netlist, SPEF and SDC back in a plain STA session and compares the port arcs with sign-off's timing of the block, which must agree within 2 ps.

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

The chip can time the block from its Liberty view alone, or flat from the netlist and SPEF with the block's SDC. Both give the same port arcs within the 2 ps that ``make handoff-check`` holds them to.

Port arcs
~~~~~~~~~

The table holds the worst arc of each port group in the SS and FF Liberty views against sign-off's timing of the same paths, from ``make handoff-check``.

===========================  =========  ===========  ===========  ==========
Ports                        Arc        Liberty      Sign-off     Difference
===========================  =========  ===========  ===========  ==========
``vertex_*`` inputs          setup
``vertex_ready``             clock-out
``union_ready``              setup
``union_*`` outputs          clock-out
``cfg_*`` inputs             setup
``cfg_ack``, ``cfg_rdata``   clock-out
===========================  =========  ===========  ===========  ==========

Clocks
------

===========  ==============================  ================
Clock        Functional mode                 Scan shift
===========  ==============================  ================
``clk``      869.5 ps (1.15 GHz)             10 ns (100 MHz)
``cfg_clk``  20 ns, asynchronous to ``clk``  10 ns (100 MHz)
===========  ==============================  ================

The block's clock trees start at its clock pins, and the chip's tree must be balanced to their insertion delay. The port budgets count from the mean clock arrival at the block's registers, so the chip's registers that talk to the block should see their clock at the same time as that mean. The chip's clock must therefore reach the block's clock pin earlier than its own registers by the mean insertion delay below, at each corner.

===========  ======  =========  ========  =========  ========  ========
Clock        Corner  Sinks      Earliest  Mean       Latest    Spread
===========  ======  =========  ========  =========  ========  ========
``clk``      SS      14,077     271.2 ps  298.3 ps   331.9 ps  60.7 ps
``clk``      FF      14,077     160.7 ps  177.1 ps   196.0 ps  35.3 ps
``cfg_clk``  SS      84         56.7 ps   61.9 ps    67.4 ps   10.7 ps
``cfg_clk``  FF      84         33.7 ps   36.8 ps    40.1 ps   6.4 ps
===========  ======  =========  ========  =========  ========  ========

The sinks are the registers. The 20 memory clock pins hang on the ``clk`` tree beside the registers that they talk to and arrive at 291.1 to 362.3 ps (mean 330.3 ps) at SS and 173.8 to 212.4 ps (mean 193.1 ps) at FF. The earliest arrival is early-derated and the latest late-derated, so the spread holds the 5% on-chip variation as well as the skew. Sign-off reads the mean arrival at TT as 221.6 ps for ``clk`` and 45.9 ps for ``cfg_clk``, and the worst port register lies 5.2 ps from the mean of ``clk`` at SS.

These figures were measured on the routed database (``6_final.odb``) with sign-off's parasitics and the ``func`` SDC, one corner in each session, by ``flow/clock_insertion.tcl`` in the router. The session reads the corner's libraries from ``INSERTION_LIBS``, the database, SPEF and SDC from ``LAYOUT_ODB``, ``LAYOUT_SPEF`` and ``LAYOUT_SDC``, and the corner's name from ``INSERTION_CORNER``. The clock pins are driven by the SDC's ``BUFx4_ASAP7_75t_L``, as in sign-off, and the means agree with sign-off's to 0.1 ps.

Resets
------

=============  ==================================================
Reset          Minimum length
=============  ==================================================
``rst_n``      100 ns (5 ``cfg_clk`` cycles, 115 ``clk`` cycles)
``cfg_rst_n``  80 ns (4 ``cfg_clk`` cycles)
=============  ==================================================

Both resets are active low and may be asserted and released asynchronously to the clocks. Each reset acts through a two-stage synchronizer of its own clock, and the register port's handshake spans both domains, so both clocks must run during either reset. The resets may be asserted alone, together or in either order. The length of ``rst_n`` is set by the core-in-reset flag, which must cross into ``cfg_clk`` before the core leaves reset. The behaviour of the ports around each reset is given in the interface document, section Resets.

Two consequences of that behaviour concern the chip. The requester on the register port must be reset by ``cfg_rst_n`` as well, because a request held high across a reset of the port alone is taken again as a new access, and a write that the core had already performed is then performed twice. An access that the core performed just before ``rst_n`` fell can still be acknowledged, with data from before the reset, up to three ``cfg_clk`` cycles after the fall, because the core's acknowledge can reach the port's synchronizer ahead of the core-in-reset flag.

Each reset pin is bounded to one period of the fastest clock in its mode (869.5 ps in ``func``, 10 ns in ``shift``) from the pin to its synchronizer, so the chip's reset tree only has to meet the minimum length and reach the pin.

Port timing
-----------

The budgets are the specification's. They are counted from the mean arrival of the clock at the block's registers, and every port is registered next to its pin. The outside share is what the chip may spend between the block's pin and the register beyond it. The inside share is the period less the outside share and the 26 ps setup uncertainty.

===================  ===========  ========  =======  =========
Ports                Clock        Period    Outside  Inside
===================  ===========  ========  =======  =========
``vertex_*``         ``clk``      869.5 ps  350 ps   493.5 ps
``union_*``          ``clk``      869.5 ps  390 ps   453.5 ps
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
``union_data``, ``union_valid``, ``union_ready``           east    M4     130   x = 305.814, y = 50.988 to 93.708
``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,   south   M5     79    y = 0.042, x = 275.628 to 297.420
``cfg_ack``, ``cfg_rdata``
``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``             south   M5     4     see below
``scan_en``, ``scan_in``, ``scan_out``                     south   M5     33    see below
=========================================================  ======  =====  ====  =================================

================  =====  ====================
Pin               Edge   Position (um)
================  =====  ====================
``clk``           south  x = 275.532
``rst_n``         south  x = 280.140
``cfg_clk``       south  x = 290.988
``cfg_rst_n``     south  x = 297.324
``cfg_req``       south  x = 285.420
``cfg_write``     south  x = 289.260
``cfg_ack``       south  x = 286.476
``scan_en``       south  x = 206.220
``vertex_valid``  west   y = 68.748
``vertex_ready``  west   y = 68.652
``union_valid``   east   y = 65.772
``union_ready``   east   y = 67.020
================  =====  ====================

The scan pins enter at the south mouths of the pin channels between the south memories, three chains to each edge-table channel and the rest to the active-list channel.

=======  ==============================  ==============================
Chains   ``scan_in`` x (um)              ``scan_out`` x (um)
=======  ==============================  ==============================
0 to 2   19.884, 19.980, 20.076          22.380, 22.476, 22.572
3 to 5   61.836, 61.932, 62.028          64.524, 64.620, 64.716
6 to 8   103.692, 103.788, 103.884       108.492, 108.588, 108.684
9 to 11  145.836, 145.644, 145.740       150.732, 150.540, 150.636
12, 13   206.604, 206.316                216.300, 216.492
14, 15   206.412, 206.508                216.684, 216.876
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

The worst point of both rails is the clock buffer of edge-table bank 5, at (108.7, 153.1) um in the pin channel at the north core edge. The drop is computed with the block's power on the sustained workload at TT, 177.5 mW of which 137.4 mW are the memories, and it is an estimate because the memories' power rests on their typical-only views and the added figures above.

Scan
----

The block has full scan with muxed scan flip-flops in 16 chains. In scan shift both clocks run at 10 ns with ``scan_en`` high, which also forces the lane clock gates on. In functional mode ``scan_en`` must be held at 0, since the functional timing is closed with it constant.

======  ===========  =========  ==================================
Chain   Clock        Length     Ports
======  ===========  =========  ==================================
0       ``clk``      938        ``scan_in[0]``, ``scan_out[0]``
1       ``clk``      938        ``scan_in[1]``, ``scan_out[1]``
2       ``clk``      939        ``scan_in[2]``, ``scan_out[2]``
3       ``clk``      938        ``scan_in[3]``, ``scan_out[3]``
4       ``clk``      939        ``scan_in[4]``, ``scan_out[4]``
5       ``clk``      938        ``scan_in[5]``, ``scan_out[5]``
6       ``clk``      939        ``scan_in[6]``, ``scan_out[6]``
7       ``clk``      938        ``scan_in[7]``, ``scan_out[7]``
8       ``clk``      938        ``scan_in[8]``, ``scan_out[8]``
9       ``clk``      938        ``scan_in[9]``, ``scan_out[9]``
10      ``clk``      939        ``scan_in[10]``, ``scan_out[10]``
11      ``clk``      938        ``scan_in[11]``, ``scan_out[11]``
12      ``clk``      939        ``scan_in[12]``, ``scan_out[12]``
13      ``clk``      939        ``scan_in[13]``, ``scan_out[13]``
14      ``clk``      939        ``scan_in[14]``, ``scan_out[14]``
15      ``cfg_clk``  84         ``scan_in[15]``, ``scan_out[15]``
======  ===========  =========  ==================================

The chains hold all 14,161 registers, as the scan stitch of the layout of commit 9c994b5 recorded them (``scan_chains.txt``). No chain mixes clocks or ends on a synchronizer's first stage. The kit's scan flip-flops have only an inverted output, so the polarity of the data alternates along a chain. The order of every chain is given by the scan connections of the hand-off netlist, and its first and last registers by ``scan_chains.txt``.

What is not characterised
-------------------------

- The memories' Liberty views are typical-only (0.7 V, 25 C). At SS and FF they are timed with the typical figures and a 10% derate, so every arc of the Liberty views that passes through a memory, and every power and drop figure that includes the memories, is an estimate. Sign-off's worst setup path at SS ends on an edge-table address pin and is such an estimate.
- The three SPEF files come from one set of extraction rules, so the corners differ only in the cells, not in the wires.
- Sign-off timing reads the coupling capacitance of the SPEF as capacitance to ground, so crosstalk delay and noise are not analysed.
- The power figures use activity from a simulation without cell delays, so glitch power is left out.
