Functional ECO of release 1.2
=============================

Release 1.2 adds the register STALL_CYCLES to the routed database of release 1.1 as a functional ECO. ``make final`` rebuilt the release's layout from commit 751eca3 and the commits after it, and its final DEF equals that of commit e9dad55 byte for byte (MD5 ``90f70ffd``), so every run below starts from the signed-off database. The stage (``make eco-final``) takes about a minute on it. The plan gives the patch netlist, the cells' places and the derived bounds (plan, Functional ECO of release 1.2), and the flow gives the procedure (flow, Functional ECO).

First trial
-----------

The first run of the stage (commit c8b868e) inserted the 182 cells that the patch synthesized at 100 ps of extra margin, with five leaf buffers under the register file's parent ``clknet_8_198`` and the scan enable of the nearest scan flop. The router took the incremental route of 273 nets with no violation in about a second. Its repair round was then the flow's own last fix (``flow/eco.tcl``), which the counter's carry set off at -15.1 ps on the flow's extraction. The repair found 18 endpoints with hold violations and inserted 3,075 hold buffers (log lines in ``tools/README.rst``, Functional ECO of release 1.2), and the stage reported::

    eco: 13266 nets routed again

The release has 7.0 ps of hold at the fast corner on the flow's extraction and 8.9 ps at sign-off, so the flow's hold margin of 10 ps made that round buffer the release's own paths. The ECO's repair (``flow/change_repair.tcl``) now runs without margins and repairs hold only where it fails; it then sized three cells of the carry and reached +4.0 ps. The frozen check of this trial gave cells_added 227, cells_removed 0, cells_resized 1 (``rebuffer12356``, sized by the fanout repair), cells_moved 0 and nets_rerouted 292. Two items of the first frozen table were wrong, not the layout: ``layers`` names the layers that must stay, so it now holds the grid's layers V7 to M9, and an exception for fill cells matched nothing, since the check leaves fill out of every figure.

Its timing checks (``signoff run --only parasitics,slack,electrical,clocks``) passed with setup +14.5 ps, but hold at FF fell from 8.9 to 7.0 ps, on a path into a register file register. The five new leaves had loaded their parent, which delayed the register file's leaves under it by up to 5 ps.

Checks that failed on the way
-----------------------------

- ``check-floorplan`` on the final DEF failed twice. One scan enable net had 44 loads against 32, so the enable is now taken from the nearest net with room. The keep-out's wire obstructions were missing, because the finish stage's DEF leaves them out while the database keeps all seven; the check now reads a DEF that the router writes of the routed database.
- The counter's carry, synthesized 100 ps inside the clock, missed by 2.5 ps on the flow's extraction after routing: 810 ps of logic and wire against the 710 ps that synthesis saw, which had neither the SDC's 5% derate nor the clock tree. At 200 ps the patch has 196 cells and the carry has +93.3 ps at sign-off.
- The new registers' clock arrival, held to the register file's spread in the release (292.8 to 297.4 ps at SS, 176.6 to 179.3 ps at FF), took nine runs:

  =============================================================  ===================  ==========================
  New leaves                                                     SS arrival (ps)      Outcome
  =============================================================  ===================  ==========================
  five under ``clknet_8_198``, at their registers                300.1 to 302.4       late, parent loaded
  four under ``clknet_8_198``, one under ``clknet_8_200``        298.6 to 301.0       late
  one under each of five parents                                 294.0 to 304.5       a far leaf slowed its parent by 7 ps
  own parent at the leaves' centre                               288.5 to 290.6       early, light parent
  own parent beside ``clkbuf_8_198``                             291.0 to 293.3       early
  the same, registers in equal bands                             290.8 to 292.0       early
  under the two earliest parents, halfway to the parent          295.9 to 297.5       0.1 ps late
  the same, a third of the way                                   296.2 to 299.0       late
  the same, beside the parent's leaves                           296.2 to 298.1       late, 1.3 ps a leaf on the parent
  own parent beside ``clkbuf_8_197``, leaves beside its leaves   292.8 to 295.9       kept (FF 176.9 to 179.1)
  =============================================================  ===================  ==========================

  A leaf under an existing parent delays every leaf of that parent, so the kept configuration copies the parent of the earliest leaves in its place on the same branch and puts the new leaves beside that parent's leaves, where the wires match the release's. ``eco-check-group-fails`` shows the check failing with one new register two delay cells late (409.1 ps).

