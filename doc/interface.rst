Torun-PBE interface
===================

Torun-PBE takes the vertices of one writer tile at a time on its input stream and returns the boundary of the union of the tile's polygons on its output stream. Every port is synchronous to ``clk`` except the register port, which is synchronous to ``cfg_clk``. The algorithm and the internal organisation are in the plan.

Ports
-----

=================  ====  =====  ======  ==========================================
Port               Dir   Width  Edge    Description
=================  ====  =====  ======  ==========================================
``clk``            in    1      south   core clock, 800 ps (869.5 ps up to release 1.4)
``rst_n``          in    1      south   core reset, active low, asynchronous at the pin
``vertex_valid``   in    1      west    input beat valid
``vertex_ready``   out   1      west    input beat accepted, driven from a register
``vertex_data``    in    128    west    two vertex slots, slot 0 in bits 63:0
``union_valid``    out   1      east    output beat valid, driven from a register
``union_ready``    in    1      east    output beat accepted
``union_data``     out   128    east    two union records, slot 0 in bits 63:0, driven from registers
``cfg_clk``        in    1      south   register-port clock, 20 ns, asynchronous to ``clk``
``cfg_rst_n``      in    1      south   register-port reset, active low, asynchronous at the pin
``cfg_req``        in    1      south   access request, a level
``cfg_write``      in    1      south   1 for a write, 0 for a read
``cfg_addr``       in    12     south   byte address, word aligned
``cfg_wdata``      in    32     south   write data
``cfg_ack``        out   1      south   access done, a one-cycle pulse, driven from a register
``cfg_rdata``      out   32     south   read data, valid with ``cfg_ack``, driven from registers
``scan_en``        in    1      south   scan shift enable, 0 in functional mode
``scan_in``        in    16     south   scan chain inputs
``scan_out``       out   16     south   scan chain outputs
=================  ====  =====  ======  ==========================================

Streams
-------

Both streams use a valid/ready handshake on ``clk``. A beat is transferred in a cycle in which valid and ready are both high. Once valid is raised it must stay high, with the data unchanged, until the beat is transferred. Ready may be raised or lowered in any cycle and may depend on valid. Slot 0 of a beat comes before slot 1.

Vertex slots
~~~~~~~~~~~~

A vertex slot is 64 bits. Bits 61:26 must be zero and are ignored.

=======  =====  ==============================================================
Bits     Name   Meaning
=======  =====  ==============================================================
15:0     x      vertex x on the writer grid, unsigned
25:16    y      vertex y (scanline), unsigned, 0 to 1023
63:62    kind   0 empty slot, 1 vertex, 2 last vertex of a polygon, 3 end of tile
=======  =====  ==============================================================

A polygon is a sequence of vertices. The edge builder joins each vertex to the one before it in the same polygon, and a vertex of kind 2 also joins back to the polygon's first vertex, which closes the polygon. An end-of-tile slot (kind 3) closes any open polygon in the same way and ends the tile. Its x and y are ignored. A polygon may run over any number of beats, and a beat may hold the end of one tile in slot 0 and the start of the next tile in slot 1. An empty slot (kind 0) is skipped.

Edges are directed. An edge whose end points have equal y is horizontal and is dropped. The others are counted against the tile's limit of 2,048 edges. An edge that runs towards smaller y has winding +1 and one that runs towards larger y has winding -1, so the inside of a counter-clockwise polygon has a winding count of +1 and of a clockwise one -1. A polygon with fewer than three vertices gives no area but its edges are kept, so outside other polygons its two edges give a pair of segments of zero width.

Union records
~~~~~~~~~~~~~

A union record is 64 bits. Kind 0 marks an empty slot of an output beat, which carries no record. Slot 0 is never empty when ``union_valid`` is high, and slot 1 may be.

Kind 1 is a boundary segment:

=======  =====  ==============================================================
Bits     Name   Meaning
=======  =====  ==============================================================
16:0     x0     x at scanline y0, unsigned, 1 fraction bit (half grid units)
33:17    x1     x at scanline y1, same format
43:34    y0     first scanline of the segment
53:44    y1     first scanline after the segment, y1 > y0
54       sign   winding of the edge: 0 for +1, 1 for -1
61:55    zero   always 0
63:62    kind   1
=======  =====  ==============================================================

The segment lies on one input edge and covers the scanlines y0 to y1 - 1. Its end points x0 and x1 are the edge's x at scanlines y0 and y1, rounded to the nearest half grid unit (ties upwards) and limited to 0 and 65535.5. A rasterizer that fills each scanline from every segment of even rank to the next one, in the order of their x at that scanline, writes the area whose winding count is not zero, which is the union of the tile's polygons when they all have one orientation.

