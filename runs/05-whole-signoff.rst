Whole sign-off of the four-lane layout
======================================

The routed four-lane layout went through the whole sign-off command three times, each with ``make signoff`` (``signoff run signoff/torun_pbe.toml --record``, then the project's own checks and the equivalence of the routed netlist). Each run rebuilt only the stages whose inputs had changed, so its layout is the one that ``make final`` gives at its commit.

=======  ===============================  ==========  =========  ========  ========================  ==============================
Commit   Layout                           Setup       Hold       Mutants   Verdict                   Failing or open
=======  ===============================  ==========  =========  ========  ========================  ==============================
ce65d3b  platform wire RC, 50 ps margin   +51.4 ps    +6.6 ps    22 of 30  SIGNOFF FAIL, 27 passed   record (stale pending row), mutants open
01f4718  fitted wire RC, margin schedule  +84.8 ps    +7.9 ps    22 of 30  SIGNOFF OPEN, 27 passed   mutants open
3be263a  the same layout                  +84.8 ps    +7.9 ps    26 of 30  SIGNOFF PASS, 28 passed   none
b627a10  fanout limit of 16               +58.0 ps    +7.6 ps    26 of 30  SIGNOFF FAIL, 27 passed   electrical (one slew)
9c994b5  slew repair in the ECO round     +58.0 ps    +7.6 ps    26 of 30  SIGNOFF PASS, 28 passed   none
=======  ===============================  ==========  =========  ========  ========================  ==============================

Setup is the worst func slack at SS and hold the worst at FF. The first run's only failure was the pending row of the record, which the run itself had just written. The second run carried the fitted wire RC and the setup margin schedule of the calibration record. The third added the directed tiles and the exact ``SWEEP_CYCLES`` check of the directed stream run, which caught four more mutants in the whole draw and one more in control logic. Its layout is the second run's, since neither the RTL nor the flow changed between them.

Excerpts of the third run::

    PASS  slack        36 of 36 items passed, 235 s
    PASS  clocks       16 of 16 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 839 s
    PASS  rtl          7 of 7 items passed, 1161 s
    SIGNOFF PASS torun_pbe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    setup/func/SS  0.084815 ns, u_sweep.u_union.select_gap1_q[1][7]$_DFFE_PP_/QN to u_sweep.u_union.product1_high_q[1][17]$_DFFE_PP_/D
    hold/func/FF   0.007895 ns, u_edge_builder.divide_fields_q[0][1][21]$_DFF_P_/QN to u_edge_builder.divide_fields_q[1][8][34]$_DFF_P_/SI
    setup/shift/SS 5.5966 ns,   cfg_req to u_cfg_port.hold_wdata_q[3]$_DFFE_PP_/D
    hold/shift/SS  0.021408 ns, scan_in[15] to u_rst_sync_cfg.stage1_q$_DFF_P_/SI
    port_skew/func/SS/clk  0.0084002 ns (at most 0.043475); 0 of 483 port registers over
    mutants all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    mutants control  75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
    ir drop/VSS      2.483 % (at most 3), 17.4 mV
    power total      177.1 mW on the run test=workload, mode func, corner TT
    coverage lines 99.553 %, branches 99.39 %

The own checks after it passed, each with its failing case: the scan shift through all 16 chains of the routed netlist, size and SLVT share (7.0% placed, 3.2% routed), clock arrival at the port registers (8.4 ps at most from the mean at SS), the read-to-emit latency, and the four-state reset. The routed netlist was proved equal to the RTL with ``scan_en`` held at 0.

Global routing of 3be263a still leaves 11 gcell edges one track over the derated capacity (15 with the fanout limit), at the band-side corners of the active-list channel next to the east macros' pins, and detailed routing ends with none. Half-density placement blockages of about 10 x 7.5 um at those corners were tried on the same commit and judged at global routing: they left 6 edges over, but moved lane 3 away from the sweep control and cost 49 ps of global-route setup slack (+33.5 against +82.7 ps), so they were not kept.

The layout was then rebuilt with a fanout limit of 16 for repair, which the wire calibration record derives, and signed off again. The run of b627a10 failed one item::

    fail slew/func/SS: 1 pins over; worst hold11279/A 0.3216 ns (at most 0.32)

The router's extraction also showed that pin over its limit, but no stage after global routing repaired slew. The ECO round on the routed database now repairs slew and capacitance as well as setup and hold. On this layout it resized one cell, inserted one buffer and routed 5 nets again, with no router violation, and the run of 9c994b5 passed with that pin at 0.3191 ns. A margin under the limit was written into the same round but never took effect, and it was taken out in 199a043, whose rebuilt DEF and netlist are byte for byte those of 9c994b5. The own checks and the equivalence check passed after both runs (port registers within 5.4 ps of the mean at SS, SLVT 6.9% placed and 4.9% routed).

The first signed-off checkout (3be263a) then passed the release bars, under which nothing may be open and the main figures must lie within 2% of ``runs/signoff.csv`` (``signoff run signoff/torun_pbe.toml --release``)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS torun_pbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The last checkout (9c994b5, with the record of its own run) passed the release bars as well::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS torun_pbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

During that run the flow's last two stages were rebuilt at 199a043. The DEF and netlist came out byte for byte the same, and the GDS differed only in its time stamps, so the run judged the same layout throughout.
