Torun-PBE plan
==============

Torun-PBE is the polygon union engine of one writer stripe. It turns the vertices of a tile into directed edges, sorts them by start scanline into a double-buffered edge table, and sweeps the tile's scanlines with eight parallel lanes. The lanes keep the active edges in x order by a neighbour compare-and-swap and count winding across the list, and the edges on which the count leaves or returns to zero leave as boundary segments. The result at the ports is defined in the interface document. This document gives the organisation that produces it. The block is one hardened level, ``torun_pbe``, implemented flat on ASAP7 at 869.5 ps.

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

Records are compared on the 66-bit key {x(y), sign, slope, y_end}, taken as a signed x, then the sign bit, then a signed slope, then an unsigned y_end, most significant field first. The compare-and-swap exchanges a pair only when the left key is strictly greater, so records with equal keys, which lie on one line and end together, never pass each other. A new edge is merged behind every active record whose key is less than or equal to its own. Together these keep equal records in order of activation, which the interface document states as the result.

Algorithm
---------

The sweep works in passes. A pass reads the whole active list once, in chunks of eight records, at one scanline y, and writes the new list to the other copy of the active list. In each pass, in this order:

1. The winding count is formed over the records in the order in which they were read. It gives the boundary state at the scanline of the previous pass.
2. If this pass steps to a new scanline, that boundary state is applied: an edge that is on the boundary and not marked gets join = y of the previous pass, and an edge that is marked and not on the boundary emits the segment [join, y of the previous pass) and gets join = y_end. A pass at the same scanline as the one before applies nothing.
3. x(y) is computed for every record. A record with y_end <= y has ended and leaves the list, and emits the segment [join, y_end) if it is marked after step 2.
4. The new edges that start at y are merged from the insertion sorter, at most one into each chunk cycle.
5. Every neighbouring pair of the merged list, across chunk boundaries too, is compared. Inverted pairs of one parity are swapped: pairs (2i, 2i+1) on even passes and (2i+1, 2i+2) on odd passes, counted by position in the merged list. A pass in which no pair was inverted is clean, and its output is sorted at y.
6. On a clean pass every neighbouring pair (a, b) gives a bound on the scanlines before the pair can cross. With ds = slope(a) - slope(b) and dx = x(b) - x(a), the bound is dx >> ceil(log2(ds)) when ds > 0, and none otherwise. The shift stands in for a division by a power of two at least ds, so the bound never exceeds the true distance.

The controller chooses the scanline of the next pass. After a pass that was not clean, or that left new edges of its scanline unmerged, the next pass is at the same scanline. After a clean pass with nothing left to merge, the next pass steps to y + max(1, min(bound, next_start - y, min_end - y)), where bound is the smallest pair bound, next_start the start scanline of the next edge still to be merged, and min_end the smallest y_end in the list. Nothing changes on the scanlines that are skipped: no edge starts or ends there and no pair changes order, so the boundary state applied at the next step holds for all of them. When the list is empty and no edge of the tile is left, the tile ends and its end-of-tile record is queued behind its last segment.

Because step 1 counts the order as read, it sees the sorted order of the previous pass, and an emission never waits for a later chunk. The boundary of a scanline is therefore decided in the pass that leaves it, and a segment of a chunk is emitted in that chunk's own cycle.

The in-place edge sort is not stable, and it need not be: new edges with equal keys at the same start scanline are identical records.

Tile contract
~~~~~~~~~~~~~

A tile has at most 1,024 scanlines, 2,048 edges and 512 edges active on one scanline. The 2,049th edge sets edge_overflow. The edge builder then drops the rest of the tile's edges, and the sweep sends the tile's end-of-tile record alone. A pass whose output would hold more than 512 records sets active_overflow. The sweep then stops merging and emitting, drains the rest of the tile's edges, and sends the end-of-tile record. Both bits are also set in STATUS.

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
``torun_sweep_control``    pass sequencing, scanline and step, chunk addressing, tile start and end, counters
``torun_active_list``      4 ``fakeram7_64x256`` behind ``torun_sram_active``, two copies of two macros
``torun_sweep_lane``       one lane: x(y), end detect, its slice of merge, compare-and-swap and emission
``torun_solver``           one lane: the crossing bound of its pair
``torun_winding``          winding prefix across the lanes with the carry from the previous chunk
``torun_union_out``        selects up to two emitted records a cycle, output queue, port registers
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

The edge table holds two buffers of 2,048 edges. Edge i of a tile is written to bank i mod 8, word i / 8, of the load buffer, so the two edges that a beat can give always go to different banks. After the tile's last edge the sort runs in place in the load buffer. The buffers then swap, and the sorted buffer is read out in order to the insertion sorter while the next tile loads into the other.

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

Each copy of the list is two macros at the same address, which hold 4 records a word each, so a copy delivers a chunk of 8 records a cycle and 512 records in 64 words. Macro m belongs to copy m / 2 and holds lanes 4 (m mod 2) to 4 (m mod 2) + 3.

The macros are single-port. Pass p reads chunk k from copy (k + p) mod 2 at word k, and writes output chunk j to copy (j + p + 1) mod 2 at word j. A write waits in a short queue while a read uses its copy, and since the reads and the writes each alternate between the copies, the queue settles into the opposite phase after at most one wait. A word j is always read from one copy and written to the other, so no pass can overwrite a chunk that is still to be read. The next pass may read chunk k as soon as output chunk k of the pass before has been written. The wrapper asserts that no macro is read and written in the same cycle.

Sweep pipeline
~~~~~~~~~~~~~~

==========  =================================================================
Cycle       Stage
==========  =================================================================
0           active-list address and enable registered into the macros
1           read data registered at the lane inputs
2           winding prefix on the read order; partial products of slope x (y_end - y)
3           x(y) final add; end detect; boundary update and emission
4           merge of one new edge, removal of ended records
5           realignment into chunks of eight
6           compare and swap, inversion detect; solver difference and leading one
7           solver bound, minimum across the lanes; write queue
8           write of the chunk into the other copy
==========  =================================================================

Emitted records go from cycle 3 into the output selection, which places up to two a cycle into the ``union_data`` register. A chunk that emits more than two stalls the sweep until they have left. The next pass starts at once after an inverted pair has been seen, at the same scanline. Otherwise it waits until the last chunk's compare and bound are final, a few cycles, since its scanline depends on them.

Clocking and reset
------------------

``clk`` runs the whole engine except the register port's ``cfg_clk`` side. Each lane has its own clock gate, enabled while the lane's pipeline holds a record and the sweep is not stalled. The clock gates take ``scan_en`` on their test enable. The register port crosses by a four-phase handshake: the request level crosses through ``torun_sync`` into ``clk``, the core performs the access and raises an acknowledge level, which crosses back. Address, write data and read data are held stable while they cross. A core-in-reset flag crosses into ``cfg_clk`` through ``torun_sync``.

Each reset pin drives a ``torun_reset_sync`` of its own clock, whose output resets every register of the domain synchronously. The minimum reset lengths and the register port's behaviour around each reset are in the interface document.

Scan
----

Every register is a muxed scan flip-flop, swapped in after the floorplan and stitched by location after the first global placement into 16 chains. The ``cfg_clk`` registers form chain 15. No chain mixes clocks or ends on a synchronizer's first stage. The scan ports are declared in the RTL with ``scan_out`` tied low, and the stitching drives them.
