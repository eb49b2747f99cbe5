Layout at four lanes
====================

The four-lane netlist of commit c8d0c74 was taken from synthesis to the merged GDS and the hand-off views with the flow of commit b28d7e6 (``make final views``). The whole flow takes about two minutes on eight threads. Sign-off passed timing, electrical limits, clocks, placement, macros, grid and routing on its DEF and GDS.

===========  ======  ==========  =========  =====  =========  ==================================
Stage        Cells   Area (um2)  Setup WNS  TNS    Hold WNS   Routing
===========  ======  ==========  =========  =====  =========  ==================================
placement    68,804  28,587      +58.1 ps   0      (no tree)
clock tree   72,012  28,902      +39.0 ps   0      +10.0 ps
global       74,314  29,087      +31.6 ps   0      +9.9 ps    9 gcell edges one track over the
route                                                         derated capacity, none over the
                                                              real track count
detailed     74,314  29,087      +42.1 ps   0      +5.3 ps    no violation
route
sign-off                         +51.4 ps   0      +6.6 ps
===========  ======  ==========  =========  =====  =========  ==================================

Cells leave out taps, end caps and fill, and the area counts the 20 memories. Setup is at the slow corner and hold at the fast one, in func. The stages up to global routing use the router's estimates, the detailed route its own extraction, and the last row is sign-off's (``--only slack,electrical,clocks``)::

    PASS  slack        36 of 36 items passed, 206 s
    PASS  clocks       16 of 16 items passed, 590 s
    figures: period_ns=0.8695 setup_slack_ns=0.051383 hold_slack_ns=0.006558

The tree of ``clk`` has 14,077 sinks and 569 buffers in seven levels. Sign-off reads 274 ps of mean insertion delay at the slow corner, 205 ps at the typical and 165 ps at the fast one, 26.7 ps of skew, 25.8 ps of clock slew and 10.4 ps between the port registers and the mean arrival. Hold repair added 2,664 buffers behind the tree and 2,302 at global routing.

Global routing leaves 9 gcell edges one track over the capacity that the 25% derating leaves, at the band-side corners of the active-list pin channels, where the memories' pins turn into the band (the tightest area is 234.8, 104.9 to 237.1, 107.2 um). Three changes were tried on that layout, each judged at global routing:

==============================================  ====================
Change                                          Edges over capacity
==============================================  ====================
none                                            9
soft placement blockage over both channels      24
placement density 0.55 in place of 0.60         25
other derating of M2 to M7 (five variants)      1 to 8
==============================================  ====================

Emptying the channels moves their cells to the mouths, and spreading the band moves the wires no further from the channel corners. The derating only moved the few edges about, so it was left at the platform's value and no change was kept. Detailed routing starts from 9,471 violations and has none left after its sixth pass.

A setup margin of 8 ps in place of 24 behind the tree (34 ps in all in place of 50) was also tried, because the stages up to global routing read 10 to 20 ps worse than the extraction. It left the detailed route at +23.1 ps in place of +42.1 ps, so the margin stayed at 24 ps.

Not checked here: drc, lvs, power and IR drop, which the full sign-off run covers.
