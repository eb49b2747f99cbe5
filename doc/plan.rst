Torun-PBE plan
==============

Torun-PBE is the polygon union engine of one writer stripe. It turns the vertices of a tile into directed edges, sorts them by start scanline into a double-buffered edge table, and sweeps the tile's scanlines with parallel lanes, four in this block (``LANES`` = 4). The lanes keep the active edges in x order by a neighbour compare-and-swap and count winding across the list, and the edges on which the count leaves or returns to zero leave as boundary segments. The interface document defines the result at the ports, and the organisation below produces it. The block is one hardened level, ``torun_pbe``, implemented flat on ASAP7 at 800 ps from release 2.0 (869.5 ps up to release 1.4).

Records
-------

Edge record
~~~~~~~~~~~

The edge builder writes one 64-bit record for each edge that is not horizontal.

=======  =========  ========================================================
Bits     Field      Meaning
=======  =========  ========================================================
9:0      y_start    first scanline of the edge
19:10    y_end      end scanline, y_end > y_start
35:20    x_end      x of the vertex at y_end, exact
62:36    slope      signed, 16 integer and 10 fraction bits, grid units a scanline
63       sign       winding, 0 for +1 and 1 for -1
=======  =========  ========================================================

The record keeps the exact end point rather than the start point. A lane computes x(y) = x_end * 1024 - slope * (y_end - y) afresh on every pass, so no error accumulates. The slope is rounded once, by at most 2^-11, so on any scanline of the edge x(y) lies within 1,023 x 2^-11 of the true line, which is under half a grid unit. x(y) lies between -0.5 and 65,535.5 and is held as a signed 28-bit value with 10 fraction bits.

Active record
~~~~~~~~~~~~~

=======  =========  ========================================================
Bits     Field      Meaning
=======  =========  ========================================================
15:0     x_end      from the edge record
25:16    y_end      from the edge record
52:26    slope      from the edge record
53       sign       from the edge record
63:54    join       scanline at which the edge joined the boundary, or y_end while it is not on the boundary
=======  =========  ========================================================

The start scanline is not needed once an edge is active.

Sort key
~~~~~~~~

Records are compared on the 66-bit key {x(y), sign, slope, y_end}, taken as a signed x, then the sign bit, then a signed slope, then an unsigned y_end, most significant field first. The compare-and-swap exchanges a pair only when the left key is strictly greater, so records with equal keys, which lie on one line and end together, never pass each other. A new edge is merged behind every active record whose key is less than or equal to its own. Together these keep equal records in order of activation, which the interface document states as the result, but only if the list is in order at the new edge's start scanline when it is merged. A list read at a new scanline is in order at the previous one, and a pair may have crossed in the step. A new edge merged ahead of its equal twin behind such a crossing would stay ahead of it, since equal keys never swap.

Algorithm
---------

The sweep works in passes. A pass reads the whole active list once, in chunks of ``LANES`` records, at one scanline y, and writes the new list to the other copy of the active list. In each pass, in this order:

1. The winding count is formed over the records in the order in which they were read. It gives the boundary state at the scanline of the previous pass.
2. If this pass steps to a new scanline, that boundary state is applied: an edge that is on the boundary and not marked gets join = y of the previous pass, and an edge that is marked and not on the boundary emits the segment [join, y of the previous pass) and gets join = y_end. A pass at the same scanline as the one before applies nothing.
3. x(y) is computed for every record. A record with y_end <= y has ended and leaves the list, and emits the segment [join, y_end) if it is marked after step 2. A segment record needs x at both of its scanlines, so the emission path computes x(join) and x at the closing scanline for each record it emits.
4. The new edges that start at y are merged from the insertion sorter, at most one into each chunk cycle, but only into a list that is in order at y. That is the case in a pass at the same scanline as a clean pass, and in a pass whose step was smaller than the smallest pair bound of the clean pass before it. Otherwise the merge waits for the first clean pass at y.
5. Every neighbouring pair of the merged list, across chunk boundaries too, is compared. Inverted pairs of one parity are swapped: pairs (2i, 2i+1) on even passes and (2i+1, 2i+2) on odd passes, counted by position in the merged list. A pass in which no pair was inverted is clean, and its output is sorted at y.
6. On a clean pass every neighbouring pair (a, b) gives a bound on the scanlines before the pair can cross. With ds = slope(a) - slope(b) and dx = x(b) - x(a), the bound is dx >> ceil(log2(ds)) when ds > 0, and none otherwise. The shift stands in for a division by a power of two at least ds, so the bound never exceeds the true distance.

The controller chooses the scanline of the next pass. After a pass that was not clean, or that left new edges of its scanline unmerged, the next pass is at the same scanline. After a clean pass with nothing left to merge, the next pass steps to y + max(1, min(bound, next_start - y, min_end - y)), where bound is the smallest pair bound, next_start the start scanline of the next edge still to be merged, and min_end the smallest y_end in the list. Nothing changes on the scanlines that are skipped: no edge starts or ends there and no pair changes order, so the boundary state applied at the next step holds for all of them. When the list is empty and no edge of the tile is left, the tile ends and its end-of-tile record is queued behind its last segment.

Because step 1 counts the order as read, it sees the sorted order of the previous pass, and an emission never waits for a later chunk. The boundary of a scanline is therefore decided in the pass that leaves it, and a segment of a chunk is emitted in that chunk's own cycle.

The in-place edge sort is not stable, and it need not be: new edges with equal keys at the same start scanline are identical records.

Tile contract
~~~~~~~~~~~~~

A tile has at most 1,024 scanlines, 2,048 edges and 512 edges active on one scanline. The 2,049th edge sets edge_overflow. The edge builder then drops the rest of the tile's edges. The front end still hands the first 2,048 edges over in order, and the sweep's segments of that tile are not defined, so the testbench discards them. A pass whose output would hold more than 512 records sets active_overflow. The sweep then stops merging and emitting, drains the rest of the tile's edges, and sends the end-of-tile record. Both bits are also set in STATUS (interface, Register map).

Units and data flow
-------------------

=========================  ==================================================================
Unit                       Function
=========================  ==================================================================
``torun_vertex_in``        input skid buffer and slot decode
``torun_edge_builder``     pairs vertices into edges, closes polygons, two pipelined slope dividers, counts the tile's edges
``torun_edge_table``       16 ``fakeram_256x64`` behind ``torun_sram_edge``, two buffers of 8 banks
``torun_edge_sort``        in-place sort of the load buffer by start scanline, high 5 bits first, then each high bucket by the low 5 bits
``torun_insert_sorter``    takes the sorted edges of the next start scanline, up to 32, and keeps them sorted by key
``torun_sweep``            holds the units of the sweep below and the lanes' clock gates
``torun_sweep_control``    pass sequencing, scanline and step, chunk addressing, tile start and end, counters
``torun_active_list``      4 ``fakeram7_64x256`` behind ``torun_sram_active``, two copies of two macros
``torun_sweep_lane``       one lane: x(y), end detect, its slice of merge, compare-and-swap and emission
``torun_solver``           one lane: the crossing bound of its pair
``torun_winding``          winding prefix across the lanes with the carry from the previous chunk
``torun_union_out``        takes two records a cycle, oldest first, queue of 12, slope products, port and skid, read check
``torun_emit_bound``       eight lanes only: the most records that each chunk can emit, kept from the pass that wrote it
``torun_cfg_port``         ``cfg_clk`` side of the register port
``torun_registers``        register file and counters in the ``clk`` domain
``torun_sram_edge``        wrapper of one ``fakeram_256x64``
``torun_sram_active``      wrapper of one ``fakeram7_64x256``
``torun_clock_gate``       wrapper of the ICG cell, test enable on ``scan_en``
``torun_sync``             two-stage synchronizer, registers ``stage1_q`` and ``stage2_q``
``torun_reset_sync``       reset synchronizer, registers ``stage1_q`` and ``stage2_q``
=========================  ==================================================================

Front end
~~~~~~~~~

