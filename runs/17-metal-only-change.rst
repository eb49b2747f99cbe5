Metal-only change of release 1.4
================================

Release 1.4 adds STATUS bit 3, OUTPUT_STALL, to the routed database of release 1.3 on spare cells alone (plan, Metal-only change of release 1.4). This record covers the builds of the two start layouts, the routing trial that the goals were written after, the change stage, the runs of the change's sign-off configuration and the project's own checks on it.

Start layouts
-------------

Both start layouts were built from their commits in this session, side by side on 8 threads each, and none was copied:

============================================  ==============================  ===========  ==============
Layout                                        Target                          Time         Final DEF MD5
============================================  ==============================  ===========  ==============
release 1.3 (this checkout's ``rtl/``, flow)  ``make final``                  5 min 30 s   ``1abff8e9``
release 1.2 (commit 314b2f3, ``git archive``  ``make release-start``          6 min 55 s   ``5c615398``
in a folder of its own)
============================================  ==============================  ===========  ==============

The 1.3 DEF equals record 16's byte for byte (``make eco-base-check``), and the 1.2 DEF equals that of record 13.

Routing trial
-------------

In a scratch folder the connection table of the plan was applied to 1.3's ``6_final.odb`` and the 17 changed nets were routed alone, with the wires of every other net within 20 um kept as fixed special wires (5,040 nets, 84,471 shapes). The router gave 108 um of wire (M2 4 um, M3 79 um, M4 24 um) and 195 vias, and no violation. Eleven of the 17 nets took M4, and three of the nets of 1.3 had M4 wires before, so the plan opened M1 to M4 and held V4 up. The goals of ``signoff/torun_pbe_eco.toml`` were written after this trial.

The change
----------

``make eco-final`` applied 27 connections (8 new nets, 17 nets changed), routed them, spliced them into the changed DEF and ran the flow's finish and GDS merge. A diff of the two final DEFs shows every component, pin and supply net equal and 17 net entries changed. The changed netlist differs from 1.3's in the pins of the 9 used spares and of ``u_registers.rdata_hold_q[3]$_DFFE_PP_``/D alone.

=============================  ========================================================================
Item                           1.3 to 1.4
=============================  ========================================================================
spares used, c15               nand0, nand1 (NAND2), nor0, nor1 (NOR2), inv0, or0, ao210, oai210, flop0
spares left                    359 with the tie cells: 14 in c15 (1 NAND2, 1 NOR2, 2 INV, 2 BUF, XOR2, AND2,
                               OA21, AOI21, AOI22, OAI22, flop1 and the tie cell), 345 in the other clusters
nets cut                       ``u_registers._0519_`` (from the D pin of ``rdata_hold_q[3]`` to the AO21)
nets tapped                    ``_0294_``, ``_0278_``, ``_0878_``, ``_0205_``, ``net5488``,
                               ``u_cfg_port._060_``, the flag's QN
nets rerouted                  17: the 8 above, the tie net ``spare_c15_tie_lo`` and 8 new nets
layers changed                 M1 (pin access only), V1, M2, V2, M3, V3, M4; V4 to Pad unchanged
wire length                    750,279 to 750,349 um
=============================  ========================================================================

Sign-off of the change
----------------------

``signoff run signoff/torun_pbe_eco.toml --only frozen,goals`` on the first stage run gave::

    pass cells_added: 0 (at most 0)
    pass cells_removed: 0 (at most 0)
    pass cells_moved: 0 (at most 0)
    pass cells_resized: 0 (at most 0)
    pass nets_rerouted: 17 (at most 17)

(the goals check failed there only on the die figures that an ``--only`` run does not measure). ``--only logic,timing,layout,decks`` then passed 22 checks with ``antenna`` N/A (the kit has no antenna rules). The whole run with ``--record`` (on the working tree of commit 17f7182 with the testbench patch as it stood at 01:00, which held 14 runs) ended::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 14 runs (at most 12)
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL torun_pbe_eco (not signed off): 27 passed; failed: design, mutants; not applicable: antenna, rebuilt, levels, faults, record

It wrote the configuration's figures to ``runs/signoff.csv``. The five mutant survivors are those of 1.3 (survivors 1, 4, 9, 11 and 15 of the all-modules draw), none in the changed lines; the mutant row is pending (``torun_pbe_eco:mutants:all``). The bench limit of 12 runs was met by running the OUTPUT_STALL test at the end of two existing runs (``+output_stall`` on the ``random3`` stream run and the ``resets`` run) in place of two new runs; all 12 runs pass on the patched RTL (1.5 to 3.8 s each).

Timing of the change
--------------------

Setup at SS and hold at FF in ``func``, on the flow's extraction of each layout, one corner a session (``flow/metal_paths.tcl``); the first column is 1.3, the second 1.4, in ps:

=========================================  =================  =================
Path                                       Setup 1.3 / 1.4    Hold 1.3 / 1.4
=========================================  =================  =================
into the flag (``clk``)                    -- / +151.8        -- / +41.7
into the flag (held registers, 869.5 ps)   -- / +481.1        --
into ``rdata_hold_q[3]`` (``clk``)         +227.7 / +179.1    +36.7 / +39.1
from the flag                              -- / +676.5        -- / +17.1 (scan)
through ``_0294_``                         +441.7 / +420.9    --
through ``_0278_``                         +334.9 / +324.5    +66.2 / +57.3
through ``_0878_``                         +533.1 / +471.4    +66.2 / +73.6
through ``_0205_``                         +138.8 / +119.0    +120.5 / +108.7
through ``net5488``                        +141.7 / +122.0    +61.4 / +62.1
through ``u_cfg_port._060_``               -- / +661.2        +47.6 / +59.0
through ``_0519_``                         +355.2 / +306.9    +36.7 / +56.6
=========================================  =================  =================

Before the change the spare flop's paths were to its tied input and its scan output alone. The whole block at sign-off (whole run above): setup +15.5 ps func SS (1.3: +15.5), +242.7 ps func FF (+243.3), hold +18.9 ps SS and +7.3 ps FF (the same), shift setup +5,583.4 / +5,763.2 ps, power 124.3 mW, IR drop 1.45%, router DRC 0, sign-off DRC and LVS passed. The wires of the change are not on any of the 1,000 worst setup paths of the correlation, so the base's correlation figures stand.

Own checks
----------

``make eco-spare-list`` reported 9 used, 343 free and 16 tie cells, each used spare on the net of the table, and its failing case (the first spare inverter taken out) failed with one fault. ``make eco-equiv`` (the project's own equivalence run) ended without an answer (exit 2) three times: with the patched RTL's synthesis stages as hints after 1,800 s, with release 1.3's after about 1,000 s, and with the two resets named after 1,589 s. Each time it found no relation for the new register, which has the spare's name (``spare_c15_flop0``) and not the RTL's (``output_stall_q``). It is therefore run apart and is not in ``make signoff``; sign-off's ``equiv`` (with the patched RTL's synthesis) and ``rtl`` passed on the changed netlist. The release run below gives the remaining own checks.

Release run
-----------

Release 1.4 was run from a clean clone of commit 7d42071 with ``make signoff SIGNOFF_ARGS=--release`` on 8 threads, while a CI run of the same commit shared the machine (that CI run passed, 34 steps, in 62 minutes under that load). The steps and their times:

=======================================================  ===========  ==========================================================
Step                                                     Time         Outcome
=======================================================  ===========  ==========================================================
release 1.3's layout from the checkout (``make final``)  4 min 50 s   final DEF MD5 ``1abff8e9``, as record 16
release 1.2's final DEF from 314b2f3                     5 min 25 s   MD5 ``5c615398``, as record 13
(``make release-start``)
sign-off of ``torun_pbe`` with the release bars          22 min 30 s  ``SIGNOFF FAIL torun_pbe (not signed off): 29 passed;
                                                                      failed: mutants``
own checks, reset-x, memory gates, correlation,          5 min 20 s   passed; ``wire_delay_error`` 7.8% pending; equivalence proved
equivalence of 1.3
``make eco-base-check``, the change stage                30 s         the changed final DEF has MD5 ``853af248``, equal to the
(``make eco-final``)                                                  one built in the working tree
patched RTL's synthesis (``make eco-synth``)             20 s         reference of sign-off's ``equiv``
sign-off of ``torun_pbe_eco`` with the release bars      21 min 35 s  ``SIGNOFF FAIL torun_pbe_eco (not signed off): 29 passed;
                                                                      failed: mutants``
own checks of the changed block, hand-off                42 min 55 s  passed: scan shift of 16 chains, spare list (9 used),
                                                                      size, clocks, latency, reset-x, memory gates; each
                                                                      failing case failed; ``handoff-check`` within 0.70 ps
=======================================================  ===========  ==========================================================

The change's configuration passed every check but ``mutants``: ``frozen`` (18 items, with 0 cells added, removed, moved or resized and 17 nets rerouted), ``goals``, ``record`` (20 figures within 2% of ``runs/signoff.csv``), ``design`` (12 runs), ``bench``, ``gatesim`` (24 items: the patched testbench on the changed netlist), ``coverage``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``slack`` (33 items), ``clocks``, ``electrical``, ``sdc``, ``exceptions``, ``constrained``, ``parasitics``, ``corners``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``, ``drc`` and ``lvs``; ``antenna`` was N/A. ``mutants`` caught 25 of 30 against the bar of 26, with the survivors 1, 4, 9, 11 and 15 of 1.3; the three mutants drawn in ``torun_registers.sv`` (at lines 173 and 229) lie outside the changed lines. The figures::

    setup_slack_func_SS_ns=0.015495  setup_slack_func_FF_ns=0.242707
    hold_slack_func_SS_ns=0.018877   hold_slack_func_FF_ns=0.007333
    setup_slack_shift_SS_ns=5.583379 setup_slack_shift_FF_ns=5.763207
    power_mw=124.25  ir_drop_pct=1.45  placed_cells=84715  wire_length_um=750349
    cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=17

The own checks of the changed block gave the memory gates +572.0 / +105.8 ps at SS and +704.0 / +55.2 ps at FF (setup / hold, as 1.3), 8 cycles from read to ``union_data`` and the four-state reset passing; the latency build took 22 of the 43 minutes under the load of the CI run. ``make handoff-check`` on the hand-off set of the changed block (31 files) compared 1,788 port arcs with no fault and held every mode and corner within 0.70 ps of sign-off (shift setup at FF). ``make signoff`` exited 2, as it does whenever a sign-off run does not pass.

Each configuration fails only on its listed mutant row, so release 1.4 is released and not signed off. Release 1.2 stays the last release at SIGNOFF PASS.

Hand mutants of the changed lines
---------------------------------

``scripts/eco_mutants.sh`` applies each of 23 hand mutants of the changed lines, and one equivalent mutant (``rename_clear``, a renamed signal), to a copy of the patched RTL, builds the testbench and runs the two runs that the testbench patch changes (the ``random3`` stream run and the ``resets`` run, each with ``+output_stall``). In this session's run (``build/eco/mutants``), all 23 were caught, each by both runs: the set and clear precedence swapped, the stall condition with ``union_ready`` dropped or inverted, ``union_valid`` dropped or ORed, the set value and the reset value inverted, the clear taken from write data bits 0 or 2, without the write, without or with the inverted address, at CONTROL's address or with an OR, and the flag read at bit 2 or 4, as a constant, or also at CONTROL, TILES, STALL_CYCLES or an unmapped address. The equivalent mutant survived, as it must, and the script prints SURVIVED and exits 1 for any survivor that it does not list as equivalent (seen with the list emptied, ``EQUIVALENT= scripts/eco_mutants.sh rename_clear``). ``read_in_tiles`` survived the patch's first version, since TILES already had bit 3 set at 8 tiles; the register-map step now reads after a single pass, with the counters cleared. No mutant of sign-off's draw landed in the changed lines.

What was not run
----------------

``make eco-equiv`` is left out of ``make signoff`` after its three inconclusive tries. The kit has no antenna rules, so no antenna check judged the new wires. No test patterns exist for the scan chains, so the changed capture of ``spare_c15_flop0`` was not simulated; the scan shift through every chain of the changed netlist was.

