Overflow at the active-list channel mouths
==========================================

Global routing of the signed-off layout (commit 9c994b5) leaves 15 gcell edges one track over the derated capacity after its first route, and 9 after the repairs of that stage. Detailed routing clears them. Four changes were tried against that layout, each judged at global routing and one carried to sign-off. None reached zero overflow without losing setup slack.

Cause
-----

The congestion report places 11 of the 15 edges at the east corner of the north active-list channel, where the channel opens into the band, and at the pin column of the east memory of that channel::

    Vertical congestion    capacity:27 usage:28   bbox = (235.9800, 106.0200) - (236.5500, 106.5900)
    Horizontal congestion  capacity:6 usage:7     bbox = (239.9700, 108.3000) - (240.5400, 108.8700)

By layer the edges are M6 (7), M3 (4), M2 (2), M5 and M7 (one each). The horizontal ones lie over the memory, where M6 is the only horizontal layer. The nets through them are read-data nets of that memory (``rd_out[50]`` to ``rd_out[247]``), routed east over the memory because the vertical edges at the corner are full, and lane select nets that take the same way.

With four lanes every lane reads all four memories, and synthesis joins the read data of each copy (macros 0 and 1, then 2 and 3) in one gate a bit before the gate that joins the copies. The floorplan put the two memories of a copy in different rows, so each such gate sat on a pin column halfway between the rows, and the read buses ran along both pin columns from one row to the other. Counted from the route guides, 1,081 vertical wires cross the 35 um of the north mouth, against about 1,500 derated tracks. The 6 um beside each pin column is full, while the middle of the channel is under half used. The write data, which reaches all four memories, follows the same columns.

Attempts
--------

Each memory pair that one read gate joins was placed in one row (``flow/macros.tcl`` finds the pairs from the netlist), so that one wire a bit crosses the band. With copy 0 north the west bus vanished, but the lane logic, the read gates and the hold buffers of the write data still sat on the east pin column, and the east bus stayed as dense. With copy 1 north, where the gate that drives the lane input registers can sit at the band's edge, the south channel emptied, but the overflow stayed at the north-east corner. The placer then aimed its cell swelling at 90% of the derated tracks in place of 100% (``GLOBAL_PLACEMENT_ARGS``). It had stopped at 1.011 of its aim on the top 1% of the die. That spread the east bus, but it also spread the lanes, whose multiplier inputs come from the sweep control. The same aim with the memories as before left as many edges over capacity, at the mouths of both channels.

==============================================  ===========  =========  =========  ========  ========  ========  ===
Change                                          Overflow,    Overflow,  Global     Detailed  Sign-off  Sign-off  DRC
                                                first route  final      route WNS  route     setup     hold
==============================================  ===========  =========  =========  ========  ========  ========  ===
none (9c994b5)                                  15           9          +45.1 ps   +49.3 ps  +58.0 ps  +7.6 ps   0
pairs in rows, copy 0 north                     12           8          +31.8 ps   --        --        --        --
pairs in rows, copy 1 north                     15           9          +40.4 ps   --        --        --        --
the same, placer aim 0.9                        7            1          +31.1 ps   +35.5 ps  +43.6 ps  +4.7 ps   0
placer aim 0.9, memories as before              15           11         +52.0 ps   --        --        --        --
==============================================  ===========  =========  =========  ========  ========  ========  ===

Each row was built from the floorplan at four threads. Rebuilt so, the first row's global route equals that of the signed-off layout. Sign-off ran only parasitics and slack (``--only parasitics,slack``). The fourth row's last overflow edge lies in the south edge-table channel at (102.0, 20.5) um, and of its first 7 edges two remained at the north-east corner and four in that edge-table channel.

A lower derating of M5 and M7 (0.15 in place of 0.25) was also tried at global routing alone, on the placement with copy 0 north. It left 5 of 12 edges over capacity and was not carried further.

Open
----

Neither change is kept. The memory pairs with the placer aim bring the overflow to one edge after the repairs, but they cost 14.4 ps of setup and 2.9 ps of hold at sign-off against the signed-off layout, and a half-density blockage at the mouths, tried before, cost 49 ps. The lanes must move off the east pin column without moving away from the sweep control. The next candidates are a placement region for the read and write gates across the channel, and a copy of the select and slot nets for each lane. The detailed route of the fourth row was not checked beyond the router's own count, and drc, lvs and the electrical checks were not run.
