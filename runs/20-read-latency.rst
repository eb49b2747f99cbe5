Read-to-emit latency on every record
====================================

The read-to-emit bound of the specification (Known risks: at most 8 cycles from active-list read to emitted edge without backpressure) was held only for the first two records of a chunk. A chunk that emitted three or four records stalled the whole sweep from the stages after the read to the emission slots, so the chunks already read waited behind it, and the assertion ``read_to_port`` bounded a chunk's records only when the output had drained as the chunk reached the emission slots, a condition that no document stated. This record holds the runs that measured the miss, the trials of the mend and the whole sign-off run of release 2.1.

The miss
--------

The assertion was first restored to the interface's rule alone: every segment record whose ``union_ready`` stayed high from its chunk's read reaches ``union_data`` within 8 cycles (commit a87edf0). A stream run of four rectangles whose closing edges fill both chunks of one pass joined the bench. With the union output of release 2.0, ``scripts/check_latency.py`` failed every stream and workload run::

    test=stream,case=directed,...          FAIL    segment reached union_data 9 cycles after its read
    test=stream,case=contract_active,...   FAIL    segment reached union_data 10 cycles after its read
    test=workload                          FAIL    segment reached union_data 9 cycles after its read
    test=stream,case=read_latency,...      FAIL    segment reached union_data 9 cycles after its read
    latency: 9612 bounded segments, worst 11 cycles from read to union_data, bound 8

