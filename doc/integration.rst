Torun-PBE integration
=====================

Torun-PBE is hardened once as the level ``torun_pbe`` and placed sixteen times on the chip, one block for each writer stripe. The block is a rectangle twice as wide as it is high. Its vertex stream enters on the west edge and its union stream leaves on the east edge, and every other port is on the south edge. It has one supply pair, ``VDD`` and ``VSS``, with pins on M9, and a 30 x 30 um area at its northeast corner is left free for the chip's process and thermal monitor. The ports and registers are specified in the interface document.

Clocks and resets
-----------------

===========  ==============================  ==========
Clock        Functional mode                 Scan shift
===========  ==============================  ==========
``clk``      869.5 ps (1.15 GHz)             10 ns
``cfg_clk``  20 ns, asynchronous to ``clk``  10 ns
===========  ==============================  ==========

=============  ==================================================
Reset          Minimum length
=============  ==================================================
``rst_n``      100 ns (5 ``cfg_clk`` cycles, 115 ``clk`` cycles)
``cfg_rst_n``  80 ns (4 ``cfg_clk`` cycles)
=============  ==================================================

Both resets are active low and may be asserted and released asynchronously to the clocks. Each reset acts through a two-stage synchronizer of its own clock, and the register port's handshake spans both domains, so both clocks must run during either reset. The resets may be asserted alone, together or in either order. The length of ``rst_n`` is set by the core-in-reset flag, which must cross into ``cfg_clk`` before the core leaves reset. The behaviour of the ports around each reset is given in the interface document, section Resets.

Two consequences of that behaviour concern the chip. The requester on the register port must be reset by ``cfg_rst_n`` as well, because a request held high across a reset of the port alone is taken again as a new access, and a write that the core had already performed is then performed twice. An access that the core performed just before ``rst_n`` fell can still be acknowledged, with data from before the reset, up to three ``cfg_clk`` cycles after the fall, because the core's acknowledge can reach the port's synchronizer ahead of the core-in-reset flag.

The clock tree of the block starts at each clock pin. Its insertion delay at every corner is given in the Liberty views, and the chip's tree must be balanced to it. The planned insertion delay of ``clk`` is about 300 ps at the slow corner.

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

The budgets hold at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation on cells and nets. The other ports are timed at 4 ns outside in scan shift. Hold is met inside the block with no delay outside, so the chip needs no hold delay at these ports beyond what its own clock skew to the block requires.

Every input, the clocks included, is timed as driven by a ``BUFx4_ASAP7_75t_L``, and every output as loaded with 10 fF. The chip must drive each input at least as strongly and keep each output load at or below 10 fF, which in practice means a buffer or register next to the pin on the chip's side.

Pins
----

=====  ====  ==================================================================================================
Edge   Pins  Ports
=====  ====  ==================================================================================================
west   130   ``vertex_valid``, ``vertex_ready``, ``vertex_data``
east   130   ``union_valid``, ``union_ready``, ``union_data``
south  116   ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, the register port, ``scan_en``, ``scan_in``, ``scan_out``
=====  ====  ==================================================================================================

The stream pins lie in the middle band of the block, between the two memory rows, and the east pins lie south of the keep-out. Clocks, resets and the register port enter east of the south memory row, and the scan pins enter at the mouths of the pin channels between the south memories. The exact positions and layers are in the LEF.

Keep-out
--------

The 30 x 30 um square at the northeast corner of the die holds no cell of the block and no wire of the block on M1 to M7, the block's own supply grid below M8 included. The chip places its process and thermal monitor there and routes to it on M1 to M7 from the north or east. The block's M8 and M9 supply straps pass over the square, and the monitor may take its supply from them.

Layers and supply
-----------------

The block's signals use M1 to M7. M8 and M9 carry only the block's supply straps, and the ``VDD`` and ``VSS`` pins are the M9 straps. No chip signal can cross the block, since every signal layer is the block's own.

The block's static drop is held to 3% of the supply on each rail, measured from its M9 pins at sign-off's typical power corner (0.7 V, so 21 mV). The chip's drop from its bumps to those pins adds to the block's, so the chip's grid must hold its own share within what remains of the chip's total allowance once the block's 3% is taken. The planned power of one block is 236 to 336 mW, of which 136 mW are the memories.

Scan
----

The block has full scan with muxed scan flip-flops in 16 chains. Chain 15 holds the ``cfg_clk`` registers and chains 0 to 14 the ``clk`` registers, and no chain mixes clocks. In scan shift both clocks run at 10 ns (100 MHz) with ``scan_en`` high, which also forces the lane clock gates on. In functional mode ``scan_en`` must be held at 0, since the functional timing is closed with it constant.

The kit's scan flip-flops have only an inverted output, so the polarity of the data alternates along a chain. The order and length of every chain are given in the hand-off netlist.

Hand-off views
--------------

``make views`` builds the views from the routed database into ``build/views/``.

=======  ==================================================================  ============================
View     Content                                                             Corners or modes
=======  ==================================================================  ============================
GDS      the merged layout, memories included                                --
LEF      outline, pins and obstructions, with the keep-out free on M1 to M7  --
Liberty  timing and power abstract of the routed block                       SS, TT and FF, one file each
netlist  the routed netlist with scan, in Verilog                            --
SPEF     parasitics extracted from the routed block                          --
SDC      the block's constraints                                             ``func`` and ``shift``
=======  ==================================================================  ============================

Each Liberty view is written in a session that holds only its own corner, because a session with several corners loaded gives the fast view the slow clock-to-output and hides hold misses at the chip.

Estimates
---------

These figures are estimates, and each is replaced by the run named with it.

- The die of about 317 x 161 um follows from the planned cell count. The first synthesis sets it.
- The power of 236 to 336 mW rests on an estimate of the logic. Sign-off's power check on the sustained workload replaces it.
- The insertion delay of about 300 ps is replaced by the clock tree of the first full run.
- Every figure that involves the memories' timing or power is an estimate, because their Liberty models are typical-only views (0.7 V, 25 C), timed at the other corners with a 10% derate.
