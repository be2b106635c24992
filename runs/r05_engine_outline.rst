Run 05: engine outline at 51% and the first whole engine sign-off
=================================================================

The routed engine of run 03 had 1,904.5 um2 of cells at 45.1% utilization
in an outline of 284.58 by 86.40 um. The derivation in the specification
gives 278.9 um for 51%. At 5,165 sites (278.91 um) the trials routed at 51.6
to 53.0%, because the narrower channels added 2 to 4% of hold buffers, so
the outline was set at 5,175 sites (279.45 um). The width came out of the
node channels (6.48, 4.86, 2.70 um to 3.24, 2.97, 2.70 um). A trial with the
second node channel at 2.43 um packed the first to 90% and overflowed 360
gcell edges.

With the node channels narrower, logic moved into the leaf channels (481 to
584-662 um2 of cells) and new overflow appeared at their SRAM edges. A soft
partial blockage at 70% over each leaf channel, removed before legalization,
brought them back to 58-65% density.

Two repair problems showed on the way. A net of the ``scan_en`` tree drove
98 loads against a limit of 96, and the timing sign-off found 22 scan enable
pins over the slew limit (0.3219 ns against 0.32 ns at
``g_level[5].u_level.key_even[105]/SE``), because ``scan_en`` is held at 0 in
the functional constraints and its tree was never repaired. Design repair now
releases ``scan_en`` at placement, clock tree and global route.

====================================== =============== ===============
Figure                                 Run 03          Run 05
====================================== =============== ===============
outline (um)                           284.58 x 86.40  279.45 x 86.40
sign-off setup / hold (ps)             +37.1 / +16.0   +25.5 / +12.3
child address beyond 150 ps, routed    +22.1 / +66.0   +59.5 / +79.6
(node / leaf, ps)
SRAM address hold (node / leaf, ps)    +23.8 / +37.3   +24.2 / +30.7
overflow after repair (gcell edges)    19              15
routing violations                     0               0
cells / area (um2)                     17,818 / 1,904  18,324 / 1,949
routed utilization                     45.1%           51.6%
SLVT                                   5.0%            4.6%
====================================== =============== ===============

The whole sign-off of this layout passed 26 checks, among them timing, DRC,
LVS, gate-level simulation and power (137.57 mW), and failed two::

  fail drop/VSS: 0.53929 % (at most 0.5), 3.78 mV at hold6299 (145.773, 0)
  runs/signoff.csv has no row for pcl_engine

Every point over 3.5 mV lies on the bottom row of the south band, x = 140 to
150 um. VDD drops 0.26%.
