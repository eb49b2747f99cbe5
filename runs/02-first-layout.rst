First routed layout at eight lanes
==================================

The eight-lane netlist was taken from placement through clock tree, global and detailed routing to a merged GDS (``make final``) at commit 31e26b3. The clock tree is rooted at a buffer in the middle of the datapath band, each lane clock gate stands at the centre of its lane's registers, and the memory clock pins are taken off the clock before the tree is built and hung on the register tree after it. Behind the tree the constraints are read again, so that the port delays count from the mean clock arrival, and setup and hold are repaired at both corners.

===========  ===========  ========  =========  ===================================  =============
Stage        Setup WNS    TNS       Hold WNS   Routing                              Parasitics
===========  ===========  ========  =========  ===================================  =============
placement    +37.8 ps     0         (no tree)                                       placement
clock tree   +49.6 ps     0         +10.0 ps                                        placement
global       +25.7 ps     0         +10.0 ps   14 gcell edges one track over the    global routes
route                                          derated capacity, none over the
                                               real track count
detailed     +27.1 ps     0         +7.9 ps    no violation                         extraction
route
===========  ===========  ========  =========  ===================================  =============

The tree of ``clk`` had 17,296 sinks, 719 buffers and seven levels, with 327 to 343 ps of insertion delay and 16 ps of skew at the slow corner. Every one of the 484 port registers lay within 5 ps of the mean arrival at both corners. Hold repair behind the tree added 4,131 buffers, most of them between neighbours of a scan chain.

Sign-off timing (``--only slack,electrical,clocks``) passed func at every corner and failed hold in shift::

    fail hold/shift/SS: -0.20135 ns (at least 0), u_cfg_port.hold_wdata_q[11]$_DFFE_PP_/QN to
    u_registers.scratch_q[11]$_SDFFE_PP0P_/D; 132 of 37088 endpoints miss, by 15.65 ns in all

All 132 endpoints are core D pins fed from the register port's held address, write data and write flag, and from its request level. In func these crossings have no hold check, because the data is held while the request crosses. The shift constraints had no crossing exceptions, since scan_en deselects every D pin. The kit's scan flops keep their D-pin hold check whatever SE is, so the timer still checked these paths, and the core clock arrives about 270 ps after ``cfg_clk`` at the slow corner. The shift constraints now give these paths no hold check, as func does, and keep their setup check at the shift period (commit 8c6ea72).

=========================  ==========  =========
Shift hold, fast corner    Before      After
=========================  ==========  =========
worst slack                -213.0 ps   +7.9 ps
failing endpoints          132         0
=========================  ==========  =========

The figures after the fix come from the router's own extraction of the same layout, not from a second sign-off run. The netlist then went to four lanes, and the four-lane layout was signed off for timing in the next record.