The edge table holds two buffers of 2,048 edges. Edge i of a tile is written to bank i mod 8, word i / 8, of the load buffer, so two edges written in one cycle always go to different banks. A beat gives up to three edges (a vertex of an open polygon in slot 0, then that polygon's last vertex in slot 1). The edge builder writes at most two a cycle and takes such a beat, or one that ends a tile in slot 0 and starts the next in slot 1, in two cycles. After the tile's last edge the sort runs in place in the load buffer. The buffers then swap, and the sorted buffer is read out in order to the insertion sorter while the next tile loads into the other.

The sort is an American flag sort on two digits. A counting pass histograms the high five bits of y_start, the permutation pass moves each record into its bucket by cycle leading, and each high bucket is then sorted the same way by the low five bits, reusing the 32 counters and offsets. Sorting by the high digit first is required, because a second in-place pass would not preserve the order of the first.

The front end hands the sweep a stream of edge records in non-decreasing y_start order, one a cycle, followed by an end-of-tile token that carries the tile's edge count and edge_overflow bit.

=================  =====  ======================================================
Signal             Width  Meaning
=================  =====  ======================================================
``edge_valid``     1      a record or token is offered
``edge_ready``     1      the sweep takes it
``edge_token``     1      1 for the end-of-tile token
``edge_data``      64     the edge record, or for the token the edge count in bits 11:0 and edge_overflow in bit 12
=================  =====  ======================================================

Active list
~~~~~~~~~~~

Each copy of the list is two macros of 4 records a word, 512 records in all. With four lanes a chunk is one word: chunk k of a copy is in macro k mod 2 of that copy at word k / 2, so a copy delivers 4 records a cycle and one macro is read and one written in a cycle. With eight lanes a chunk is the same word of both macros of the copy, and macro m then holds lanes 4 (m mod 2) to 4 (m mod 2) + 3. Macro m belongs to copy m / 2 in both cases. A read waits a cycle only when the write of that cycle goes to the same macro.

The macros are single-port. Pass p reads chunk k from copy (k + p) mod 2 at word k, and writes output chunk j to copy (j + p + 1) mod 2 at word j. Each chunk is written from a register in the cycle after it leaves the compare stage, and a read of the same copy waits that cycle. A queue that only waited for a free cycle would not settle, because every gap in the output chunks can turn its phase again. A word j is always read from one copy and written to the other, so no pass can overwrite a chunk that is still to be read. The next pass may read chunk k as soon as output chunk k of the pass before has been written. The wrapper asserts that no macro is read and written in the same cycle.

Sweep pipeline
~~~~~~~~~~~~~~

==========  =================================================================
Cycle       Stage
==========  =================================================================
0           active-list address and enable registered into the macros
1           read data registered at the lane inputs, through the copy select
2           winding prefix on the read order, end detect, boundary update and emission decision; partial products of slope x (y_end - y)
3           x(y) final add; the union output takes the emitted records and multiplies the first two
4           merge decision for one new edge
5           merge, removal of ended records and realignment, in one select
6           compare and swap, inversion detect; pair bound
7           minimum bound across the lanes; chunk held for the pair across chunks
8           write of the chunk into the other copy
==========  =================================================================

An emitted record can be taken in cycle 3, in which the slope is multiplied by the distances of its end points from the end scanline. It is rounded in cycle 4 and is in the ``union_data`` register at the end of that cycle, three cycles inside the 8-cycle read-to-emit bound. Two records a cycle are taken, the oldest first, and the others wait in a queue of 12 records, three in each of four banks, so that the records of a chunk are written into different banks. Nothing after the read ever stalls.

The union output instead decides in each cycle whether the sweep control may read a chunk. It counts the records that leave in port order, two a cycle from the next cycle: the beats in the skid and the products, then the queued and emitted records, then the chunks in cycles 2 and 1 at one record for each of their edges, and the new chunk at four. Each group can leave no earlier than the cycle in which it reaches the union output. A read goes ahead when the new chunk's last record is then in ``union_data`` by the end of cycle 7, and when the queue could hold every one of these records that is not taken in the cycle, should ``union_ready`` fall. A chunk of three or four records therefore holds back one read, and while full chunks are in cycles 1 and 2 any queued or emitted record holds back a read. The products leave only into the port or the two-beat skid, so no record, the end-of-tile record included, is taken unless the skid will still have room for its beat. The check holds back only cycles that read a chunk, not the tail cycle of a pass.

With eight lanes, chunks counted at one record for each edge would allow one read in three cycles, 2.5 edges a cycle, so the eight-lane build counts each chunk at a bound on the records that it can emit, which ``torun_emit_bound`` keeps from the pass that wrote the chunk. The next pass counts winding over the chunks in the order in which they were written, so the unit counts it the same way as each chunk is written back and knows the boundary state that the next pass will apply. Only a pass that applies the boundary can emit: a marked record that leaves the boundary, or a record on the boundary that ends. A pass steps at most to the smallest y_end of the list that it reads, and a pass at the same scanline reads no record that ends there, so a record ends only if its y_end equals the pass's scanline, and then so does the smallest y_end of its chunk. For each word the unit keeps the records that leave, the chunk's smallest y_end, and the records at that y_end that are on the boundary. One entry a word serves both copies, because a pass forms output chunk j no earlier than it reads chunk j. A chunk's bound is 0 in a pass that does not apply the boundary, and otherwise the first count, plus the second if the pass's scanline equals the smallest y_end. The counts are made in two cycles after the memory write, and the bound of the next cycle's read is prepared a cycle ahead from the sweep control's issue state, so that the check reads a register. A chunk whose counts are not yet complete, and chunk 0 of a pass that launches in the cycle of its read, count at all eight lanes. A clean pass whose chunks emit nothing then reads a chunk every cycle. On the ``lane_rate`` tile, 400 or 402 active edges on every scanline with an event on each, eight lanes move 6.64 edges a cycle and four lanes 3.63, and on the sustained workload eight lanes move 7.34 edges a cycle (91.8%) (``make bench-lanes8``).

A new edge is merged into a chunk only if the last record before that chunk is not greater than it and some record of the chunk is, or the chunk is the last. It is not merged if the chunk is full and ``LANES`` - 1 merged records already wait for realignment, and it then waits for the next pass at the same scanline. Every pair bound is at least 1.

The next pass starts at once after an inverted pair has been seen, at the same scanline. Otherwise it waits until the last chunk's compare and bound are final, since its scanline depends on them, so a clean pass over n chunks takes about n + 8 cycles. A pass that neither steps nor merges ends on its last chunk, and other passes end with one more cycle that flushes the realignment. A list of fewer than about 10 chunks also waits for its first chunk to be written back.

Clocking and reset
------------------

``clk`` runs the whole engine except the register port's ``cfg_clk`` side. Each lane has its own clock gate, enabled while the lane's pipeline holds a record. The clock gates take ``scan_en`` on their test enable. The register port crosses by a four-phase handshake: the request level crosses through ``torun_sync`` into ``clk``, the core performs the access and raises an acknowledge level, which crosses back. Address, write data and read data are held stable while they cross. A core-in-reset flag crosses into ``cfg_clk`` through ``torun_sync``.

Each reset pin drives a ``torun_reset_sync`` of its own clock, whose output resets every register of the domain synchronously, except the core's request synchronizer. That one keeps following the port's request level through a core reset, so that the read holding register is not cleared while the port may still sample it. The minimum reset lengths and the register port's behaviour around each reset are in the interface document.

Scan
----

Every register is a muxed scan flip-flop, swapped in after the floorplan and stitched by location after the first global placement into 16 chains. The ``cfg_clk`` registers form chain 15. No chain mixes clocks or ends on a synchronizer's first stage. The scan ports are declared in the RTL with ``scan_out`` tied low, and the stitching drives them.

Size
----

The estimates below are for eight lanes, before scan and repair. The synthesized columns come from synthesis of commit 34c42c8 at 869.5 ps with ``LANES`` = 8, counted per unit by ``scripts/unit_cells.py``.

===========================================  ==============  ==================  ==================  ======================
Unit                                         Cells, planned  Registers, planned  Cells, synthesized  Registers, synthesized
===========================================  ==============  ==================  ==================  ======================
lane and solver, each                        4,300           1,000               3,111               647
edge builder with two slope dividers         9,000           2,500               8,587               3,213
edge sort and insertion sorter               9,000           2,600               23,177              4,732
winding, union output and output queue       5,000           2,200               9,675               2,072
sweep control, active list, memory wrappers  4,000           1,300               11,031              1,828
vertex input and top-level glue              --              --                  1,490               116
register port and register file              2,000           600                 1,011               292
total at eight lanes                         63,400          17,200              83,240              17,425
===========================================  ==============  ==================  ==================  ======================

The insertion sorter is the largest departure from the estimate: its 32 entries each hold a record, its key and a comparator, 15,100 cells. The union output holds four products of 27 x 10 bits for the segment end points, which the estimate left out.

Scan replaces flip-flops without adding cells. Timing repair brought the placed design to about 90,500 cells, and the clock tree and hold repair to about 99,500 in the first routed layout, so eight lanes end about 17,500 cells above the specification's 82,000. With four lanes the lanes lose about 12,400 cells and the merge and output networks about 3,900, about 67,000 synthesized and, with the same growth, about 80,000 routed. Four lanes therefore come nearer to 82,000, and ``LANES`` is 4. Synthesis at four lanes gave 64,937 cells, and 65,609 in the final netlist. The first routed layout held 74,314 (sign-off ``placement``, layout of commit 178d235), and the final layout of release 1.0 held 78,418 (sign-off ``placement``, layout of commit 937ae9c), 4% under the specification's 82,000. The design is neither padded nor cut to reach the figure. With four lanes the sustained workload reaches 96% of the lane count (3.84 edges a cycle). The eight-lane build with the emission bound (Sweep pipeline) synthesizes to 123,757 cells, 19,426 of them registers, and meets 800 ps by synthesis's estimate with 47 ps to spare (``make synth-lanes8``, commit 60109d0), against 116,833 cells, 17,962 registers and 67 ps for the RTL of release 2.1 at eight lanes. It is not laid out.

The specification's 82,000 cells is an estimate, so the planned size follows the design as built at ``LANES`` = 4: at most 88,000 placed cells, counted as sign-off's ``placed_cells`` counts them (without fill, taps and end caps), and about 94,000 with the taps and end caps. Release 2.0 placed 83,854 (whole run of record 19). The union output's read check (Sweep pipeline) added 3,063 cells to the union output, 12,871 against 9,808 in a first synthesis of each RTL (commit 87ed985 against release 2.0's), for the queue of 12 records with its writes in lane order, the skid and the check, and release 2.1 places 87,316 (whole run of record 20). Three parts of the design lie outside the estimate:

- The fanout trees of the limit of 8, kept for the wire-delay error (flow, Correlation). The limit added about 4,300 buffers and 4,600 inverters at release 1.1 (run record *Correlation closure*), and release 2.1 holds 21,413 synthesized buffers and inverters beside 52,399 other synthesized cells.
- The 391 spare cells of the 17 clusters (integration, Spare cells).
- The 5,934 taps and end caps, at both ends of every row segment and every 25 um along it, those of the short rows in the memories' pin channels included.

The rest of the count is repair and clock: 7,509 setup and design repair cells, 2,543 hold cells, 2,777 clock tree cells and 284 scan enable, scan and port buffers (``make cell-kinds`` on the final DEF of release 2.1). ``make check-size`` fails where the placed or the routed layout holds more than the planned 88,000, and ``make check-size-fails`` shows it failing on a DEF of 88,001 cells. On the layout of release 2.1 it reads 82,991 cells after placement and 87,316 routed.

The core is sized at 62% utilization, counting cells, taps and macros, from the netlist at the floorplan. The mean logic cell is taken as 0.14 um2, an estimate, and every register as the kit's scan flip-flop ``SDFHx1_ASAP7_75t_L`` (1.35 x 0.27 um). The macro sizes are those of the kit's LEF.

=================================  ==========  ===========  ==========
Item                               Count       Area, each   Area
=================================  ==========  ===========  ==========
logic cells                        46,200      0.14 um2     6,470 um2
scan flip-flops                    17,200      0.3645 um2   6,270 um2
``fakeram_256x64``, 16.72 x 42.0   16          702.2 um2    11,236 um2
``fakeram7_64x256``, 33.25 x 46.8  4           1,556.1 um2  6,224 um2
taps and end caps                  4,800       0.029 um2    140 um2
total                              --          --           30,340 um2
=================================  ==========  ===========  ==========

