Power and area recovery of release 1.3
======================================

Release 1.2 placed 87,676 cells (6,066 of them hold cells) and drew 180.6 mW on the workload, 137.4 mW of it in the memories, which were clocked in every cycle (plan, Power and area recovery). The trials below were judged on the cell count by kind of each final DEF and on the flow's own timing reports of each stage; the last two rows went through the whole sign-off command.

Trials on the RTL of release 1.2
--------------------------------

Each trial rebuilt the layout from synthesis in a clone of its own, at 8 threads, with the 1.2 RTL as folded into ``rtl/`` (commit 3276a48).

- A: hold repair margin 10 to 4 ps. The routed estimate of release 1.1 read the worst hold 1.5 ps below sign-off (7.3 against 8.9 ps), so 4 ps keeps twice that in hand. Hold cells fell from 6,066 to 5,279 and placed cells to 86,832, with the route stage at +7.1 ps setup and +3.1 ps hold. Of the remaining hold cells 3,869 padded scan links (QN to SI): the skew between leaves, not the margin, was the cause.
- B: A, with each chain re-ordered leaf by leaf after the tree. Links within one leaf rose from 1,773 to 6,412, hold cells fell to 3,881 (2,419 on scan links) and placed cells to 85,329, with the route stage at +10.6 and +5.0 ps.
- C: B, with the leaves also ordered by their fast-corner arrival, so that a link would run from a later leaf to an earlier one. The count at the tree moved by 33 cells (2,419 to 2,386) and the final count by 29. Not kept.

The re-order of B followed a link only where it was a direct wire. Placement repair buffers some register outputs and puts the scan input behind the buffer or behind an inverter pair, so most chains were re-ordered only up to their first such link. The kept script follows the link through them.

Layouts of the 1.3 RTL
----------------------

- D (commit 7b7c928): gating RTL, spares, margin 4 and the re-order of B. Hold cells rose to 6,211 and placed cells to 88,686. The review of the plan (design review, G5) traced it: the RTL's ``ICGx1`` took 159 ps and a 308 ps slew at SS into the memory's 25 fF clock pin, so the memories were clocked about 150 ps after their registers, and hold repair put 974 cells on memory inputs. The scan stitch had also put the gates' test enables on the scan enable tree (G2), and the re-order had moved chain 15's synchronizer pair apart (G9).
- E (commit aeacdc8): the gates become ``ICGx4`` when hung, their test enables stay tied low, the re-order follows every link and keeps synchronizer pairs together. Links within one leaf 3,196 to 12,110 of 14,230, hold cells 2,324, placed cells 84,861, first global route 59 edges over capacity. Its whole sign-off run failed two checks: ``frozen``, because the pin placer had moved 281 pins for the new netlist, and ``mutants`` (below). Every other check passed: setup +14.8 ps (func SS), hold +4.8 ps (FF), power 123.2 mW, drop 1.42%.
- F (commit 6b09767 and later): every pin at its place in release 1.2 (``flow/pin_places.tsv``). The frozen check passed on it (``--only frozen``). Its whole run is record 15.

The mutant draw of the 1.3 RTL left five survivors of 30. Four are those of release 1.2. The fifth sets bit 0 of the edge builder's next write flags in reset, so that the edge table is written while the core is held in reset and STATUS.busy is high in the second core cycle after it. A scratch bench that reads STATUS at the first moment the register port allows after a core reset, swept over six core periods, read 0 on the mutant as on the RTL: the port performs no access until about 60 ns after the core's release (trace of the mutant's RTL)::

    231.855 rst=1 access=0 fe_busy=0 lw=01
    232.725 rst=1 access=0 fe_busy=1 lw=00
    291.885 rst=1 access=1 fe_busy=0 lw=00

The locked testbench therefore cannot catch it. ``make gating-reset`` holds that no memory is accessed or clocked while the core is in reset and catches it (``make gating-reset-fails``), but sign-off's bench may not reach inside the design, so the row ``mutants`` of ``signoff/pending`` stands.

==========================  =============  =============  =============  =============  =============
Figure                      1.2            A              B              D              E
==========================  =============  =============  =============  =============  =============
placed cells                87,676         86,832         85,329         88,686         84,861
hold cells                  6,066          5,279          3,881          6,211          2,324
setup repair cells          7,344          5,516          --             6,348          5,568
clock tree cells            2,151          2,145          --             2,094          2,104
spare cells                 --             --             --             368            368
route stage setup / hold    +4.1 / +7.3    +7.1 / +3.1    +10.6 / +5.0   +6.1 / +3.2    +6.7 / +4.1
==========================  =============  =============  =============  =============  =============

Setup and hold of the route stage are the flow's own estimate of the routed layout, in ps (1.2: the layout of release 1.1); B's DEF was not kept past its cell count. Not run on the trials: sign-off, the correlation and the own checks.
