Eight-lane rate under the read check
====================================

The union output's read check of release 2.1 counted every lane of each chunk in flight as a record that may still be emitted (plan, Sweep pipeline). With ``LANES`` = 8 the limit of 16 - ``LANES`` positions allowed no read while a full chunk was in the read or step stage, so a chunk was read once in three cycles whether or not anything was emitted, and the eight-lane build moved fewer edges a cycle than the four-lane one. This record holds the runs that measured it, the emission bound that mends it, and the whole run of release 2.2.

The miss
--------

A new case, ``lane_rate`` (``model/make_cases.py``), holds one tile of 200 counter-clockwise rectangles 1,023 scanlines high and 512 one-scanline rectangles to their right, 400 or 402 edges active on every scanline, an event on every scanline and no crossing. Every pass is clean and only the small rectangles emit. The locked testbench runs it as a workload run, and ``make check-lane-rate`` builds that testbench on a copy of the RTL whose top has ``LANES`` = 8 and holds the run to 6.5 edges a cycle (``scripts/check_lane_rate.py``). On release 2.1's RTL (commit 657d2b2) it failed::

    lane rate: 8 lanes, 2.514 edges a cycle in 276792 cycles, least 6.500
    lane rate: FAIL, 2.514 edges a cycle is below 6.500

The four-lane build of the same commit moved 3.633 edges a cycle (191,490 cycles), and ``make check-lane-rate-fails`` keeps that run as the check's failing case.

The mend
--------

A new unit, ``torun_emit_bound``, is built only with eight lanes. As each output chunk is written back it counts winding over the pass's output in the order in which the next pass will read it, so it knows the boundary state that the next pass applies, and for each word of each copy it keeps the records that would leave the boundary, the chunk's smallest y_end, and the records at that y_end that are marked or on the boundary. The read check counts each chunk in flight and the new chunk at that bound in place of its lane count (plan, Sweep pipeline). An assertion, ``emit_within_bound``, holds every chunk's emitted records within its bound.

