Run 02: first engine placement and global route
===============================================

The engine at R = 6 was synthesized, floorplanned at 284.58 by 86.40 um with
its 17 SRAMs flush with the north edge, given scan (2,470 flops in 8 chains
of 308 or 309), and placed at 888.88 ps with 5% OCV, 10% on the SRAMs and
30 ps of setup uncertainty, on ideal clocks.

======================== ============ =============
Figure                   First place  With budgets
======================== ============ =============
setup WNS at SS (ps)     +49.0        +18.9
TNS (ps)                 0            0
hold at FF (ps)          +38.7        +38.7
utilization              39.8%        40.1%
======================== ============ =============

The second column is the rerun after the output budget went to 450 ps and
the SRAM address pins were held to the period less 150 ps. Its worst path
runs from a node SRAM's read data through the field extraction
(``cut_even``). The leaf address leaves 75.5 ps against the reduced bound:
the width mask and adder drive a six-level inverter tree to 12 leaf SRAMs.

The first global route of the placed engine showed 7 gcell edges with one
track of overflow each, all in the 2.4 um band along the south edge, and
none over the full capacity. This answers design review case R6: the node
channels themselves do not overflow once each level's key copy sits in its
own channel. The congestion heat map of the layout viewer stays empty in
batch mode, so no map picture is kept, and the overflow is given
by the router's congestion report.