On the four-rectangle tile alone (the case before it took ``random2``'s tiles), the run with the bound at 0 reported 4 bounded records, the worst at 9 cycles. The cycle of each record was not traced one by one.

The mend
--------

The sweep no longer stalls after a read. The union output takes two records a cycle, the oldest first, from the lanes in cycle 3, multiplies them in that cycle and rounds them in cycle 4, so a record can be in ``union_data`` 5 cycles after its read. Records that are not taken wait in a queue of 12. The sweep control reads a chunk only when the union output's read check finds that the new chunk's records and every record ahead of them reach the port by cycle 8 with ``union_ready`` high from then on, and that the queue could hold them should ``union_ready`` fall (plan, Sweep pipeline). A review of the check by a reviewer who had no part in it found that the room was counted before the cycle's take and that tail cycles were held too (design review, K1 to K4). Both were mended before the third layout below.

=======================================  ===================  ===================
Measured on the RTL                      release 2.0          release 2.1
=======================================  ===================  ===================
worst latency, bounded records           11 cycles            8 cycles
bounded segment records, all runs        9,612                9,746
workload, ``SWEEP_CYCLES``               255,194              255,192
workload rate                            96.0% of 4 lanes     96.0% of 4 lanes
directed, ``SWEEP_CYCLES``               66,794               66,719
mutants caught, all / control            25 of 30, 14 of 20   26 of 30, 15 of 20
=======================================  ===================  ===================

Sign-off's bench holds twelve runs at most, so the four-rectangle tile leads a case that then holds the tiles of ``random2`` and replaces the ``random2`` run, with ``union_ready`` held high. ``SWEEP_CYCLES`` of the directed run is the new RTL's count. The memory-gating lockstep compares the RTL with the same RTL whose memory clock gates are held open, since the ports no longer follow release 1.4 cycle for cycle.

Trials of the layout
--------------------

Each trial was built from synthesis to the final DEF in the main checkout on 8 threads and read with ``make check-size``. The union output of the first synthesis of release 2.0's RTL holds 9,808 cells (74,156 in all).

=====  =================================================  ==========  ========  =======  ========  ========  ==========================
Trial  Union output                                       Synth.      Placed    Routed   Route     Overflow  Outcome
                                                          union       cells     cells    WNS (ps)
=====  =================================================  ==========  ========  =======  ========  ========  ==========================
1      queue of 16, read by two 16-way selects            --          88,468    91,922   +1.4      --        not kept: size
2      queue of 12 in four banks, distances computed at   13,346      84,162    89,314   +0.4      88        not kept: size
       the write
3      2, with the data registers out of reset, and K1,   12,925      83,465    87,818   +17.1     125       SIGNOFF PASS, equivalence
       K4 mended (commit 15ef708)                                                                          without an answer
4      3, with a one-bit end flag and every queue index   12,871      82,991    87,316   +7.7      29        SIGNOFF PASS, kept
       inside its array (commit 87ed985)
=====  =================================================  ==========  ========  =======  ========  ========  ==========================

Route WNS is the flow's own extraction. Trial 1 put a 16-way select and the distance subtraction in front of the multipliers, and synthesis read the union output at 15,640 cells with the multipliers widened for the path. Computing the distances before the queue took that subtraction off the path (union output 14,319 cells), and keeping the end scanline in place of both end points narrowed each entry from 84 to 74 bits (13,346). Loading the products, the queue and the skid without a reset term removed the enable of each register (12,757), and the reviewed check adds a little logic to the read decision.

Trial 3 passed the whole sign-off command (``SIGNOFF PASS torun_pbe: 29 passed``, setup +24.6 ps, hold +3.1 ps, 135.8 mW). The project's equivalence check of its routed netlist ended without an answer after 15 minutes, and that of its synthesized netlist after 2, having found no relation between the registers of the two (``tools/README.rst``, Union output of release 2.1, gives the lines). The same job proves release 2.0's RTL against its synthesized netlist in about a minute on this machine. The union output alone gave the cause: the skid's second end bit, which is always 0 because an end-of-tile record travels alone in the low half of its beat, differed in a state that the netlist can reach from power-up, and a queue position past the last row indexed outside the array. With a one-bit end flag and the last row taking such positions, the union output alone and the whole synthesized netlist were proved, and trial 4 is the layout of that RTL.

Whole run of release 2.1
------------------------

``make signoff`` on commit 87ed985 with the layout of trial 4, 28 min with the own checks and the hand-off set::

    SIGNOFF PASS torun_pbe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=77630 ... power_mw=135.51 period_ns=0.8 setup_slack_ns=0.015477 hold_slack_ns=0.009366 ...
    PASS  mutants      2 of 2 items passed, 1202 s
    PASS  goals        6 of 6 items passed, 0 s

``make equiv`` proved the routed netlist equal to the RTL in the same run.

======================================  ======================  ======================
Figure                                  2.0 (record 19)         2.1 (record 20)
======================================  ======================  ======================
setup, func SS / FF                     +13.3 / +187.9 ps       +15.5 / +186.4 ps
hold, func SS / FF                      +11.9 / +4.5 ps         +26.2 / +9.4 ps
setup, shift SS                         +5,620.7 ps             +5,623.6 ps
placed cells                            83,854                  87,316
synthesized cells (sign-off)            74,205                  77,630
synthesized logic / buffers             49,998 / 20,437         52,399 / 21,413
setup and design repair / hold cells    7,548 / 2,435           7,509 / 2,543
clock tree / spare cells                2,765 / 391             2,777 / 391
SLVT cells, routed (share)              5,887 (7.0%)            12,797 (14.7%)
utilization, routed                     64.7%                   65.5%
power, workload                         135.0 mW                135.5 mW
memories / leakage                      88.9 / 2.7 mW           88.9 / 2.8 mW
static IR drop, worst rail              1.35%                   1.55%
clock skew (sign-off)                   28.7 ps                 30.6 ps
port registers from the mean, SS        12.2 ps                 8.8 ps
memory gates, setup / hold, SS          +386.9 / +115.8 ps      +494.2 / +108.5 ps
memory gates, setup / hold, FF          +586.0 / +54.7 ps       +620.6 / +53.9 ps
overflow, first global route            59 edges                29 edges
wire-delay error                        7.5%                    8.3%
stages against sign-off (ps)            synthesis -8.3,         synthesis -13.5,
                                        placement +14.3, tree   placement -7.9, tree
                                        -0.8, route -3.6        -10.9, route -4.9
mutants caught                          25 of 30, 14 of 20      26 of 30, 15 of 20
line / branch coverage                  99.6% / 99.4%           99.5% / 99.4%
router DRC / sign-off DRC, LVS          0 / pass                0 / pass
======================================  ======================  ======================

The mutant draw follows the RTL's text, so the new union output gives a new draw, and both bars are met. The row of the mutant bar left ``signoff/pending`` with commit 15ef708. The routed SLVT share rose from 7.0% to 14.7%, within the 35% limit, and the leakage at TT from 2.7 to 2.8 mW. The cause was not traced: placement holds 18.2% (16.0% at release 2.0), and the repair after placement took less of it back than on release 2.0's layout. The overflow at the first global route fell to 29 edges on this layout and read 88 and 125 on the layouts of trials 2 and 3, so it moves with the placement by several times its size.

The own checks passed with their failing cases (scan shift through all 16 chains, spare list and sites, size and SLVT share against the planned 88,000, clocks with every port register within 8.1 ps of the mean, latency with 9,746 bounded records and a worst of 8 cycles, and the bound of 6 reported). The four-state reset and the memory gate checks passed. ``make rc-correlation`` failed on its wire-delay row alone, whose pending figure was still trial 3's 7.9%; with the row at 8.3% it passes on the same run's parasitics. ``make retime`` found no endpoint below 0, with the worst vertex input path at +81.8 ps behind three hold cells of 99.8 ps and ``union_ready`` at +30.8 ps behind one of 27.7 ps.

The run's hand-off check failed: the main checkout still held the hand-off netlist, constraints and views of trial 3's layout, which no rule made again for the new one, and read against trial 4's parasitics they gave setup -349.8 ps at SS against sign-off's +15.5 ps. The hand-off rules now follow the routed database and the sign-off run (commit a5791c4). With the files made again from trial 4, ``make handoff handoff-check handoff-check-fails handoff-arcs-fails`` passed: 1,788 port arcs with no fault, every mode and corner within 0.19 ps of sign-off, and both failing cases failing. A clean checkout, as in continuous integration and a release run, starts with none of these files.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit bb31a94 with its own empty ``build`` folder, 8 threads, beside a run of ``make ci`` on another clone (31 passed, 0 failed, 34 min). It built release 1.3's final DEF for the frozen check and the layout, whose final DEF equals that of the whole run above byte for byte (MD5 ``03b1ea70``), and ended::

    SIGNOFF PASS torun_pbe: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s

The own checks, the four-state reset, the memory gate checks, ``make rc-correlation`` against ``signoff/pending``, ``make retime``, equivalence (proved) and the hand-off check with its failing cases passed after it. Release 2.1 is commit bb31a94.