At 62% the core is 48,900 um2, which as a 2:1 rectangle is about 313 x 156 um. The die adds the floorplan margin on each side. The clock tree, hold and repair cells add about 2,400 um2, so the placed utilization is expected near 67%.

A macro row holds four edge-table pairs with 8 um channels and the active-list pair with a 35 um channel, 4 x (2 x 16.72 + 8) + 2 x 33.25 + 35 = 267.3 um. With 2 um to the keep-out and the keep-out's 27.8 um inside the core, the north row needs 297.1 um of the 313 um. The middle band between the rows is 156 - 2 x 46.8 = 62.4 um high at the active-list pairs and 72 um at the edge-table pairs.

Floorplan
---------

Two macro rows lie flush with the north and south core edges, so no short row of cells is left beside them. Each row runs from the west core edge with four edge-table pairs and then the active-list pair. The fakeram pins are all on the west edge of the macro, on M4, so each pair stands as an ``MY`` macro followed by an ``R0`` macro, with their pins facing across a pin channel that opens into the middle band. No macro is rotated, so the M4 pins keep the layer's preferred direction.

===========  =========================================================  ====================================
Memory       North row                                                  South row
===========  =========================================================  ====================================
edge table   buffer 0, banks 0 to 7, bank b at place b of the row       buffer 1, banks 8 to 15
active list  macros 0 and 2 (even words), copy 0 ``MY``, copy 1 ``R0``  macros 1 and 3 (odd words), the same
===========  =========================================================  ====================================

The edge-table channels carry 278 signals each and the active-list channels 1,042. The middle band carries the data flow from west to east:

1. vertex input, at the west edge
2. edge builder and edge sort, under the edge-table channel mouths
3. insertion sorter and sweep control
4. lanes and solvers, between the mouths of the north and south active-list channels, since with four lanes every lane reads both pairs (even words from the north, odd words from the south), in lane order so that every neighbour pair and the chunk carry are adjacent
5. winding and union output, at the east edge

The register port and the register file sit at the south edge, east of the south macro row. The vertex pins are on the west edge and the union pins on the east edge, both within the middle band. Clocks, resets and the register port enter on the south edge east of the south macro row, and the scan pins at the south mouths of the pin channels.

The keep-out is the 30 x 30 um square at the northeast corner of the die. It carries a placement blockage and obstructions on M1 to M7, and the supply grid below M8 stops at its edge. The north macro row ends 2 um west of it.

Power
-----

The grid has M1 and M2 rails on every row, M5 and M6 straps at 5.4 um, and M8 and M9 straps of 1.6 um at 21.6 um for each net. M8 runs east to west like M6, so short M7 straps at the M8 pitch join the two. Over every memory, M5 straps cross the macro's M4 supply pins, with at least two straps of each net on the narrowest memory. The block's supply pins are its M9 straps.

Each memory's Liberty view gives 1.345 pJ on each clock edge and 0.13 mW of leakage. Every memory is clocked in every cycle, so at 1.15 GHz it draws 2 x 1.345 pJ x 1.15 GHz + 0.13 mW = 3.2 mW. Sign-off adds 3 mW to each ``fakeram_256x64`` and 6 mW to each ``fakeram7_64x256``, so the memories draw 16 x (3 + 3.2) + 4 x (6 + 3.2) = 136 mW. The logic is estimated at 100 to 200 mW, so the block draws 236 to 336 mW, and at the upper figure over the 48,900 um2 core the density is 6.9 W/mm2.

The strap pitch is derived from a simple resistive model with these assumptions:

- The power is spread evenly over the core at 6.9 W/mm2, which at 0.7 V, sign-off's typical power corner, is 9.8 uA/um2 on each rail.
- The M9 straps are the block's pins and are fed along their length, so they add no drop.
- M8 has the sheet resistance of 0.4 ohm a square that sign-off uses for M9.
- Each M8 strap carries the current of a band one pitch p high and is fed at both ends by M9 straps one pitch apart.

The drop at the middle of an M8 strap is then J x R x p^3 / (8 w). With w = 1.6 um, 1% of the supply (7 mV) is reached at p = 28.3 um. At the chosen 21.6 um, four M5 and M6 pitches, the M8 drop is 3.1 mV (0.44%), which leaves about 2.5% of the 3% for the M7 links, the M5 and M6 straps, the rails and the vias. Those are not estimated here, and sign-off's static drop check measures the whole. On the final layout (whole sign-off run of commit 937ae9c) it reads 2.23% on VSS and 1.94% on VDD, with the block's M9 pins as ideal sources.

Clocking
--------

``clk`` is the only fast clock. Its tree root is placed at the centre of the datapath band, and a trunk runs to it from the south clock pin. Each lane has its own ``torun_clock_gate`` at the root of the lane's subtree, enabled while the lane holds a record, with ``scan_en`` on its test enable. The memories' clock pins hang on the register tree rather than on a separate macro tree, so that a memory and the registers around it see nearly the same clock arrival, because its inputs need 50 ps of hold. The ``cfg_clk`` tree is small and stays in the south-east corner with the register port.

Port registers sit next to their pins. Sign-off allows them the larger of 5% of the period and 30 ps from the mean clock arrival, which is 43.5 ps for ``clk``. The plan holds them within 30 ps, to leave the rest for the difference between the tree at placement and after routing. The insertion delay of ``clk`` was planned at about 300 ps at the slow corner. On the final layout of commit 937ae9c its registers see a mean of 306.5 ps at SS and 182.7 ps at FF, and the port registers lie within 10.9 ps of the mean (integration notes, Clocks).

Timing plan
-----------

Up to release 1.4 the clock period is 869.5 ps at SS, 0.63 V, 100 C, with 26 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation on cells and nets. Release 2.0 runs at 800 ps, and its paths, fixes and margin schedule are given under Speed grade of release 2.0. These paths are expected to bind, and each is registered at both ends:

- the compare-and-swap, a 66-bit key compare of neighbouring records steering the 64-bit record mux in one cycle, with wires between lanes and to the chunk carry
- x(y), the 27-bit slope times the 10-bit scanline difference, in two stages with a 28-bit final add
- the winding prefix across the lanes with the carry from the previous chunk, which must close in one cycle
- the insertion sorter's compare of a new key against its 32 entries
- the solver bound and its minimum across the lanes
- memory read data, 218 ps from the clock in the typical-only view and 240 ps with its 10% derate, into the lane input registers across the active-list channel
- the vertex and union port paths, with 493.5 ps and 453.5 ps inside the block

The flow estimates wires from per-layer resistance and capacitance of M2 to M7 (``flow/rc.tcl``), fitted to sign-off's extraction of this block by ``make rc-fit``. Capacitance is fitted to the lengths that the global-route estimate itself counts on each layer, since those exceed the drawn wires on short nets, and resistance to the drawn lengths of the routed DEF less the via resistance. The placement estimate takes the mean of the fitted layers, weighted by the routed length on each. M1 carries no routed wire and keeps the platform's values. ``make rc-correlation`` compares the global-route estimate with sign-off's parasitics on the same layout.

Each stage's repair aims at a setup margin, which is the SDC's 26 ps of uncertainty plus the setting given below. The margin covers what the stage still overestimates, so that the stage's slack less its margin lies within 20 ps of sign-off's extracted slack. The placement, clock tree and global route settings are each stage's measured excess of slack over sign-off, rounded up to 5 ps, and none is set below the uncertainty. They were measured on the layout with the fitted wires (commit 1c475e1) and checked on the layouts built with the schedule.

Synthesis estimates the layout of this flow. Its wires take the fitted per-layer values, it reads the floorplan that the flow's own hooks make from a first netlist (die, pins, memories and keep-out), and it counts no clock-tree depth against the ports, whose delays the constraints count from the registers' mean clock arrival. Without that last setting the estimate counted the tree's 169 ps against every output and read the reset synchronizer's path to ``union_valid`` at -36 ps, where sign-off reads +174 ps. Synthesis builds 30 ps inside the clock, as much as placement repair keeps, and still reports its slack against the whole period.

============  ======================  ======  ==========================================================================================
Stage         Setting                 Margin  Reason
============  ======================  ======  ==========================================================================================
synthesis     ``SYNTH_SETUP_MARGIN``  56 ps   the netlist enters placement with the margin that placement repair keeps
placement     ``PLACE_SETUP_MARGIN``  56 ps   ideal clocks and wires without detours read high
clock tree    ``CTS_SETUP_MARGIN``    26 ps   the stage reads near sign-off, and repair at global route still gains
global route  ``SETUP_SLACK_MARGIN``  26 ps   sign-off's uncertainty alone, since the wires are fitted to extraction
============  ======================  ======  ==========================================================================================

Synthesis and every repair stage split every signal net of more than 8 loads (``MAX_FANOUT``). The global-route estimate reaches the loads of larger nets, such as the edge table's select and address nets, through trees longer than the routed ones, and at a limit of 16 the nets of 9 to 16 loads carried more than half of the wire-delay error. Repair works to a slew of 288 ps (``MAX_SLEW``), 10% under the cells' 320 ps, and keeps 10% of each capacitance limit in hand (``CAP_MARGIN``), because sign-off's extraction reads some wires heavier than the router's. Both are set in the flow's own session and never in the sign-off constraints. Setup repair at placement, and the tree's repair, give the slack over their stage's margin back as area and power.

On the layout of release 1.1 (with its whole sign-off run, record 11) the estimate's wire delay on the 1,000 worst setup paths is 7.4% from extraction on the mean (-2.9% signed, 7.0% about that mean), against the 5% aimed for, and the stages read as follows against sign-off's +14.5 ps:

============  ======  =====================  =========================
Stage         Margin  WNS less margin        Against sign-off
============  ======  =====================  =========================
synthesis     56 ps   +12.0 ps               -2.5 ps
placement     56 ps   +27.0 ps               +12.5 ps
clock tree    26 ps   +11.4 ps               -3.1 ps
global route  26 ps   +10.5 ps               -4.0 ps
============  ======  =====================  =========================

At release 1.0.1 (layout of commit 937ae9c) the error was 12.1% (+9.0% signed), and synthesis less its margin read 45.2 ps under sign-off's +49.2 ps, because setup repair built slack far past each margin and nothing gave it back. The run record *Correlation closure* gives the candidates and their figures.