The kept configuration
----------------------

Commit a7d45c2 and later: 196 patch cells, 32 OR gates of the read path, one parent and five leaf buffers, and the repair round's 8 buffers on 3 source nets over the fanout limit and 2 sizes of new cells. The router left no violation after either incremental route. ``make eco-check-route`` reads +4.0 ps of setup and +7.4 ps of hold on the flow's extraction, as for the release.

The whole run of ``signoff/torun_pbe_eco.toml`` (``signoff run ... --record``, 21.2 minutes) gave::

    PASS  frozen       11 of 11 items passed
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... synth_cells=74844 die_area_um2=47567 core_area_um2=45592 cell_area_um2=12089
             wire_length_um=7.5319e+05 power_mw=180.6 period_ns=0.8695 setup_slack_ns=0.01449 hold_slack_ns=0.008884
    SIGNOFF PASS torun_pbe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============  ============  ==========  ===================================================
Figure         Release 1.1   ECO         Bound of the change
=============  ============  ==========  ===================================================
cells_added    --            242         at most 250
cells_removed  --            0           0
cells_resized  --            1           at most 10
cells_moved    --            0           0
nets_rerouted  --            312         at most 400
=============  ============  ==========  ===================================================

=====  ======  ======================  ===================
Mode   Corner  Setup WNS, 1.1 / 1.2    Hold WNS, 1.1 / 1.2
=====  ======  ======================  ===================
func   SS      +14.5 / +14.5 ps        +21.3 / +21.3 ps
func   FF      +233.4 / +234.3 ps      +8.9 / +8.9 ps
shift  SS      +5,383.1 / +5,382.7 ps  +21.3 / +21.3 ps
shift  FF      +5,667.1 / +5,666.9 ps  +8.9 / +8.9 ps
=====  ======  ======================  ===================

The paths of the change itself have +93.3 ps of setup at SS (``count_q[0]`` to ``count_q[31]``), +13.0 ps of hold into the new registers (the scan input of ``count_q[25]``) and +15.0 ps out of them at FF, on sign-off's parasitics in a separate session. The workload power is 180.6 mW against 180.5 mW, the static drop 1.94% on VDD and 2.23% on VSS as before, and the cell area 12,089 against 12,060 um2. The mutant draw of the patched design catches 26 of 30 and 15 of 20; one of its mutants falls in the new logic (the reset value of ``stall_q``) and is caught by the resets run, and the survivors lie in the release's logic. Coverage is 99.6% of lines and 99.4% of branches.

The own checks passed on the changed block: ``make eco-equiv`` (proved equal to the patched RTL), ``eco-own-checks`` (scan shift through all 16 chains, chain 14 now 972 registers; 87,676 cells placed, 65.2% routed utilization, 0.4% SLVT; port registers within 9.1 ps of the mean arrival, as in the release; the read-to-port latency of 8 cycles on the patched testbench; the four-state reset; the floorplan and scan targets; the new registers within the register file's spread) with every failing case, and ``eco-rc-correlation``, which reads the same 7.4% wire-delay error and -4.0 ps global-route difference as the release, since none of the 1,000 worst paths touches the change. The wrap of the counter at 2^32, which no bench run reaches, is proved without bound (``make stall-wrap-proof``, PDR in under a second), and a saturating copy fails the proof.

Not run or not met
------------------

- The bounds of the change were written after the first trial, not before it (plan, Derived targets).
- A counter that counts without the input register, one edge early, passed every testbench run while the bench accepted the old or the new value of a read that meets a change, as the interface first allowed. The interface now fixes the edges that a counter read includes (design review E6), and the bench holds every read to them: the one-edge-early copy fails the resets run (a read returned 138 where the ports gave 137). Only the resets run, seed 9, exercises STALL_CYCLES, with 28 of its 163 reads at an edge where the count changed.
- The bench accepts the value of one edge later wherever the first ``clk`` edge after the ``cfg_clk`` edge that takes a request falls within 100 ps of it (18 of 163 reads). The RTL never took the extra edge, so that case is not exercised, and a design that always took it there would pass those reads. A clear taken near an edge is settled by a later read only where one can tell the two edges apart.
- The ECO's stage correlation rows reuse the release's stage reports, since the change adds no stage; the correlation of the changed block is measured on its own global route and sign-off parasitics.
