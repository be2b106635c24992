Run 04: top placement and routing
=================================

The top was placed, given a clock tree, routed and streamed over 36 runs on
the placed and then the routed engine views. The figures of each run are
setup WNS and TNS at SS and the worst hold at FF, in ps.

==== ======= ========= ========== ===== ==========================================================
Run  Stage   WNS       TNS        Hold  Cause and fix
==== ======= ========= ========== ===== ==========================================================
0    place   -439.4    -23,621    19.7  chains ended on engine flops 1 mm from ``scan_out``; ``rst_n`` leaked through the test bypass
2    place   -325.7    -9,098     18.7  chains reordered to end in the east column; one register drove all eight engine resets
6    cts     -876.1    -9,803     10.6  the ``rst_n`` input delay took the tree's mean arrival as its reference
12   route   -72.6     -663       52.3  1,656 engine pins off the M5 tracks; engines put on a 0.432 um grid
13   route   -88.6     -3,337     8.4   1,098 V6 spacing errors where top M6 straps met the engine grid; 1 um halo
23   final   +14.5     0          16.7  0 routing violations with one synchronizer in the middle of the spine
27   final   -139.3    -14,099    -0.3  both synchronizers in their columns with ``rst_n`` on the west edge
35   final   +13.2     0          16.4  ``clk`` and ``rst_n`` from the north middle channel, second synchronizer east
36   final   -2.5      -7.0       18.9  new engine views; 9 routing violations at south-row engine pins
==== ======= ========= ========== ===== ==========================================================

With ``rst_n`` and the first synchronizer in the west column, the reset
reached the result valid in the east column 550 to 600 ps after the
synchronizer by wire alone, and the clock tree reached 890 ps of insertion at
the east end. ``clk`` and ``rst_n`` now enter from the north edge in the
channel between engines 1 and 2, and a second synchronizer clears the result
valid (design review cases S3 and S4).

Sign-off timing of run 36 failed on one path::

  fail setup/func/SS: -0.021845 ns (at least 0),
    u_broadcast.rst_engine_n$_DFF_P_/QN to u_engine_3/rst_n

Each engine column now has its own reset register. Run 36 ended with 9
routing violations at south-row engine pins, where the engine abstract
shows its own M5 wire along the port edge beside the pin. Die 1,207.6 by
200.88 um, 39,903 top cells (3,744.7 um2), 15.3% SLVT.