Verification
------------

The testbench is self-checking and compares every output record with the reference model. The testbench cannot see a chunk's read, so the read latency bound (interface, Read latency bound) is held by the union output's assertion ``read_to_port`` in every run, on every segment record whose ``union_ready`` stayed high from its chunk's read.

=============  ==========================================================================================================================================================================================================
Testbench run  Covers
=============  ==========================================================================================================================================================================================================
directed       every tile of ``tests/cases/directed``, each finding of the design review that has a tile, and ``SWEEP_CYCLES`` exactly as the RTL counts it under the run's back-pressure (66,719)
random         ``tests/cases/random1``, ``random3`` and ``random4``, with mixed orientations and snapped vertices
read latency   ``tests/cases/read_latency``, four rectangles whose closing edges fill both chunks of one pass, then the tiles of ``random2``, with ``union_ready`` held high
contract       ``tests/cases/contract_active`` and ``contract_edges``, the tile contract at and past its limits
workload       ``tests/cases/workload``, the sustained rate (``FIGURE edges_per_cycle``, ``FIGURE lanes``) and the activity for power
throughput     active lists of 80, 128 and 512 edges, the rate against list length
backpressure   ``union_ready`` and ``vertex_valid`` toggled at random over the directed and random cases
resets         each reset alone and both together at their minimum length, from a random state, in mid-traffic and in every ``clk`` cycle of a register read and write, and an access in the first cycle after each reset
register port  the unit testbench of ``torun_cfg_port``, with requests held across each reset
=============  ==========================================================================================================================================================================================================

The same runs are repeated on the synthesized and the routed netlists. Together they reach 99.5% of the RTL's lines and 99.4% of its branches, with no exclusion (the sign-off command's coverage check, whole run of record 21, commit 60109d0).

The eight-lane build is not laid out, and its RTL is tested with the same testbench. ``make bench-lanes8`` builds the testbench on a copy of the RTL whose top has ``LANES`` = 8 and runs every run above, without the four-lane ``SWEEP_CYCLES`` of the directed run. It then runs ``make check-lane-rate``, the ``lane_rate`` tile (200 rectangles 1,023 scanlines high and 512 one-scanline rectangles to their right) as a workload run, which ``scripts/check_lane_rate.py`` holds to 6.5 edges a cycle through eight lanes. ``make check-lane-rate-fails`` shows the four-lane build failing that rate. ``make sim-bench-lanes8`` runs the same runs in the team's simulator, in four states. The sweep's unit testbench (``tests/unit/run_sweep.py``) takes either lane count.

The block is one level with no hardened partition inside it, so the sign-off timing of the routed layout is already flat timing, and no separate flat run is made.

=======================  ===========================================================================================================
RTL assertion            Checks
=======================  ===========================================================================================================
``torun_sram_active``    no macro is read and written in the same cycle
``torun_active_list``    no chunk is read before the previous pass has written it
``torun_insert_sorter``  start scanlines never decrease
union output             every segment record reaches ``union_data`` within 8 cycles of its chunk's read while ``union_ready`` is high (``read_to_port``), and neither the queue nor the skid overflows
sweep                    an edge that ends on the boundary emits exactly one closing segment
emission bound           with eight lanes, no chunk emits more records than its bound (``emit_within_bound``), and no chunk is read at a scanline above its smallest y_end, or at it in a pass that does not apply the boundary (``read_below_end``)
elaboration              ``LANES`` is 8 or 4
=======================  ===========================================================================================================

The sign-off command draws its mutants from the RTL's text, so every change of a drawn line gives a new draw. The RTL with the union output's read check is caught at 26 of 30 over all modules and 15 of 20 in control logic, which meets both bars (``signoff run --only lock,design,bench,coverage,mutants`` on commits 15ef708 and 87ed985, and the whole runs of records 20 and 21). The eight-lane unit is not in the drawn design, which has four lanes, and the RTL of release 2.2 gives the same draw and the same nine survivors. The nine survivors are listed with the reason no test at the ports reaches them. Three of them rested on random runs of a harness that was not committed; ``make mutant-proofs`` (``tests/formal/mutants.py``, not in continuous integration, about two minutes) compares each of the three with the unchanged module at the module's ports from reset, both modules starting from the same free register values, and gives a proof or a trace of the difference. One is proved equal. Two differ at their module's ports; for these the reason the difference does not reach the block's ports is reasoning over the RTL, not a proof, and no directed case was added, because no input sequence at the block's ports was found that shows them. ``make mutant-proofs-fails`` shows the proof refusing a false claim (``head_present_q`` stuck at 0, claimed equal). The text changes that the script applies reproduce the sign-off command's mutants as its mutated netlist gives them.

==========================================================  ==============================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Survivor                                                    Reason
==========================================================  ==============================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
lane 1 clock gate held closed during reset                  the lane's stale crossing bound reaches only a tile's first pass, which merges one edge and never steps (by reasoning)
lane 3 solver far bound raised from 1024 to 1152            every lane gives at most 1024, so the minimum across the lanes is unchanged (by reasoning)
bit 6 inverted in lane 2's zero test of the winding count   the count entering a chunk is even and three records are added, so it is odd there and never 0 or 64 (by reasoning)
``head_present_q`` of the insertion sorter stuck at 1       **proved equal** at the module's ports from reset: the lemma that a complete batch always has its head present, proved on the unchanged module without bound (PDR), and one induction step in which every shared register and every output agrees in reset or wherever the lemma holds (``make mutant-proofs``)
``SWEEP_CYCLES`` bit 22 stuck at 0                          needs about 4.2 million sweep cycles, far beyond the 40 seconds the runs may take
``tile_sorted`` inverted in the edge table's pending count  **differs** at the edge table's ports: the trace loads a tile of 152 edges and the mutant, which loads the count only while ``tile_sorted`` is low, frees the buffer two cycles later with no edge read. It cannot reach the block's ports, by reasoning: the edge sort changes ``sorted_edges`` only in its idle phase and only after a new tile is loaded, which needs the buffer that the edge table frees with the token read of its active tile, and the edge table copies the waiting count in the cycle after that read, so the count is the same in every cycle from ``tile_sorted`` to the copy
residue select of the sweep control without its reset       **differs** at the sweep control's ports: the mutant loads ``residue_select`` in the reset cycle (trace of 1 cycle). It cannot reach the block's ports, by reasoning: the select reaches an output only through the lanes' residue records, which enter the output order only when ``residue_q`` is not 0; ``residue_q`` is reset to 0, and the merge slot that raises it loads the select in the same cycle, so the records are loaded again from the new select before any realignment reads them
edge builder writes the edge table in reset                 **reaches no port**, new with the memory clock gating (release 1.3): bit 0 of the edge builder's next write flags is 1 in reset, so bank 0 of the edge table is written while the core is held in reset and STATUS.busy is high in the second core cycle after it. The word is written again by the first edge of the first tile before any read, and the register port performs no access until about 60 ns after the core's release (record 14), so neither shows. ``make gating-reset`` catches it (no memory accessed or clocked in reset), but sign-off's bench may not reach inside the design, so it stays a survivor of the all-modules draw. 74 further runs of the locked testbench over its tests, case files, seeds, input gaps and back-pressure caught none of the survivors of release 1.3's all-modules draw (run record *Wire-delay trials*)
bank 0 gate predicted for sorts of either buffer            reaches no port (control draw): the enable of bank 0 also opens in sort steps of the other buffer, a superset of its accesses that costs power and nothing else, by reasoning
==========================================================  ==============================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

The directed stream run also holds ``SWEEP_CYCLES`` to the exact count of the RTL under its seeded back-pressure. A read check that holds back too many reads shows only in that count, because it moves reads but leaves the records and their order as they were. One that holds back too few makes a record late or the queue overflow, which the assertions catch.

The reference model has its own check, which rasterizes every tile's polygons by their winding count scanline by scanline and compares the covered spans with those of the model's segment records. It also holds the model to hand-written results for the directed tiles, and the case files are regenerated and compared with the committed ones.

The project's own scripts cover what the sign-off command does not:

==============================  ==================================================================================================================
Script                          Holds
==============================  ==================================================================================================================
scan shift                      a pattern shifted through every one of the 16 chains of the routed netlist
four-state reset                no control output unknown after both resets, in a four-state simulation
utilization                     cells, taps and macros over the core, 62% at the floorplan
placed cells                    at most the planned 88,000, placed and routed
SLVT share                      at most 35% of instances
clock skew and insertion delay  port registers within 30 ps of the mean arrival, and the tree's insertion delay
keep-out and pin sides          no cell or M1 to M7 shape in the keep-out, every pin on its edge, no signal above M7
macro orientation               every memory in ``R0`` or ``MY``, flush with its core edge, in its planned place
scan chains                     16 chains, chain 15 alone on ``cfg_clk``, no chain ending on a synchronizer's first stage
RC correlation                  mean wire-delay error on the 1,000 worst setup paths within 5%, and global-route WNS within 20 ps of extracted WNS
margin correlation              each stage's WNS less its margin within 20 ps of the extracted WNS
latency                         the worst read-to-port latency of the testbench's stream and workload runs at most 8 cycles, over every segment record whose ``union_ready`` stayed high from its chunk's read
stall counter wrap proof        the stall counter goes from 2^32 - 1 to 0, proved without bound
memory clock gating             every memory access clocked, no memory clock in shift or in reset, every output equal to that of the same RTL with the memories' clock gates held open
memory gate checks              clock-gating setup and hold of the 20 memory gates at SS and FF in both modes, on sign-off's parasitics
spare cells                     every spare cell present, fixed at its place and tied
==============================  ==================================================================================================================

RTL freeze
----------

The RTL of release 1.1 was frozen at commit c8d0c74, the four-lane build. Release 1.2 changed it by the patch of a functional ECO (below), which commit 3276a48 folds into ``rtl/`` with the testbench of that release. Release 1.3 changes it once more, for the memory clock gating of the power recovery (below). Release 1.4 changes it by the patch of a metal-only change (below), which stays in ``eco/``. A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, named in its commit message.

Functional ECO of release 1.2
-----------------------------

