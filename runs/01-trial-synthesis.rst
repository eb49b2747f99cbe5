Trial synthesis at eight lanes
==============================

The first synthesis of the whole RTL ran at 869.5 ps on the slow corner with ``LANES`` = 8, at commit 34c42c8 (``make synth``, counted per unit by ``scripts/unit_cells.py``). It gave 83,240 cells, 17,425 of them registers, and 29,389 um2 of cell area. The synthesis estimate of the layout (wires, clock tree and port buffers) missed the clock by 9 ps. Its log counts 83,260 cells, the 20 memories included (``tools/README.rst``, Trial synthesis at eight lanes).

======================  =======  =========
Unit                    Cells    Registers
======================  =======  =========
sweep, eight lanes      45,606   8,741
  each lane             3,111    647
  union output          9,632    2,060
  sweep control         5,840    963
  active list           1,822    534
insertion sorter        15,100   3,165
edge builder            8,587    3,213
edge sort               8,077    1,567
edge table              3,369    331
top-level glue          1,134    0
register file           794      206
vertex input            356      116
register port           211      82
total                   83,240   17,425
======================  =======  =========

The placed and routed layouts of this netlist held about 90,500 cells after placement and 99,500 after the clock tree and hold repair, about 17,500 above the specification's 82,000. Four lanes remove about 12,400 cells of lanes and some of the merge and output networks. The sweep at first hung at four lanes, because its chunk count, residue and active-list addressing assumed chunks of eight. Once that was mended (commit 9a8d63c) every testbench run passed at both widths, and synthesis at four lanes gave 64,937 cells. ``LANES`` was set to 4 at commit c8d0c74.

Not checked here: the four-lane estimate of the routed count rests on the growth seen at eight lanes.