The first version (commit 41b6677) read the table in the cycle of the read. Its eight-lane synthesis (``make synth-lanes8``) estimated the clock missed by 183 ps, where release 2.1's eight-lane RTL met it with 67 ps to spare. Synthesis named the table's write as the latest path (winding, smallest y_end, the compare and the counts, then 128 entries), and a timing report of the same netlist at SS, run by hand and not kept, showed the read check close behind it (copy and word, the 128-way read, the bound, ``read_ok``, the issue and the active list's gate enables). Commit 04dd37b makes the counts in two cycles after the memory write and prepares the bound of the next cycle's read from the sweep control's registered issue state. A chunk whose counts are still in the first stage, and chunk 0 of a pass that launches in the cycle of its read, count at all eight lanes.

A review of commit 41b6677 by a reviewer who had no part in it (design review, L1 to L4) ran 5,693 runs of generated stress tiles through the sweep's unit testbench at eight lanes with no failure, found the same path as synthesis, and found that the bound counted a record that leaves and ends in one pass twice, kept an unreachable branch for a scanline above the smallest y_end, and kept an entry for each copy where one a word serves. Commit 60109d0 counts ending records only on the boundary, gives a pass that does not apply the boundary a bound of 0, replaces the branch by the assertion ``read_below_end`` and keeps 64 entries. The review's stress generator, run on the unit testbench of that RTL, passed 1,497 runs with ``union_ready`` high, high 40% and high 85% of the cycles (1.2 million segments).

=====================================  ================  ================  ================  ================
Measured at eight lanes                release 2.1       commit 41b6677    commit 04dd37b    commit 60109d0
=====================================  ================  ================  ================  ================
``lane_rate``, ``SWEEP_CYCLES``        276,792           104,825           104,832           104,832
``lane_rate``, edges a cycle           2.514             6.637             6.637             6.637
workload, ``SWEEP_CYCLES``             372,000 (32.7%)   132,281 (91.8%)   132,289 (91.8%)   132,289 (91.8%)
synthesized cells                      116,833           124,780           131,003           123,757
synthesized registers                  17,962            20,466            20,580            19,426
800 ps by synthesis's estimate         met, 67 ps        missed, 183 ps    met, 65 ps        met, 47 ps
=====================================  ================  ================  ================  ================

Release 2.0's eight-lane build moved 6.64 edges a cycle on the same tile (104,828 cycles), so the mend returns that rate. Every run of ``make bench-lanes8`` passes, with the latency, queue-room and emission-bound assertions, and ``make sim-bench-lanes8`` runs the same 13 runs in the team's simulator in four states, all passing (on release 2.1's RTL its lane-rate check fails at 2.514), and so does the sweep's unit testbench at eight lanes on ten cases and, with ``union_ready`` high half the time, on six.

Each term of the bound was taken out in a copy of the RTL, and ``make bench-lanes8`` was run on it:

============================================  ===================================
Copy of commit 60109d0                        Runs failing (of 13)
============================================  ===================================
no leaving records                            8, ``emit_within_bound``
no records at the smallest y_end              10, ``emit_within_bound``
no all-lanes count in the first stage         9, ``emit_within_bound``
no second-stage bypass                        8, ``emit_within_bound``
read check strictly below the smallest y_end  10, ``read_below_end``
bound of 0 not applied in a pass without it   0, a larger bound only
============================================  ===================================

At four lanes the read check, its inputs and the synthesized netlist are those of release 2.1: synthesis of commits 41b6677, 04dd37b and 60109d0 gives the same netlist byte for byte (MD5 ``c8ac3c60``), and the flow on the main checkout rebuilt the same final DEF (MD5 ``03b1ea70``).

Whole run of release 2.2
------------------------

``make signoff`` on commit 60109d0, 42 min with the own checks and the hand-off set. The flow rebuilt the layout from the unchanged netlist, and its final DEF equals release 2.1's byte for byte (MD5 ``03b1ea70``)::

    SIGNOFF PASS torun_pbe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 1188 s

Every figure of the run equals that of release 2.1's whole run (record 20), and ``runs/signoff.csv`` is unchanged: setup +15.5 ps (SS), hold +9.4 ps (FF), 87,316 placed cells, 135.5 mW, 1.55% static drop, port registers 8.8 ps from the mean, 26 of 30 and 15 of 20 mutants with the same nine survivors, 99.5% of lines and 99.4% of branches. The survivor in the sweep control moved from line 551 to 562 of its file, and ``tests/formal/mutants.py`` follows it (``make mutant-proofs`` gives its three expected results). The own checks passed with their failing cases (latency with 9,746 bounded records and a worst of 8 cycles), as did the four-state reset, the memory gate checks (setup +494.2 ps and hold +108.5 ps at SS), ``make rc-correlation`` with the wire-delay row at 8.3%, ``make retime`` (vertex input +81.8 ps, ``union_ready`` +30.8 ps), equivalence (proved) and the hand-off check (1,788 port arcs, no fault). The hand-off set names release 2.2. Its netlists, LEF, Liberty views and constraints equal release 2.1's byte for byte, its GDS differs only in the date records, and its parasitics only in their date line.

A whole run of commit 04dd37b before it (the emission bound before the review) also ended in ``SIGNOFF PASS torun_pbe: 29 passed`` on the same layout, with the same figures and the survivor at line 563.

Not run
-------

The eight-lane build has no layout, so its timing rests on synthesis's estimate alone. Its RTL runs in both simulators, but it has no gate-level simulation, coverage figure or mutant draw, since sign-off draws from the design as built, with four lanes. No formal proof covers the emission bound; it rests on the reasoning in the plan, the assertions and the simulations above.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 2013842 with its own empty ``build`` folder, 8 threads, 47 min, beside a run of ``make ci`` on another clean clone with an empty HOME (34 passed, 0 failed, 38 min). It built release 1.3's final DEF for the frozen check and the layout, whose final DEF equals that of the whole run above and of release 2.1 byte for byte (MD5 ``03b1ea70``), and ended::

    SIGNOFF PASS torun_pbe: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, the four-state reset, the memory gate checks, ``make rc-correlation`` against ``signoff/pending``, ``make retime``, equivalence (proved) and the hand-off check with its failing cases passed after it. Release 2.2 is commit 2013842.