Release 1.2 adds STALL_CYCLES (interface, Register map) to the routed database of release 1.1 as a functional ECO, which builds from that release's commit, 314b2f3. The RTL, testbench, constraints and flow of release 1.1 stay as they are, and ``make`` still builds its layout byte for byte. The change to the RTL is the patch ``eco/rtl.patch``, which ``make eco-src`` applies to a copy under ``build/eco/src``. It adds the module ``torun_stall_counter`` to the register file as ``u_registers.u_stall_counter``, with the stall register ``stall_q`` and the 32-bit ``count_q``, and reads it at word address 0x00A. The counter gives its read data only in a read of its own address, so that the layout can OR them into the input of the holding register ``rdata_hold_q``, which every other address leaves at 0 in such a read.

Patch netlist
~~~~~~~~~~~~~

No tool computes a functional patch, so the patch is synthesized from RTL that says what the routed block lacks. ``eco/torun_stall_patch.sv`` instantiates the patched ``torun_stall_counter`` and decodes its clear and read strobe from the release's registers, as the register file decodes its own, and ``eco/stall_connections.tsv`` names the release's signal for each of its ports. Register outputs enter as the scan flops' QN, which is the only output that they have.

====================  ==============================================  ==========================================
Port of the patch     Signal of the routed release                    Reason
====================  ==============================================  ==========================================
``clk``               the register file's branch of the clock tree    see Clock below
``core_rst_n``        output of the core reset synchronizer's         the synchronized core reset, taken from
                      inverter ``u_sweep.u_union._10058_``            the net of its buffer tree nearest the site
``valid_n``           QN of ``u_sweep.u_union.valid_q``               ``union_valid`` is this register while the
                                                                      core is out of reset
``union_ready``       the port, through its input buffer              the net nearest the site
``req_synced_n``      QN of ``u_registers.u_req_sync.stage2_q``       access decode
``seen_low_n``        QN of ``u_registers.seen_low_q``                access decode
``ack_n``             QN of ``u_registers.ack_q``                     access decode
``write_n``           QN of ``u_cfg_port.hold_write_q``               access decode
``addr_n[11:2]``      QN of ``u_cfg_port.hold_addr_q[11:2]``          word address
``wdata_clear_n``     QN of ``u_cfg_port.hold_wdata_q[1]``            COUNTER_CLEAR
``read_data[31:0]``   ORed into the D input of                        the read-data path
                      ``u_registers.rdata_hold_q[31:0]``
====================  ==============================================  ==========================================

The release has the counter clear only folded with the reset into the counters' own input gates, so the patch decodes its clear afresh from the same registers. The OR into the holding register's input is safe because the patch's read data are 0 in every cycle in which the release's input does not take its read multiplexer: the read strobe holds the synchronized core reset, the access decode and the write flag, as the register file's own read does, and the release's read multiplexer gives 0 at word address 0x00A. The equivalence of the changed netlist with the patched RTL proves it. Synthesis of the patch, at the slow corner with the block's libraries, registers kept and 256 ps of setup margin (the SDC's 26 ps, the synthesis margin of 30 ps and 200 ps for the free sites that the cells go into), gives 196 cells: 33 registers, 52 inverters and 111 other gates, 22.9 um2. The registers are placed as ``SDFHx1_ASAP7_75t_L``, the block's scan flop, under the names that synthesis of the whole patched RTL gives them, so that equivalence pairs them.

Where the cells went
~~~~~~~~~~~~~~~~~~~~

The patch's site is the mean position of the register file's cells, (294.3, 21.9) um, in the southeast of the core away from the keep-out. Each new cell starts at the mean of the pins that it joins, repeated so that chains of new cells settle between their fixed ends, and detailed placement then puts the new cells into free sites with every cell of the release locked. Fill cells are taken out first and the free sites filled again last, which is the only change to the release's cells. The 32 OR gates of the read path sit beside the holding register's bits.

The 33 new registers join scan chain 14, which passes nearest, after ``u_registers.sweep_cycles_q[6]``, in a path from nearest to nearest, and take their scan enable from the nearest enable net that has room for them (at most 32 loads). Chain 14 grows from 939 to 972 registers, and the other chains keep their lengths.

Clock
~~~~~

The register file's 30 leaves drive 8 registers each, the tree's full leaf, under seven parent buffers on the branch ``clknet_5_33_0``. A new leaf under one of those parents delays every leaf of that parent, by 1.3 ps a leaf even beside its siblings, and the parents whose leaves arrive early could take only two or three. The new registers therefore get a parent of their own, ``eco_stall_clock_branch``, a copy of the parent of the earliest leaves (``clkbuf_8_197__f``, BUFx4) in its place on the same branch, with five leaves of the register file's cell beside that parent's leaves, each driving 6 or 7 registers in a band from south to north. No tree is built again.

Derived targets
~~~~~~~~~~~~~~~

The frozen check of ``signoff/torun_pbe_eco.toml`` starts from the release's final DEF and keeps its ports, pins, pin order, outline, placement and the grid's layers (V7 to M9), so that signals change on M1 to M7 alone. Its own targets are goals in the same file, derived from the patch netlist:

=================  ======  ===========================================================================================
Figure             Bound   Derivation
=================  ======  ===========================================================================================
``cells_moved``    0       no cell of the release moves
``cells_removed``  0       no cell of the release is removed; the check leaves fill cells out of every figure
``cells_added``    250     196 patch cells, 32 OR gates and 6 clock buffers (234), and 16 for repair: the fanout limit
                           of 8 splits a source net that the patch loads beyond it, at about one buffer for each of
                           the 18 source nets, less the two clock and reset nets that reach the site through trees
``cells_resized``  10      drivers of the 18 source nets that repair may size instead of buffering
``nets_rerouted``  400     234 new nets, 54 release nets that gain or change a pin (18 sources, 32 register inputs,
                           the scan feed, the clock branch and the scan enables, two nets for 33 registers at 32
                           loads a net when the nearest have room) and 3 nets for each of up to 26 repair cells,
                           rounded up
=================  ======  ===========================================================================================

The bounds were written after the first trial of the stage, which added 227 cells and rerouted 292 nets with five leaves and no parent of their own (runs, Functional ECO), and before the runs that the release figures come from. The stage runs hold repair only where hold fails, and no antenna repair, since the kit has no antenna rules.

Power and area recovery (release 1.3)
-------------------------------------

Release 1.3 is the block's next base layout. It keeps the function of release 1.2 (STALL_CYCLES is now in ``rtl/``), its outline and its pins, and takes out the power that the memories draw in cycles without an access and the cells that the layout added beyond the plan. The figures of release 1.2 below come from its sign-off run (record 13) and its final DEF.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

============================  ========  ===============================================================================
Group (sign-off figure)       1.2, mW   Content
============================  ========  ===============================================================================
memories (``macro``)          137.4     61.9 mW of clock-edge energy (1.345 pJ an edge, two edges a cycle, every
                                        cycle), 2.6 mW leakage, 0.9 mW of pin switching, and the 72 mW that sign-off
                                        adds (3 mW a ``fakeram_256x64``, 6 mW a ``fakeram7_64x256``)
clock tree (``clock``)        12.3      buffers and wires of both trees
registers (``sequential``)    22.8      14,194 scan flip-flops
logic (``combinational``)     8.0       the rest
total                         180.6
============================  ========  ===============================================================================

The workload run of that sign-off gives each memory's accesses (``ce_in`` high at a clock edge): 0.18% of cycles for edge-table banks 0 to 7, none for banks 8 to 15, since the workload is one long tile in buffer 0, and 47.2% to 47.3% for each active-list macro. The memories are nevertheless clocked in every cycle, so 55.8 of the 61.9 mW of clock-edge energy is spent in cycles in which no memory is read or written. Every memory figure is an estimate on the typical-only views.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Each memory gets its clock from a clock gate in its wrapper (``u_ram.u_gate``, ``ICGx1_ASAP7_75t_L``), which passes an edge only in a cycle in which the register ``u_ram.gate_enable_q`` is set. The gate sits one level earlier in the tree than the memory, so an enable built in the access cycle itself would lose the gate's insertion difference and its setup on paths that already carry the memory's setup. Each enable is therefore a register loaded a cycle ahead with the access of the next cycle, computed from the next-state values of the unit's own registers, reset included. Where the next access depends on something that is only known in its own cycle, the enable opens on a known superset, which costs power and never function: a memory does nothing at an edge without ``ce_in``.

=========================  ===================================================================  ===========  ========
Memory                     Next-cycle access, from                                              Kind         Open, WL
=========================  ===================================================================  ===========  ========
edge table, bank b         load: the edge builder's next write flags, buffer and edge count     exact        0.59%
(``g_bank[b]``)            read-out: the edge table's next active, buffer, index and reserved   exact        (0 for
                           sort, count phase and second cycle of a move: the sort's next state  exact        b >= 8)
                           sort, step cycle of a move: all eight banks of the sort buffer       superset
active list, macro m       write: the pushed chunk's copy and word parity                       exact        48.3%
(``g_macro[m]``)           read: the sweep control's next state, pass and chunk; in WAIT the    superset     (m even),
                           first chunk of the next pass                                                      47.2%
=========================  ===================================================================  ===========  ========

The step of a sort move goes to the bank that the record read in the cycle before selects, and after a chain ends to a priority pick over 31 bucket flags of the same cycle, so an exact enable would start from a memory output. An active-list read also waits on the union output's read check, the write-back of the same macro and the launch of the next pass, all known only in their own cycle, so the enable assumes that the read goes ahead. A read held back by a write-back is a write of the same macro, whose gate is open anyway. The open fractions come from the workload (259,470 cycles) in a counting copy of the RTL, and ``make gating-check`` repeats them on the RTL itself.

The gate's enable is ``gate_enable_q`` and not ``scan_en``, so the memory clocks stop in scan shift, and its test enable is tied low, which the scan stitch leaves so. The memories are not on the chains, and a shift would otherwise write them with the chains' contents at random addresses and corrupt a later test that reads them. During a reset every prediction is 0, so every gate is closed in each reset cycle and in the first cycle after it, in which no memory is accessed. A memory whose clock is stopped holds its read data, where it used to go unknown at the next edge. Nothing reads ``rd_out`` except in the cycle after a read, so the ports see no difference. Each wrapper asserts that its gate is open in every access cycle.