Kind 2 is the end-of-tile record. It is the last record of its tile, every tile gives exactly one, and it closes its beat, so a beat never holds records of two tiles.

=======  ================  ====================================================
Bits     Name              Meaning
=======  ================  ====================================================
11:0     edges             edges accepted into the tile, at most 2,048
12       edge_overflow     the tile had more than 2,048 edges
13       active_overflow   more than 512 edges were active on one scanline, judged on the 2,048 edges kept when edge_overflow is set
15:14    zero              always 0
31:16    records           boundary segments of the tile, saturating at 65,535, 0 when either overflow bit is set
47:32    tile              tile number, counted from 0 after the core reset, modulo 65,536
61:48    zero              always 0
63:62    kind              2
=======  ================  ====================================================

A tile with either overflow bit set is not merged. Its segment records, if any came out before the end-of-tile record, are not defined and must be discarded. The vertices of the rest of the tile are still consumed.

Result of a tile
~~~~~~~~~~~~~~~~

The segments of a tile are defined scanline by scanline. An edge from vertex (xa, ya) to vertex (xb, yb) starts at scanline y_start, the smaller of ya and yb, and ends at y_end, the larger. Its x_end is the x of the vertex at y_end, and with dx the x at y_end less the x at y_start and dy = y_end - y_start its slope is

    slope = sign(dx) * floor((abs(dx) * 2048 + dy) / (2 * dy))

that is dx / dy in units of 2^-10 grid unit, rounded to the nearest with ties away from zero. On scanline y the active edges are those with y_start <= y < y_end. Each has the exact x, in units of 2^-10 grid unit,

    x(y) = x_end * 1024 - slope * (y_end - y)

The active edges are ordered by the key (x(y), winding with +1 first, slope, y_end), ascending. Edges that agree on the whole key lie on one line and end together, and keep the order in which they became active, the earlier y_start first. A running winding count is formed from left to right, starting at 0. An edge is on the boundary at scanline y when exactly one of the counts just before it and just after it is zero.

A segment record is sent for every maximal run of scanlines y0 to y1 - 1 on which one edge is on the boundary. Abutting counter-clockwise polygons therefore merge: for the rectangles 0 to 10 and 10 to 20 on the same scanlines the edges at x = 10 cancel and two segments come out, at x = 0 and x = 20. Abutting clockwise polygons keep a pair of segments at the shared edge, which the rasterizer fills with zero width, so the covered area is the same.

The order of the segment records within a tile is free. The records of one tile all leave before any record of the next, and tiles leave in the order in which they arrived.

Read latency bound
~~~~~~~~~~~~~~~~~~

A segment record whose active-list chunk is read at cycle c reaches ``union_data`` at cycle c + 8 at the latest, when ``union_ready`` is high in every cycle from c until then. This holds for every record of every chunk. The sweep reads a chunk only when the bound can still be kept for its records and for all records ahead of them, each chunk not yet emitted counted at the most records that it can emit, so a read waits only while the records emitted and still to be emitted could come faster than the port's two a cycle. No bound is given for a record that sees ``union_ready`` low after its chunk's read.

Throughput
~~~~~~~~~~

The sweep moves up to one active edge a cycle in each lane, four a cycle with the four lanes that the block is built with. The counters ``EDGES_MOVED`` and ``SWEEP_CYCLES`` give the sustained rate. A pass over n chunks, of one record for each lane, takes about n + 8 cycles when it is clean, because the next pass waits for its last compare, and about n cycles otherwise, so the rate depends on the length of the list. The sustained workload is a tile whose active list holds at least 360 edges on average over the sweep's passes, and on it the rate is at least 90% of the lane count, with ``union_ready`` held high. With four lanes a list of 80 edges reaches about 69% of the lane count and one of 128 edges about 81%. At 800 ps the four lanes move at most 5.0 x 10^9 active edges a second, and at least 4.5 x 10^9 on the sustained workload. The read latency bound of 8 cycles is 6.4 ns at 800 ps.

These figures are those of the four-lane block. No rate is given for another lane count.

Register port
-------------

A requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` valid, and holds all four unchanged until it sees ``cfg_ack`` high. ``cfg_ack`` is high for exactly one ``cfg_clk`` cycle per access, and for a read ``cfg_rdata`` holds the data in that cycle. For a write ``cfg_rdata`` is 0. The requester then lowers ``cfg_req`` for at least one cycle before the next access. The port takes a request at the first rising edge of ``cfg_clk`` at which it samples ``cfg_req`` high, once it has sampled it low since the last acknowledge, so a request that stays high is performed once.

An access is performed in the ``clk`` domain, after the request has crossed through a synchronizer, about three ``clk`` cycles after the ``cfg_clk`` edge that takes the request. ``cfg_ack`` is high at the fourth rising edge of ``cfg_clk`` after that edge. Address and write data are captured on ``cfg_clk`` when the port takes the request and are held while they cross. Read data are sampled in the ``clk`` cycle in which the access is performed.

Addresses are byte addresses, and bits 1:0 are ignored. An address that the map does not name reads as 0 and ignores writes, and so do the bits that the map does not name.

Register map
~~~~~~~~~~~~

=======  ==============  ======  ===========  ===========================================================
Address  Name            Access  Reset        Fields
=======  ==============  ======  ===========  ===========================================================
0x000    ID              RO      0x5042_0004  bits 7:0 the lane count, bits 31:8 0x504200
0x004    CONTROL         RW      0x0000_0001  bit 0 ENABLE, bit 1 COUNTER_CLEAR (write 1 clears the three counters, reads 0)
0x008    STATUS          RO/W1C  0x0000_0000  bits 0 EDGE_OVERFLOW and 1 ACTIVE_OVERFLOW (sticky, write 1 to clear, set when the end-of-tile record that carries the bit is transferred), bit 2 BUSY (read only), bit 3 OUTPUT_STALL (sticky, write 1 to clear)
0x00C    TILES           RO      0            tiles whose end-of-tile record has been transferred, modulo 2^32
0x010    LAST_EDGES      RO      0            bits 11:0 the edges field of the last end-of-tile record transferred
0x014    LAST_RECORDS    RO      0            bits 15:0 the records field of the last end-of-tile record transferred
0x018    PEAK_ACTIVE     RO      0            bits 9:0 the largest number of edges active on one scanline of the last tile, saturating at 512 (bit 9 then set alone), 0 after a tile with edge_overflow
0x01C    EDGES_MOVED     RO      0            active edges moved through the lanes since the last clear, modulo 2^32
0x020    SWEEP_CYCLES    RO      0            cycles with a tile in the sweep since the last clear, modulo 2^32
0x024    SCRATCH         RW      0            32 bits, no effect
0x028    STALL_CYCLES    RO      0            cycles with ``union_valid`` high and ``union_ready`` low since the last clear, modulo 2^32 (release 1.2)
=======  ==============  ======  ===========  ===========================================================

ENABLE is sampled when the first slot of a tile, the first slot that is not empty after an end-of-tile slot, reaches the edge builder. While it is 0, the engine finishes the tile in progress and then holds ``vertex_ready`` low. Up to two beats of the next tile, besides a beat that it shares with the tile before, may already have been taken, and they wait inside until ENABLE is 1 again. BUSY rises one ``clk`` cycle after the first beat of a tile is taken, and it is 1 while any vertex, edge or record of an unfinished tile is in the engine. SWEEP_CYCLES counts the cycles in which the sweep holds a tile that it has started to sweep, except cycles with ``union_valid`` high and ``union_ready`` low. EDGES_MOVED counts each active edge each time it passes through a lane, so with ``union_ready`` held high the ratio of the two is the sweep's rate in edges a cycle.

STALL_CYCLES counts the rising edges of ``clk`` at which ``union_valid`` is high and ``union_ready`` is low, that is the cycles in which the output offers a beat that is not taken. It counts in every state of the engine, and only the core reset and COUNTER_CLEAR clear it, not ``cfg_rst_n``. Because ``union_ready`` arrives late in the cycle, the condition is registered first, and a stall sampled at edge e is added at edge e + 1. The register was added in release 1.2.

OUTPUT_STALL is set by every rising edge of ``clk`` at which ``union_valid`` is high and ``union_ready`` is low, the same stalls that STALL_CYCLES counts, and it stays set until a write to STATUS with bit 3 set or a core reset clears it. COUNTER_CLEAR and ``cfg_rst_n`` leave it alone. Unlike STALL_CYCLES it is not registered first, so a read whose access takes effect at edge a returns 1 exactly when a stall was sampled at some edge from k to a - 1, where k is the later of the edge at which the last clear took effect and the last edge of the core reset. The clear's edge k can be one edge later, as an access's edge can (Counters and the edge of an access). A write to STATUS with bit 3 set clears the bit, so a write of 0xFFFF_FFFF or 0xFFFF_FFF8, which left STATUS of release 1.3 as it was apart from bits 0 and 1, now clears OUTPUT_STALL too. A stall sampled at the edge of the clear keeps the bit set, as for the other sticky bits. The bit was added in release 1.4, so that firmware can see back-pressure from the rasterizer between two reads of one bit.

Counters and the edge of an access
    An access takes effect at the third rising edge of ``clk`` after the ``cfg_clk`` edge that takes the request: the counters are cleared at that edge, and a read returns the value that the register holds just before it. The synchronizer can take one edge more when the first ``clk`` edge after the ``cfg_clk`` edge follows it by less than the request's delay into the synchronizer, which the constraints bound to 800 ps. That bound is one ``clk`` period, so a netlist can take the fourth edge at any phase of the two clocks, while the RTL always takes the third. For an access at edge a and a clear at an earlier edge k:

    ============  =============================================  ============================
    Counter       Read at edge a returns the events sampled at   Clear at edge k drops
    ============  =============================================  ============================
    EDGES_MOVED   edges k + 1 to a - 1                           the events at edge k
    SWEEP_CYCLES  edges k + 1 to a - 1                           the events at edge k
    STALL_CYCLES  edges k + 1 to a - 2                           the stalls at edges k - 1 and k
    ============  =============================================  ============================

    A core reset clears the three counters at every edge of the synchronized reset, so that edge k above is the last edge of the reset, the second rising edge of ``clk`` after ``rst_n`` rises, and ``union_valid`` is low until then. A read that the core performed before ``rst_n`` fell can still be acknowledged after the fall, with its value from before the reset (Register access and the core reset).

Requests that meet
~~~~~~~~~~~~~~~~~~

- A write of 1 to a STATUS bit in the cycle in which the engine sets the same bit leaves the bit set.
- A write of COUNTER_CLEAR in the cycle in which a counter counts leaves the counter at 0. For STALL_CYCLES this holds for a stall sampled in that cycle and in the cycle before, which is still in its input register.
- A read of a last-tile register in the cycle in which it changes returns either the old or the new value, and the order is free. A read of a counter returns the value that the table of counters gives for the edge at which the access takes effect, which may be one edge later than the third after the request is taken (Counters and the edge of an access).
- CONTROL.ENABLE written to 0 while a tile is being loaded takes effect at the next tile.

Resets
------

Each reset is asserted asynchronously at its pin and acts through a two-stage synchronizer of its own clock, so its clock must run during the reset. The minimum lengths are:

=============  ==========================================  ==================================================
Reset          Minimum length                              Reason
=============  ==========================================  ==================================================
``rst_n``      100 ns (5 ``cfg_clk`` cycles, 125 ``clk``)  the core-in-reset flag must cross into ``cfg_clk``
``cfg_rst_n``  4 ``cfg_clk`` cycles                        synchronizer and the port's handshake state
=============  ==========================================  ==================================================

The minimum of ``rst_n`` is a time. It was 115 ``clk`` cycles at the 869.5 ps of releases up to 1.4, and a reset counted in cycles of the faster clock would be too short.

``vertex_ready`` and ``union_valid`` are low at every rising edge of ``clk`` from the third after ``rst_n`` falls to the second after it rises. The core reset empties every stream, pipeline and queue of the core, sets every register to its reset value and restarts the tile count at 0. The memories are not cleared, and no stale content is used, because tile state restarts empty.

Register access and the core reset
    While the core is in reset the register port takes no new request and holds ``cfg_ack`` low. A request that the port had taken is dropped and not acknowledged, with one exception: an access that the core performed before ``rst_n`` fell can still be acknowledged, with data from before the reset, within three ``cfg_clk`` cycles and four ``clk`` cycles of the fall, or one ``cfg_clk`` cycle more when a synchronizer resolves late, because its acknowledge may already be crossing. When the core leaves reset, a ``cfg_req`` that is still high is taken as a new access, with the address and data present then, and is performed once and acknowledged. A write that the core had performed before its reset is undone by the reset, so every write is seen exactly once or not at all, and a read returns the values after the reset.

Register access and the register-port reset
    ``cfg_rst_n`` resets only the port: ``cfg_ack`` and ``cfg_rdata`` are 0 from the fourth rising edge of ``cfg_clk`` after ``cfg_rst_n`` falls, and a request in flight is dropped and not acknowledged. An access that the core had started is completed in the core, so its write takes effect. The port takes no new request until the core's acknowledge of that access has returned low. A ``cfg_req`` that is high after the port's reset ends is then taken as a new access.

An access raised in the first ``cfg_clk`` cycle after either reset ends is performed once and acknowledged. The port takes it at the fifth rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, or at the third after the core-in-reset flag falls, which is three ``clk`` cycles after ``rst_n`` rises.

Scan
----

Scan is full scan with muxed scan flip-flops, 16 chains. ``scan_en`` high shifts every chain by one bit on each rising edge of its clock, from ``scan_in[i]`` to ``scan_out[i]``. The ``cfg_clk`` registers form chain 15 alone, and chains 0 to 14 hold the ``clk`` registers. In scan shift both clocks run at 10 ns. Lane clock gates are forced on while ``scan_en`` is high, and the memories' clocks are stopped, so that a shift never writes a memory. The memories are not on the chains, and their contents are undefined after a scan test, as after power-up. The chain order and length follow the layout and are given in the hand-off netlist. In functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored.
