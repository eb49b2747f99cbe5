Torun-PBE release 1.0
=====================

Release 1.0 hands Torun-PBE to chip integration as one hardened block, ``torun_pbe``, with four lanes on ASAP7 at 869.5 ps. Its figures are those of the layout of commit 9c994b5 and its whole sign-off run, which ended in ``SIGNOFF PASS torun_pbe: 28 passed``.

Contents
--------

- the RTL, frozen at commit c8d0c74, with its testbench, reference model and test cases
- the constraints of the ``func`` and ``shift`` modes
- the flow that rebuilds the layout from the checkout, with the kit set-up, the six cell lists, the fitted wire parasitics and the setup margin of each stage (flow document)
- the hand-off views, built by ``make handoff`` into ``build/handoff`` with a manifest, and their check against sign-off (``make handoff-check``)
- the plan, the interface, the integration notes, the design review and the records of the runs

The views themselves are build products and are not committed. They are rebuilt from the checkout by ``make final`` and ``make handoff``.

Open items
----------

None of these is judged by the sign-off command, and ``signoff/pending`` is empty.

====================================  ==============================  ==========================================================================
Item                                  Figure                          Cause
====================================  ==============================  ==========================================================================
wire-delay error of the global-route  8.7% on the mean over the       scatter from path to path, with a small bias (+2.4% signed), which no
estimate, 1,000 worst setup paths     1,000 worst paths, against 5%   per-layer value, estimate setting or lower fanout limit removed
synthesis estimate against sign-off   -94.0 ps, against 20 ps         the synthesis estimate of the layout is pessimistic, and a stage margin is
                                                                      never set below the 26 ps uncertainty, so no margin can correct it
global-route overflow                 15 gcell edges one track over   the memories' pins turn into the band at the corners of the active-list
                                      the derated capacity            channel next to the east memories. Detailed routing ends with no violation,
                                                                      and the blockages and density changes tried cost more setup slack than
                                                                      they gained
slew at one hold buffer               319.1 ps against 320 ps at SS   the ECO round repairs to the limit itself, and this input of
                                      (0.3% margin)                   ``hold11279`` came out 0.9 ps under it
surviving mutants                     9 of the sign-off draw          no test at the ports reaches them, each for the reason listed in the plan
                                      (26 of 30 and 15 of 20 caught)  (Verification), and both figures are within the sign-off bars
====================================  ==============================  ==========================================================================

The run record *Wire parasitics and setup margins* gives the trials behind the first two items, and the records *Layout at four lanes* and *Whole sign-off of the four-lane layout* those behind the overflow and the slew.

Known limitations
-----------------

- The memories' Liberty views are typical-only. Every timing figure through a memory, sign-off's worst setup path among them, and every power and IR drop figure that includes the memories are estimates.
- The static drop of 1.94% on VDD and 2.23% on VSS leaves the chip's grid 1.06% and 0.77% of the 3% per rail (integration notes, Layers and supply).
- The SPEF of every corner comes from one set of extraction rules, and crosstalk is not analysed.
- Power (177.5 mW on the sustained workload at TT) leaves out glitch power.