Expected memory power: 61.9 mW of clock-edge energy falls to 6.1 mW (the open fractions above times 3.09 mW a memory for a ``fakeram_256x64`` and 3.11 mW for a ``fakeram7_64x256``), so the memories draw about 81.6 mW and the block about 125 mW on the workload, with 20 gates and 20 enable registers (about 0.2 mW) in place of the 20 memory clock buffers. The goal below leaves 3 mW over that for the logic that the other changes move.

Clock tree of the gates
~~~~~~~~~~~~~~~~~~~~~~~

Before the tree is built each gate is moved beside its memory's clock pin and taken off the clock net, so that the tree builder balances the registers alone. Afterwards each gate hangs on the net that feeds the leaf buffer nearest to it, where release 1.2 hung a buffer of its own for the memory: the gate takes a leaf buffer's place, and its memory is clocked at the leaf level of the registers that it exchanges data with. The gate is made an ``ICGx4_ASAP7_75t_L`` there, since the RTL's ``ICGx1`` took 159 ps and a 308 ps slew at SS to drive the memory's 25 fF clock pin, which clocked the memories about 150 ps after their registers on the first layout. The enable register is a normal register on the leaves, so its path to the gate has the whole period less the gate's setup and one leaf level. The gating checks of the 20 gates are part of sign-off's setup and hold at SS and FF in ``func``. In ``shift`` the case analysis on ``scan_en`` holds every gate closed, so there is no gating check and no memory path in that mode.

Cells as placed
~~~~~~~~~~~~~~~

Release 1.2 places 87,676 cells (sign-off ``placed_cells``, which leaves out fill and the 5,934 taps and end caps), against the specification's 82,000. By the names that each step gives its cells:

====================================================  ======  =============================================================
Kind                                                  1.2     Source
====================================================  ======  =============================================================
synthesized logic                                     51,299  synthesis, fanout trees aside
synthesized buffers and inverters                     19,892  mostly inverter pairs of the fanout limit of 8
setup and design repair                               7,344   ``rebuffer``, ``remap``, ``fanout``, ``load_slew``
hold repair                                           6,066   ``hold``
clock tree                                            2,151   leaves, branches, root, memory clock buffers
scan enable, scan port and port buffers               924
placed cells (sign-off)                               87,676
taps and end caps                                     5,934   every row segment and each 25 um
====================================================  ======  =============================================================

Of the 6,066 hold cells, 4,324 pad scan links, the direct path from one register's QN to the next one's SI, 482 pad register D inputs and 4 memory pins. The chains were stitched by place before the tree existed, so only 1,773 of about 14,200 links joined two registers of one leaf, and with the hold repair's 10 ps over the SDC's 8 ps of uncertainty a link between leaves that differ by a few picoseconds took a delay cell. Two changes follow, each judged on a trial layout of the 1.2 RTL:

- hold repair keeps 4 ps instead of 10. The routed estimate of release 1.1 read the worst hold 1.5 ps below sign-off (7.3 against 8.9 ps), so 4 ps keeps more than twice that in hand. Trial: hold cells 6,066 to 5,279. Taken back after the first 1.3 layouts: with the re-order below in place, 10 ps costs only about 60 hold cells more than 4 ps, and on three layouts 10 ps read the wire-delay error 0.4 to 1.4 points lower (runs/16), so the final layout keeps 10 ps.
- after the tree, each chain keeps its registers, its first and its last, and takes the rest leaf by leaf, nearest first (``flow/scan_reorder.tcl``), before hold repair. A synchronizer pair stays together, at the ends of a chain too. Trial: hold cells 5,279 to 3,881 (2,419 on scan links), placed cells 85,329. That trial followed a link only where it was a direct wire, and so re-ordered only the first part of most chains (links within a leaf 1,773 to 6,412); following links through the buffers and inverter pairs that repair adds, the 1.3 layout has 12,110 of its 14,230 links within a leaf.

A third trial ordered the leaves by their arrival as well, so that a link would run from a later leaf to an earlier one, and changed the count at the tree by 33 cells. It is not kept.

The fanout trees stay: the limit of 8 took the wire-delay error from 9.0% to 7.4% (runs, correlation closure), and the 1.3 layout may not give back that figure. The repair buffers follow timing, which the flow changes leave as in 1.2.

Expected count: 85,329 of the trial, plus 368 spare cells and 20 gate and enable cells less 20 memory clock buffers, about 85,700 placed cells, or 91,650 with taps and end caps. That is 3,700 over the specification's 82,000 (9,650 with the taps), and the fanout trees of the correlation and the taps are the cause.

Spare cells
~~~~~~~~~~~

A metal-only change fixes a wrong or missing term of the control: an inverted condition, a missing term in a decode or next-state expression, a bit that must wait a cycle. Such a change needs one to six gates and at most two registers near one unit. Each cluster therefore holds 2 scan flip-flops, 3 NAND2, 3 NOR2, 3 inverters, 2 buffers, one each of XOR2, AND2, OR2, AO21, OA21, AOI21, OAI21, AOI22 and OAI22 (an AOI22 and an inverter make a 2:1 multiplexer, which the kit lacks), all of size x1 or x2, and one tie-low cell: 23 cells in about 9.8 um of row, four rows high. Release 1.2's patch (196 cells with 33 registers for one counter) is ten clusters' worth and was rightly a functional ECO, which no set of spares replaces.

The 16 clusters are shared out by placed cell area of release 1.2's units, with the register file (``u_registers`` and ``u_cfg_port``) and the sweep control (``u_sweep.u_control``) counted twice, where changes are likeliest, and placed at the centroids of their units' cells (``flow/spare_sites.tsv``, generated by ``make spare-sites``). ``flow/spares.tcl`` places them after the power grid and before any logic, and fixes them. Every input is tied low through the cluster's tie cell and every output is open; the gates, tie cells and tie nets are kept from repair. A tie cell drives 45 inputs, over the flow's fanout limit of 8, which is kept because the net is static and no sign-off limit applies to it. The flip-flops take the core clock and the scan enable and join the chains like other registers, so none is left without a clock and the scan shift covers them. The 368 cells (32 registers, 320 gates, 16 ties) count in the placed cells and cost leakage, and the registers the power of their clock pins.

Goals
~~~~~

These figures were set from the tables above and the trial layouts of the 1.2 RTL, before the first layout of the 1.3 RTL, and stand as goals in ``signoff/torun_pbe.toml``:

================  ==============  ==========================================================================
Figure            Bound           Derivation
================  ==============  ==========================================================================
``power_mw``      at most 128     180.6 mW less 55.8 mW of memory clock edges, 3 mW in hand
``placed_cells``  at most 86,000  85,700 expected, 300 in hand; the specification's 82,000 stood open in
                                  ``signoff/pending``
================  ==============  ==========================================================================

Every other target holds as before: setup and hold at least 0 with the same uncertainty and OCV, the wire-delay error at most 7.4%, each stage and global route within 20 ps of sign-off, and at most 77 overflowing gcell edges at the first global route. The ``[frozen]`` table of the same file compares ports, pins, pin order and outline with release 1.2's final DEF.

Metal-only change of release 1.4
--------------------------------

Release 1.4 adds STATUS bit 3, OUTPUT_STALL (interface, Register map), to the routed database of release 1.3 in metal alone, on the spare cells that release placed. The RTL, testbench, constraints and flow of release 1.3 stay as they are, and ``make`` still builds its final DEF byte for byte (``make eco-base-check``, MD5 ``1abff8e9``). The change to the RTL is the patch ``eco/rtl.patch``: the register file gets the sticky register ``output_stall_q``, set in every cycle with ``union_valid`` high and ``union_ready`` low, cleared by a STATUS write with bit 3 set, with a set winning, and read at bit 3 of STATUS. ``make eco-patch`` synthesizes the register file alone from the released and from the patched RTL at the block's clock, which gives 1,005 cells against 999, that is one register and five gates more (1.0 um2), in the read multiplexer and the sticky bits' input logic. That netlist names the terms. The routed block has no net for some of them, so the mapping below builds them from the nets that it has.

Gate-level change
~~~~~~~~~~~~~~~~~

Every cell of the change comes from cluster c15 (294.5, 18.9 um), which the floorplan put at the register file's centroid. The flag is ``spare_c15_flop0``, whose scan input, scan enable and clock stay as they are, so it keeps its place in chain 14, ahead of ``spare_c15_flop1``, and no chain changes order or length. In scan capture it now takes the flag's next state instead of 0, and ``rdata_hold_q[3]`` captures through the AO21, so test patterns computed for release 1.3 must be computed again. ``eco/output_stall.tsv`` is the connection table that the stage applies.

=====================  ====================================  ==========================  ==========================================
Spare cell             Inputs (nets of release 1.3)          Output                      Function
=====================  ====================================  ==========================  ==========================================
``spare_c15_nand0``    ``_0294_``, ``_0878_``                ``eco_stall_status_n``      not (STATUS address and not a STATUS write)
``spare_c15_nor0``     ``_0278_``, ``eco_stall_status_n``    ``eco_stall_read``          a STATUS read is performed
``spare_c15_nor1``     flag QN, ``_0205_``                   ``eco_stall_held``          flag set and the core out of reset
``spare_c15_ao210``    read, held, ``_0519_``                ``eco_stall_rdata``         bit 3 of the holding register's input
``spare_c15_inv0``     ``u_cfg_port._060_``                  ``eco_stall_wdata_n``       write data bit 3, inverted
``spare_c15_or0``      ``_0878_``, ``eco_stall_wdata_n``     ``eco_stall_clear_n``       not a clear of bit 3
``spare_c15_nand1``    held, clear_n                         ``eco_stall_keep_n``        not (flag kept)
``spare_c15_oai210``   ``_0205_``, ``net5488``, keep_n       ``eco_stall_next``          flag's next state, into its D
=====================  ====================================  ==========================  ==========================================

The nets of the release that the change taps, all in the southeast corner within 20 um of the cluster:

====================  ============================================================  =================  ===============
Net                   Function (driver)                                             Loads, 1.3/1.4     Layers in 1.3
====================  ============================================================  =================  ===============
``_0294_``            word address is STATUS (AND4 of the held address)             1 / 2              M1 to M3
``_0278_``            no access performed (OR3 of the handshake registers)          4 / 5              M1 to M4
``_0878_``            not a STATUS write (OR3, the existing clears' decode)         2 / 4              M1 to M4
``_0205_``            core in reset (the synchronized reset, inverted)              3 / 5              M1 to M3
``net5488``           no output stall (``union_valid`` and not ``union_ready``,     4 / 5              M1 to M3
                      inverted, a sibling of the inverter that feeds the stall
                      counter's input; its other loads are in ``u_sweep``)
``u_cfg_port._060_``  write data bit 3 (held in ``cfg_clk``)                        1 / 2              M1 to M3
``_0519_``            bit 3 of the holding register's input, as released            1 / 1 (cut)        M1 to M4
``spare_c15_flop0``   the flag's QN, which also feeds ``spare_c15_flop1``'s scan    1 / 2              M1 to M3
QN                    input
====================  ============================================================  =================  ===============

``_0519_`` is the one net cut: it fed the D pin of ``u_registers.rdata_hold_q[3]`` alone, and now feeds the AO21, whose output takes that D pin. The OR is safe because every other address gives 0 at bit 3 in a read of STATUS, and the read term holds the synchronized reset and the access decode, as the register file's own read does. The clear takes ``_0878_``, which is false only in a performed STATUS write, and write data bit 3, which the port holds while the request crosses; these paths are covered by the SDC's 869.5 ps bound on the held registers, as the existing clears are. ``_0878_`` has no reset term: the OAI21's ``_0205_`` input holds the flag at 0 in reset, and the NOR2 that feeds the read term keeps the flag out of a read in reset. The tie net ``spare_c15_tie_lo`` loses the 18 inputs of the used cells and keeps the tie cell and the 27 inputs of the cluster's other spares. The used cells stay dont_touch.

Paths from the spare sites
~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed on the connected database before any wire is drawn, every wire estimated from placement, one corner a session (``flow/metal_paths.tcl``):

===============================================  ================  ==============
Path                                             Setup at SS, ps    Hold at FF, ps
===============================================  ================  ==============
``union_ready`` to the flag                      +157.3            --
held address and write registers to the flag     +481.0 (bound)    --
to bit 3 of the holding register                 +175.6            +37.9
to the flag, worst in ``clk``                    +157.3            +41.1
from the flag                                    +679.6            --
===============================================  ================  ==============

The input path is as deep as the stall counter's own, through a sibling inverter, so the port's 390 ps budget binds both alike. The other loads of the tapped nets keep their drivers and see the longer wires: ``net5488``'s inverter drives about 5.9 fF in place of 2.9 fF, which the routed timing of record 17 gives for every path through the nine nets. Hold into the flag has 41 ps at FF against 8 ps of uncertainty, so no spare buffer goes into its path. If the routed figure fell below 0, a ``BUFx2`` of the cluster would go there, never an added cell.

Layers
~~~~~~

The changed nets lose their wires and are routed again on their own, with every other wire fixed (``flow/metal_route.tcl``). Three of the tapped nets, ``_0278_``, ``_0878_`` and ``_0519_``, have wires on M4 in release 1.3, so a reroute of them changes M4 whatever else the change needs. The change therefore opens M1 to M4 and their vias V1 to V3, seven masks, and holds V4 and every layer above, M8, M9 and their vias among them. The new routes may use M2 to M4, with M1 for pin access alone. A route on M1 to M3 alone would need the access decode built again from the handshake registers, whose synchronized request has wires up to M5, for four more cells and one more cluster.

Goals
~~~~~

Written in ``signoff/torun_pbe_eco.toml`` after a routing trial of the changed nets in a scratch folder (record 17) and before the runs that the release figures come from:

=================  ======  ====================================================================================
Figure             Bound   Derivation
=================  ======  ====================================================================================
``cells_added``    0       a metal-only change
``cells_removed``  0       the same
``cells_moved``    0       the same, fill included
``cells_resized``  0       the same
``nets_rerouted``  17      the 9 nets of the release (the 8 in the table above and the tie net) and the 8 new nets
=================  ======  ====================================================================================

Its ``[frozen]`` table starts from release 1.3's final DEF and keeps ports, pins, pin order, outline, the base layers and the clock tree, with V4 to Pad held. Every other limit holds as before. The 8 spare gates and 1 spare register used leave c15 with 14 of its 23 cells and every other cluster whole, 359 spare cells in all. The used mix (2 NOR2 and 2 NAND2 of 3 each, 1 inverter of 3, and the one OR2, AO21 and OAI21) shows that c15 could carry this change alone, and that a second change of its size there would need the OR2, AO21 and OAI21 of c14, 47 um to the north.

Speed grade of release 2.0
--------------------------

Release 2.0 is the block's 1.25 GHz speed grade: ``clk`` at 800 ps at SS, 0.63 V, 100 C, with the function of release 1.4 (OUTPUT_STALL is now in ``rtl/``), the outline, pins and pin order of release 1.3, and every other target of the specification as before. The register port, scan shift, uncertainty, OCV and port budgets outside the block do not change. The figures of this section come from the final layout of release 1.3 re-timed at 800 ps (``make retime``) on the parasitics of its release run (record 17), in ``func`` at SS, unless a trial is named.

Paths at 800 ps
~~~~~~~~~~~~~~~

Release 1.3 met 869.5 ps with 15.5 ps to spare. At 800 ps its layout has 364 endpoints below 0, with a WNS of -54.3 ps and a TNS of -6,841 ps. Each endpoint is counted once, in the group of the units at the two ends of its worst path:

==========================  =========  =======  =========  =====================================================================
Group                       Endpoints  WNS, ps  TNS, ps    Worst path
==========================  =========  =======  =========  =====================================================================
lane x and merge            120        -54.3    -2,531     ``u_control.slot_y_q`` to ``g_lane[3].product_high_q``
insertion sorter            33         -52.5    -1,420     ``d_record_q`` to ``d_behind_previous_q``
sweep control               22         -49.2    -247       ``pass_y_q`` to ``limit_y_q``
edge sort                   31         -45.2    -337       ``pair_q`` to ``pair_sum_q``
solvers                     48         -44.8    -872       ``g_lane[1].order_record_q`` to ``g_lane[2].u_solver.bound_q``
memory reads and writes     37         -41.3    -517       ``u_edge_sort.done_q`` to a bank's ``addr_in``
union output                45         -34.8    -625       ``select_gap0_q`` to ``product0_low_q``
edge builder                5          -15.0    -27        ``edge_q`` to ``orient_dx_q``
memory clock gate enables   19         -14.9    -249       ``u_edge_table.head_q`` to a bank's ``gate_enable_q``
port paths                  4          -6.3     -16        ``union_ready`` to ``u_registers.tiles_q``
compare-and-swap            0          +20.2    0          ``order_record_q`` to the neighbour's ``pair_record_q``
register file               0          +6.3     0          ``sweep_cycles_q`` to itself
winding count               0          +27.0    0          ``u_winding.carry_q`` to ``g_lane[3].segment_y1_q``
total                       364        -54.3    -6,841
==========================  =========  =======  =========  =====================================================================

The worst paths have one cause in common. They run through 22 to 29 cells of logic, of which 0 to 6 are SLVT (the layout has 465 SLVT cells, 0.55% of its placed cells), because synthesis maps in LVT alone and repair swaps a cell only where its stage misses. The slope multipliers of the lanes and of the union output end in ``FAx1`` cells that take 35 to 78 ps each. The paths between registers also lose 13 to 35 ps to the clock: the launching register sees 322 to 335 ps of insertion with the late derate, the capturing one 279 to 287 ps with the early derate, and the common branch gives back its reconvergence credit (the worst lane path loses 335.0 - 287.4 - 12.3 = 35.2 ps). The input port paths get no such credit and lose 43 to 44 ps. No group is held by a wire across a channel or by the memories' own timing. A memory read starts 218 ps after the memory's clock in the typical-only view, 239.8 ps with its 10% derate, and that clock arrives about 40 ps after the leaf registers' through the memory's gate. The worst read, from edge-table bank 0 into the table's read queue, has 189.2 ps in hand at 800 ps, and the active-list reads into the lanes 256.4 ps. The worst memory write, into an edge-table bank's address, has 16 cells in front of the pin, the last of them a hold cell of 113 ps (``HB3xp67``) that the memory's 50 ps of hold asks for at FF.

Fixes
~~~~~

The levers are taken in order of cost: Vt, then sizing and buffering, then placement and the channels between the memories, then useful skew within the clock tree's limits, and the RTL last. Each group's fix must gain its WNS and the setup margin of the stage that judges it.

==========================  ==========  ==================================================================================
Group                       Must gain   Fix at the cause
==========================  ==========  ==================================================================================
lane x and merge            55 ps       the multiplier rebuilt by synthesis at 800 ps with the SLVT flavour on its
                                        critical cells, the scanline broadcast from the sweep control sized by repair
insertion sorter            53 ps       the key compare against the 32 entries rebuilt at 800 ps, SLVT on its carry chains
sweep control               50 ps       the scanline add and compare, and the merge select from the lanes
                                        (``residue_select``, ``buffer_record_q``), the same
edge sort                   46 ps       the bucket count's adder, the same
solvers                     45 ps       the pair compare and leading-one shift, the same
memory reads and writes     42 ps       the sort's address and data select, the same; the macro's 50 ps setup and the
                                        channel wire stay, and repair buffers across the channel where the slew asks
union output                35 ps       the emit path's multiplier, the same as the lanes
edge builder                16 ps       repair's Vt swaps alone
memory clock gate enables   15 ps       repair's Vt swaps alone; the gate's own setup at the ICG is ``make gate-checks``
port paths                  7 ps        ``union_ready`` reaches the TILES and stall counters, OUTPUT_STALL and the output
                                        skid register through a port buffer; repair's Vt swaps alone, with the port
                                        budgets below
==========================  ==========  ==================================================================================

The group of an endpoint is that of its own register or pin, so the three active-list enables that ``u_union.queue_read_q`` drives count as enables and its two ``ce_in`` pins as memory accesses.

The neighbours' 350 ps (vertex) and 390 ps (union) outside the block do not scale with the clock, so every port path loses the whole 69.5 ps. With 26 ps of uncertainty the block keeps 424 ps for the vertex inputs and ``vertex_ready``, and 384 ps for ``union_ready`` and the union outputs, counted from the mean clock arrival. The input paths also lose 43 to 44 ps to the clock and about 17 ps of setup, which leaves about 364 ps (vertex) and 322 ps (``union_ready``) for their logic and wires, and the hold cells that the zero minimum input delay asks for at FF come out of that: on release 1.3 the ``vertex_valid`` path into the input skid register carries 83 ps of them. The port registers must sit within 40 ps of the mean clock arrival (5% of 800 ps), where the plan keeps 30 ps as before. The scan ports keep 40% of the period outside, 320 ps, and the reset pins and the register port's crossings their bound of one period, now 800 ps.

The first lever covers every group. The synthesis script reads both flavours of the slow corner's libraries, so that the netlist is built at 800 ps with SLVT on the cells of its critical paths, priced by their leakage, rather than in LVT for repair to mend cell by cell after placement. Registers, clock gates and clock buffers stay LVT by the kit's don't-use list. Placement, the channels and the clock tree are kept as in release 1.3, and no useful skew is set, because no group is held by a wire or by the tree beyond the OCV that every path loses alike. No RTL change is planned. Should a trial show a path that the flow cannot close, the change goes into the RTL with the read-to-emit latency kept at 8 cycles or less and every port's behaviour kept cycle for cycle against the RTL of release 1.4, as ``make gating-lockstep`` compared them at release 2.0 (commit d1b171e).

Trials
~~~~~~

Each trial is the whole flow from synthesis to the final DEF in a scratch checkout, with sign-off's ``slack`` and ``electrical`` checks and ``make rc-correlation`` on its own parasitics. None was committed as the release's layout. Trial A has the 16 spare clusters of release 1.3, the others the 17 of this release.

====================================  ==========  ==========  ==========  ==========
Figure                                Trial A     Trial B     Trial C     Trial D
====================================  ==========  ==========  ==========  ==========
synthesis and placement settings      30, 30      30, 30      30, 55      65, 65
synthesis estimate, ps                -10.0       +40.0       +40.0       +70.0
SLVT, synthesized netlist             0           9,561       9,561       10,006
setup at SS, sign-off, ps             +10.0       +22.3       +13.6       +13.3
hold at FF, sign-off, ps              +6.4        +2.6        +7.7        +4.5
placed cells, routed                  84,458      84,202      83,910      83,854
SLVT, routed netlist                  1,201       8,991       6,624       5,887
overflow, first global route          78          54          68          59
wire-delay error                      7.7%        8.6%        7.6%        7.5%
synthesis less margin vs sign-off     -50.0 ps    -12.3 ps    -3.6 ps     -8.3 ps
placement less margin vs sign-off     +26.7 ps    +23.5 ps    +9.1 ps     +14.3 ps
clock tree less margin vs sign-off    +3.9 ps     -7.4 ps     -5.0 ps     -0.8 ps
global route vs sign-off              -1.2 ps     -7.2 ps     -3.9 ps     -3.6 ps
====================================  ==========  ==========  ==========  ==========

Trial A is release 1.3's flow with the constraints at 800 ps. It meets 800 ps at sign-off, so no group of the table above needs more than the netlist built for the new clock and repair's Vt swaps. Synthesis in LVT alone misses its own aim (770 ps) by 40 ps, and repair after the tree makes up the rest, so the synthesis estimate reads 50 ps below sign-off. Trial B gives synthesis both flavours: it meets its aim with 13% of its cells in SLVT, and its estimate comes within 12.3 ps of sign-off. The placement stage still reads 53.5 ps above sign-off. Its clocks are ideal, which costs the paths between registers 13 to 35 ps behind the tree, and the tree's repair gives every picosecond over its own margin back to power, so the stage's slack over sign-off is what the later stages lose or give back. Trial C sets the placement setting to that excess, 55 ps, and reads every stage within 10 ps of sign-off, but its margins rise from synthesis (56 ps) to placement (81 ps) instead of stepping down, and its placement reads 64.1 ps over sign-off. Trial D takes that excess, rounded up to 65 ps, as the setting of both synthesis and placement, so that the netlist enters placement with the margin that placement repair keeps. It is the release's flow: every stage lies within 15 ps of sign-off, sign-off reads +13.3 ps, and the routed netlist has 7.0% SLVT against the specification's 35%.

Setup margin schedule
~~~~~~~~~~~~~~~~~~~~~

Each stage's repair aims at the SDC's 26 ps of uncertainty plus the setting below. The placement setting is the stage's measured excess of slack over sign-off on trial C, 64.1 ps, rounded up to 5 ps. Synthesis takes the same setting, so that the margins step down from synthesis and placement to the uncertainty alone behind the tree, and the tree and global route keep release 1.3's settings of 0. Trial D, built with the schedule, is its check.

============  ======================  ======  ==============  ============================================================
Stage         Setting                 Margin  Trial D vs      Reason
                                              sign-off
============  ======================  ======  ==============  ============================================================
synthesis     ``SYNTH_SETUP_MARGIN``  91 ps   -8.3 ps         the netlist enters placement with the margin of placement
                                                              repair, in both flavours
placement     ``PLACE_SETUP_MARGIN``  91 ps   +14.3 ps        ideal clocks, and the tree's repair gives the slack over its
                                                              margin back to power
clock tree    ``CTS_SETUP_MARGIN``    26 ps   -0.8 ps         the stage reads near sign-off, and repair at global route still gains
global route  ``SETUP_SLACK_MARGIN``  26 ps   -3.6 ps         sign-off's uncertainty alone, since the wires are fitted to extraction
============  ======================  ======  ==============  ============================================================

A placement setting of 80 ps, the excess of trial D rounded up, would not settle: with synthesis at the same setting the netlist comes out faster again and the placement's slack rises with it, as from trial C to trial D. The schedule is therefore fixed at 65 ps, where every stage of trial D reads within 20 ps of sign-off, and the release's records check it on the final layout.

Hold
~~~~

The SLVT cells go onto setup-critical paths, which are long, and the hold endpoints at FF are scan links, register-to-register paths of a few cells, the input port registers and the memories' input pins, where repair keeps LVT delay cells (``HB1xp67`` to ``HB4xp67``, ``BUFx2``). A shorter data path through an SLVT cell shortens hold only where a hold path shares it, so the hold cells are expected near release 1.3's 2,721, and hold repair keeps its 10 ps over the SDC's 8 ps. Scan shift hold is the same path set at the same corner, checked by sign-off's ``slack`` in ``shift``. The fakeram inputs need 50 ps of hold, as before. The derates scale the memories' delays and not their setup and hold checks. The hold cells on the input port paths take setup time from the smaller port budgets above, and the release's records give the hold cells on the worst port paths.

Power and IR drop
~~~~~~~~~~~~~~~~~

Release 1.3 drew 124.3 mW on the workload, of which 81.1 mW in the memories (72 mW added by sign-off, the rest their Liberty power with the memory clock gating) and 2.7 mW of leakage. Sign-off's power check runs the workload at the SDC's period, and every bench run takes its clock from ``design.json``, now 800 ps, so power and IR drop are judged at the new clock. At 1.25 GHz the switching and internal power scale by 1.25/1.15 = 1.087, leakage does not, and sign-off now adds 3.3 and 6.6 mW a memory, 79.2 mW in all. The memories then draw 79.2 + 6.5 x 1.087 + 2.6 = 88.9 mW and the rest 43.1 x 1.087 + 0.1 = 46.9 mW, 135.8 mW in all. The goal of 140 mW leaves 4.2 mW over that for the grade's Vt and sizing; 6,624 SLVT cells (trial C below) add about 0.07 mW of leakage at TT, sign-off's power corner. Static IR drop scales with the current: 1.45% at release 1.3 gives at most 1.6%, against 3%, with the grid unchanged.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The read-to-emit bound is 8 cycles, 6.4 ns at 800 ps, for every segment record since the union output's read check (Sweep pipeline). The throughput on the sustained workload is 3.84 edges a cycle, 4.8 x 10^9 edges a second at 1.25 GHz, against 4.4 x 10^9 at 1.15 GHz.

Spare cells
~~~~~~~~~~~

The 368 spare cells of release 1.3 stay in their 16 clusters, and a 17th cluster, c16, of the same 23 cells goes to the register file. OUTPUT_STALL is now in the RTL, so c15 is whole again, but the register file is where changes come: release 1.4's change there took 9 of c15's 23 cells, two changes of its size would use up c15, and the next cluster, c14, is 47 um away. ``make spare-sites`` sites it, with the other 16 unchanged, at the free site within 30 um of ``u_registers`` with the least mean distance to the unit's cells: (297.7, 30.5) um, 9.0 um from its centroid and 12.1 um from c15. The block then has 391 spare cells (34 registers, 340 gates, 17 ties).

Goals
~~~~~

Set from the figures above before the first layout of the release, and written in ``signoff/torun_pbe.toml``:

================  ==============  ============================================================================
Figure            Bound           Derivation
================  ==============  ============================================================================
``power_mw``      at most 140     124.3 mW x 1.25/1.15 = 135.1 mW, and 5 mW for the grade's Vt and sizing, so
                                  that the memory clock gating of release 1.3 is not given back (135.8 mW by
                                  the parts above, 4.2 mW in hand)
``placed_cells``  at most 88,000  84,715 at release 1.3 (without taps), 23 spare cells more, and room for the
                                  grade's repair; the specification's 82,000 stood open in ``signoff/pending``
================  ==============  ============================================================================

The goal of 88,000 was set before the release's layout. The planned size follows the design as built (Size), 88,000 placed cells since the union output's read check, which ``make check-size`` holds.

The SLVT share stays the project's own check (``make check-size``), against the specification's 35% of instances on the routed netlist. The ``[frozen]`` table keeps ports, pins, pin order and outline against release 1.3's final DEF, which ``make release-1.3`` builds from commit 50dd635. Every other limit holds as before, and the correlation rows hold on the final layout: each stage's WNS less its margin and the global-route WNS within 20 ps of sign-off, the wire-delay error against the specification's 5% (7.8% at release 1.3, open in ``signoff/pending`` with the release's figure), and the overflow at the first global route reported, with 0 as the aim. Release 1.3's own bounds of 7.4% and 77 edges are not carried over, since the speed grade rebuilds the netlist and the specification's 5% is the bar.
